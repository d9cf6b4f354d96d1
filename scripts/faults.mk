# SCRIPT FAULTS
# Each project script is fed a small bad input, made here from the inputs in
# tests/faults, and must fail on it with its own message. Where the good
# input is as cheap, the script must pass it too. The RTL freeze and the
# four-state check have their faults in the sign-off configurations only,
# and the target check's fault stands there too.
FAULTS := $(BUILD)/script_faults
FAULT_THREADS ?= 2
FAULT_TARGET_DB ?= $(HEAD_EARLY_DB)

.PHONY: script-faults fault-scan-shift fault-slvt-share fault-flat-timing fault-check-targets fault-vt-swap

script-faults: fault-scan-shift fault-slvt-share fault-flat-timing fault-check-targets fault-vt-swap

# name, command
define expect_pass
	@if $(2) > $(FAULTS)/$(1).log 2>&1; then echo "$(1): passes"; \
	else echo "$(1): FAIL, the good input did not pass"; tail -20 $(FAULTS)/$(1).log; exit 1; fi
endef

# name, message that the script must print, command
define expect_failure
	@if $(3) > $(FAULTS)/$(1).log 2>&1; then \
		echo "$(1): FAIL, the bad input passed"; tail -20 $(FAULTS)/$(1).log; exit 1; fi
	@grep -F -q -- '$(2)' $(FAULTS)/$(1).log \
		|| { echo "$(1): FAIL, failed without '$(2)'"; tail -20 $(FAULTS)/$(1).log; exit 1; }
	@echo "$(1): fails as it must: $$(grep -F -m 1 -- '$(2)' $(FAULTS)/$(1).log)"
endef

# SCAN SHIFT
# The second stage of chain 5 takes scan_in[5] in place of the first stage's
# output, so the chain is one stage short of its order file.
fault-scan-shift:
	@mkdir -p $(FAULTS)/scan_shift
	sed 's/\.SI(chain5_stage0)/.SI(scan_in[5])/' tests/faults/scan_head.v > $(FAULTS)/scan_shift/broken_chain.v
	@! cmp -s tests/faults/scan_head.v $(FAULTS)/scan_shift/broken_chain.v
	$(call expect_pass,scan_shift_good,tclsh scripts/scan_shift.tcl -level lae_head -netlist tests/faults/scan_head.v \
		-chains tests/faults/scan_head_chains.txt -out $(FAULTS)/scan_shift/good -threads $(FAULT_THREADS))
	$(call expect_failure,scan_shift_broken_chain,SCAN SHIFT FAIL: 1 of 8 chains,tclsh scripts/scan_shift.tcl -level lae_head \
		-netlist $(FAULTS)/scan_shift/broken_chain.v -chains tests/faults/scan_head_chains.txt \
		-out $(FAULTS)/scan_shift/bad -threads $(FAULT_THREADS))

# SLVT SHARE
# The eight scan-out buffers go to SLVT: 8 of 24 cells.
fault-slvt-share:
	@mkdir -p $(FAULTS)/slvt_share
	sed 's/BUFx2_ASAP7_75t_R /BUFx2_ASAP7_75t_SL /' tests/faults/scan_head.v > $(FAULTS)/slvt_share/too_much_slvt.v
	$(call expect_pass,slvt_share_good,tclsh scripts/slvt_share.tcl tests/faults/scan_head.v)
	$(call expect_failure,slvt_share_too_much,FAIL SLVT 8 of 24 cells,tclsh scripts/slvt_share.tcl $(FAULTS)/slvt_share/too_much_slvt.v)

# FLAT TIMING
# A small top and head with the real constraints. The bad input's SPEF puts
# 3 Mohm between the egress register and its output buffer, so the path to
# out_tvalid misses setup at SS.
FLAT_FAULT := $(FAULTS)/flat_timing

define flat_fault_case
	@mkdir -p $(FLAT_FAULT)/$(1)/lae_head/layout $(FLAT_FAULT)/$(1)/lae_head/parasitics \
		$(FLAT_FAULT)/$(1)/lae_top/layout $(FLAT_FAULT)/$(1)/lae_top/parasitics
	cp tests/faults/flat/lae_head.v $(FLAT_FAULT)/$(1)/lae_head/layout/final.v
	cp tests/faults/flat/lae_top.v $(FLAT_FAULT)/$(1)/lae_top/layout/final.v
	for corner in SS FF; do \
		cp tests/faults/flat/lae_head.spef $(FLAT_FAULT)/$(1)/lae_head/parasitics/$$corner.spef; \
		sed $(2) tests/faults/flat/lae_top.spef > $(FLAT_FAULT)/$(1)/lae_top/parasitics/$$corner.spef; \
	done
