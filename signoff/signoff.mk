SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_LEVELS := lae_head lae_top

# Checks that every landing must pass
CI_CHECKS ?= lock,design,bench,coverage,mutants

# Databases judged before routing: the head as CI places it, the top as synthesized
HEAD_EARLY_DB ?= build/lae_head/3_1_global_place.odb
TOP_EARLY_NETLIST ?= build/lae_top/1_synth.v

.PHONY: ci-signoff early $(SIGNOFF_LEVELS:%=ci-signoff-%) early-lae_head early-lae_top check-targets

# CONTINUOUS INTEGRATION
ci-signoff: $(SIGNOFF_LEVELS:%=ci-signoff-%)

$(SIGNOFF_LEVELS:%=ci-signoff-%): ci-signoff-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff_ci/$*

# CONSTRAINTS BEFORE ROUTING
early: early-lae_head early-lae_top

early-lae_head: $(HEAD_EARLY_DB)
	$(SIGNOFF) run signoff/lae_head.toml --early $(HEAD_EARLY_DB) -j $(SIGNOFF_JOBS) --out build/signoff_ci/lae_head.early

early-lae_top: $(TOP_EARLY_NETLIST)
	$(SIGNOFF) run signoff/lae_top.toml --early $(TOP_EARLY_NETLIST) -j $(SIGNOFF_JOBS) --out build/signoff_ci/lae_top.early

# FLOORPLAN AND SCAN TARGETS
check-targets: $(HEAD_EARLY_DB)
	TARGET_DB=$(HEAD_EARLY_DB) openroad -exit -no_init -no_splash -threads 4 scripts/check_targets.tcl
