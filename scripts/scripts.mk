# PROJECT CHECKS
# What the sign-off command does not judge: the scan chains, unknown control
# outputs after reset, and timing across the hierarchy.
SIGNOFF_FULL := $(BUILD)/signoff_full
SCRIPT_THREADS ?= 4
HEAD_FINAL_NETLIST := $(SIGNOFF_FULL)/lae_head/layout/final.v
TOP_FINAL_NETLIST := $(SIGNOFF_FULL)/lae_top/layout/final.v

# The final netlist once the flow or a full run has written it, else the
# placed one. The script prints which it read.
SCAN_HEAD_NETLIST ?= $(firstword $(wildcard $(HEAD_FINAL_NETLIST) $(HEAD_BUILD)/6_final.v) $(HEAD_BUILD)/3_place.v)
SCAN_TOP_NETLISTS ?= $(TOP_FINAL_NETLIST) $(HEAD_FINAL_NETLIST)
HEAD_SCAN_ORDER := $(HEAD_BUILD)/scan_chains.txt
TOP_SCAN_ORDER := $(TOP_BUILD)/scan_chains.txt

FLAT_MODES := func shift

.PHONY: scan-shift-head scan-shift-top scan-shift-head-eco scan-shift-top-eco four-state flat-timing \
	flat-timing-eco slvt-share signoff

# SCAN SHIFT
scan-shift-head:
	tclsh scripts/scan_shift.tcl -level lae_head $(foreach netlist,$(SCAN_HEAD_NETLIST),-netlist $(netlist)) \
		-chains $(HEAD_SCAN_ORDER) -out $(BUILD)/scan_shift/lae_head -threads $(SCRIPT_THREADS)

# Top chains 0 to 7 pass through chain k of every head.
scan-shift-top:
	tclsh scripts/scan_shift.tcl -level lae_top $(foreach netlist,$(SCAN_TOP_NETLISTS),-netlist $(netlist)) \
		-chains $(TOP_SCAN_ORDER) -block $(HEAD_SCAN_ORDER) 8 \
		-out $(BUILD)/scan_shift/lae_top -threads $(SCRIPT_THREADS)

# The changed revision: the head's netlist as its full run wrote it, with the
# chain order that the change stage wrote (the two new flops in it), and the
# top's own netlist with eight copies of it.
ECO_HEAD_FINAL_NETLIST := $(SIGNOFF_FULL)/lae_head_eco/layout/final.v
ECO_TOP_FINAL_NETLIST := $(SIGNOFF_FULL)/lae_top_eco/layout/final.v
ECO_HEAD_SCAN_ORDER := $(BUILD)/lae_head_eco/scan_chains.txt

scan-shift-head-eco:
	tclsh scripts/scan_shift.tcl -level lae_head -netlist $(ECO_HEAD_FINAL_NETLIST) \
		-chains $(ECO_HEAD_SCAN_ORDER) -out $(BUILD)/scan_shift/lae_head_eco -threads $(SCRIPT_THREADS)

scan-shift-top-eco:
	tclsh scripts/scan_shift.tcl -level lae_top -netlist $(ECO_TOP_FINAL_NETLIST) -netlist $(ECO_HEAD_FINAL_NETLIST) \
		-chains $(TOP_SCAN_ORDER) -block $(ECO_HEAD_SCAN_ORDER) 8 \
		-out $(BUILD)/scan_shift/lae_top_eco -threads $(SCRIPT_THREADS)

