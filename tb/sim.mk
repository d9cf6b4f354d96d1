# RTL SIMULATION
SIM_BUILD := $(BUILD)/sim
SIM_RTL = $(sort $(wildcard rtl/*.sv))
SIM_BENCH = $(sort $(wildcard tb/*.sv)) $(sort $(wildcard tb/models/*.v))
SIM_THREADS ?= 4

.PHONY: sim sim-build

sim-build: $(SIM_BUILD)/obj/lae_tb

$(SIM_BUILD)/obj/lae_tb: $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module lae_tb \
		-Irtl $(SIM_RTL) $(SIM_BENCH) -j $(SIM_THREADS) --Mdir $(SIM_BUILD)/obj -o lae_tb \
		> $(SIM_BUILD)/build.log 2>&1 || { grep -A5 %Error $(SIM_BUILD)/build.log | head -40; exit 1; }

# Every run of the sign-off bench list, each judged as the sign-off tool does:
# the last line must be BENCH PASS.
sim: $(SIM_BUILD)/obj/lae_tb
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('designs/lae_top.json'))['bench']['plusargs']))" > $(SIM_BUILD)/runs.txt
	@status=0; n=0; while read -r args; do \
		n=$$((n + 1)); log=$(SIM_BUILD)/run$$n.log; \
		$(SIM_BUILD)/obj/lae_tb $$args +period_ns=1.25 > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" $$log; then \
			echo "pass  $$args"; else echo "FAIL  $$args  ($$log)"; status=1; fi; \
		grep -h "^FIGURE" $$log || true; \
	done < $(SIM_BUILD)/runs.txt; exit $$status