endef

flat_fault_run = FLAT_MODE=func FLAT_HEAD_DIR=$(FLAT_FAULT)/$(1)/lae_head FLAT_TOP_DIR=$(FLAT_FAULT)/$(1)/lae_top \
	FLAT_REPORT_DIR=$(FLAT_FAULT)/$(1)/reports sta -no_init -no_splash -threads $(FAULT_THREADS) -exit scripts/flat_timing.tcl

fault-flat-timing:
	$(call flat_fault_case,good,-e '')
	$(call flat_fault_case,bad,-e 's/^1 u_egress:QN u_egress_buffer:A 10.0$$/1 u_egress:QN u_egress_buffer:A 3000000.0/')
	@! cmp -s tests/faults/flat/lae_top.spef $(FLAT_FAULT)/bad/lae_top/parasitics/SS.spef
	$(call expect_pass,flat_timing_good,$(call flat_fault_run,good))
	$(call expect_failure,flat_timing_slow_wire,FLAT TIMING FAIL: setup SS,$(call flat_fault_run,bad))

# TARGET CHECK
# The head's database as the check reads it, with u_act0 moved 50 um south
# into the lane band.
fault-check-targets: $(FAULT_TARGET_DB)
	@mkdir -p $(FAULTS)/check_targets
	INPUT_DB=$(FAULT_TARGET_DB) OUTPUT_DB=$(FAULTS)/check_targets/act0_moved.odb \
		openroad -exit -no_init -no_splash -threads 1 tests/faults/target_misses.tcl > $(FAULTS)/check_targets/move.log 2>&1 \
		|| { tail -20 $(FAULTS)/check_targets/move.log; exit 1; }
	$(call expect_pass,check_targets_good,TARGET_DB=$(FAULT_TARGET_DB) \
		openroad -exit -no_init -no_splash -threads 1 scripts/check_targets.tcl)
	$(call expect_failure,check_targets_macro_moved,FAIL  macro u_act0,TARGET_DB=$(FAULTS)/check_targets/act0_moved.odb \
		openroad -exit -no_init -no_splash -threads 1 scripts/check_targets.tcl)

# THRESHOLD-VOLTAGE SWAP
# The top's balance round swaps clock buffers between Vt variants under
# their routed wires only where both have the same outline, pins and
# routing shapes (top_clock_balance.tcl). The good input is the kit's
# BUFx16f in RVT, taken from its LEF here; the bad one has the first shape
# of its pin A moved 18 nm east.
VT_KIT_LEF = $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
fault-vt-swap:
	@mkdir -p $(FAULTS)/vt_swap
	awk '/^MACRO BUFx16f_ASAP7_75t_R$$/,/^END BUFx16f_ASAP7_75t_R$$/' $(VT_KIT_LEF) > $(FAULTS)/vt_swap/rvt.lef
	sed '0,/RECT 0.018 0.225 0.06 0.243/s//RECT 0.036 0.225 0.078 0.243/' $(FAULTS)/vt_swap/rvt.lef > $(FAULTS)/vt_swap/pin_moved.lef
	@! cmp -s $(FAULTS)/vt_swap/rvt.lef $(FAULTS)/vt_swap/pin_moved.lef
	$(call expect_pass,vt_swap_good,PLATFORM_DIR=$(FLOW_PLATFORM) VT_LEF=$(FAULTS)/vt_swap/rvt.lef \
		openroad -exit -no_init -no_splash -threads 1 tests/faults/vt_swap.tcl)
	$(call expect_failure,vt_swap_pin_moved,differs from BUFx16f_ASAP7_75t_SL in outline,\
		PLATFORM_DIR=$(FLOW_PLATFORM) VT_LEF=$(FAULTS)/vt_swap/pin_moved.lef \
		openroad -exit -no_init -no_splash -threads 1 tests/faults/vt_swap.tcl)