# FOUR-STATE RESET
four-state:
	tclsh scripts/four_state.tcl -out $(BUILD)/four_state $(TOP_RTL) $(sort $(wildcard tb/models/*.v))

# FLAT TIMING
# One session a mode, since an SDC cannot be taken back. The runs that it
# reads are the base revision's unless FLAT_REVISION names the changed one.
FLAT_REVISION ?= base
flat_suffix.base :=
flat_suffix.eco := _eco
FLAT_SUFFIX = $(flat_suffix.$(FLAT_REVISION))

flat-timing:
	@status=0; for mode in $(FLAT_MODES); do \
		FLAT_MODE=$$mode FLAT_HEAD_DIR=$(SIGNOFF_FULL)/lae_head$(FLAT_SUFFIX) \
		FLAT_TOP_DIR=$(SIGNOFF_FULL)/lae_top$(FLAT_SUFFIX) \
		FLAT_REPORT_DIR=$(BUILD)/flat_timing$(FLAT_SUFFIX)/$$mode \
			sta -no_init -no_splash -threads $(SCRIPT_THREADS) -exit scripts/flat_timing.tcl \
			> $(BUILD)/flat_timing$(FLAT_SUFFIX).$$mode.log 2>&1 || status=1; \
		grep -E '^(flat_timing|setup|hold|FLAT TIMING)' $(BUILD)/flat_timing$(FLAT_SUFFIX).$$mode.log \
			|| tail -20 $(BUILD)/flat_timing$(FLAT_SUFFIX).$$mode.log; \
	done; exit $$status

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_REVISION=eco

# SIGN-OFF
# Both revisions, every level whole, then the project's own checks on the
# same layouts. All of them run, and the target fails if any failed. Each
# level is made by a make of its own, one after the other (their stamps are
# shared), and since make picks the head's views when it reads the
# makefiles; the changed revision is made from the base's routed databases
# and the patched RTL's synthesis (flow/eco.mk, eco/eco.mk), and the hand-off
# views last (flow/views.mk). A full run starts as soon as its level is
# made, beside the builds that it does not read: the heads' runs while the
# top is made, each top's run after its head's, which it reads. The heads'
# runs take 4 jobs each beside the top's 7 threads, the tops' runs 8 each,
# one after the other.
# The project's checks run three at a time. Each prints its output when it
# ends (make -O).
SIGNOFF_RUNS := lae_head lae_top lae_head_eco lae_top_eco
SIGNOFF_HEAD_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8
PROJECT_CHECKS := scan-shift-head-final scan-shift-top scan-shift-head-eco scan-shift-top-eco four-state \
	rtl-freeze flat-timing flat-timing-eco slvt-share check-targets-final

.PHONY: signoff-built-head signoff-built-head-eco signoff-built-top signoff-built-top-eco signoff-full-runs \
	$(SIGNOFF_RUNS:%=signoff-full-%) scan-shift-head-final check-targets-final

signoff-built-head:
	$(MAKE) --no-print-directory -j 1 final-head views-head

signoff-built-head-eco: signoff-built-head
	$(MAKE) --no-print-directory -j 1 final-head-eco views-head-eco eco-designs eco-synth-head

signoff-built-top: signoff-built-head-eco
	$(MAKE) --no-print-directory -j 1 final-top

signoff-built-top-eco: signoff-built-top
	$(MAKE) --no-print-directory -j 1 final-top-eco

signoff-full-lae_head: signoff-built-head-eco
	$(SIGNOFF) run signoff/lae_head.toml -j $(SIGNOFF_HEAD_JOBS) --out $(SIGNOFF_FULL)/lae_head

signoff-full-lae_head_eco: signoff-built-head-eco
	$(SIGNOFF) run signoff/lae_head_eco.toml -j $(SIGNOFF_HEAD_JOBS) --out $(SIGNOFF_FULL)/lae_head_eco

signoff-full-lae_top: signoff-built-top signoff-full-lae_head
	$(SIGNOFF) run signoff/lae_top.toml -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_FULL)/lae_top

# After the base top's run too: two tops' runs together reach about 40 GB
# at their peaks, and the release run's changed top was killed for memory.
signoff-full-lae_top_eco: signoff-built-top-eco signoff-full-lae_head_eco signoff-full-lae_top
	$(SIGNOFF) run signoff/lae_top_eco.toml -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_FULL)/lae_top_eco

signoff-full-runs: $(SIGNOFF_RUNS:%=signoff-full-%)

scan-shift-head-final:
	$(MAKE) --no-print-directory scan-shift-head SCAN_HEAD_NETLIST=$(HEAD_FINAL_NETLIST)

check-targets-final:
	$(MAKE) --no-print-directory check-targets HEAD_EARLY_DB=$(HEAD_BUILD)/6_final.odb

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 -O signoff-full-runs || status=1; \
	$(MAKE) --no-print-directory -k -j 3 -O $(PROJECT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# SLVT SHARE
# Of the standard cells in each level's final netlist, against the plan's
# ceiling that the script holds. The changed revision's top keeps the base
# top's netlist, so only its head is counted again.
slvt-share:
	@mkdir -p $(BUILD)/slvt_share
	@status=0; for level in lae_head lae_top lae_head_eco; do \
		tclsh scripts/slvt_share.tcl $(BUILD)/$$level/6_final.v > $(BUILD)/slvt_share/$$level.txt || status=1; \
		cat $(BUILD)/slvt_share/$$level.txt; \
	done; exit $$status
