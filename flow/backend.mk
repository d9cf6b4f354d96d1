# SETTINGS
HEAD_VIEW_CORNERS := slow typical fast
HEAD_KLAYOUT_TECH := $(FLOW_PLATFORM)/KLayout/asap7.lyt
HEAD_GDS_LIBRARIES := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
HEAD_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_PLATFORM)/lef/$(macro).lef)

# Detailed routing runs at 8 threads like the rest of the head, beside a top
# run of 8 on 15 cores.
# A run repeats exactly only at the same count.
HEAD_ROUTE_THREADS := 8
HEAD_ROUTE_SETUP = $(HEAD_SDC) flow/scripts/corners.tcl flow/scripts/clock_tree.tcl flow/scripts/route_setup.tcl \
	flow/scripts/route_global_procs.tcl

# The final step repairs slew, setup and hold on the extracted wires and
# routes the changed cells' nets again. No round of DRC repair runs on the
# head: on the route before the pin-edge keep-out a round took 38 violations
# to 14 and the next one to 34, and on the route with the keep-out (7
# violations, all at one SRAM corner) a round met 1,705 in its first
# iteration and still had 84 after eight (record *Head and top closure*).
# The final step runs two rounds, each on wires extracted in a session of
# its own: timing repair, then long-wire repeaters on the last slew misses
# with the violations' wires routed again (route_final.tcl).
HEAD_DRC_REPAIR_ROUNDS := 0
HEAD_FINAL_ROUNDS := timing repeaters

HEAD_VIEWS := $(HEAD_BUILD)/lae_head.lef $(HEAD_VIEW_CORNERS:%=$(HEAD_BUILD)/lae_head_%.lib)

.PHONY: cts-head route-head final-head views-head

cts-head: $(HEAD_BUILD)/4_cts.odb $(HEAD_BUILD)/reports/4_cts/timing.txt
route-head: $(HEAD_BUILD)/5_route.odb $(HEAD_BUILD)/reports/5_1_grt/timing.txt
final-head: $(HEAD_BUILD)/6_final.gds $(HEAD_BUILD)/reports/6_final/timing.txt
views-head: $(HEAD_VIEWS)

.SECONDARY: $(HEAD_BUILD)/5_2_route.odb $(HEAD_BUILD)/5_3_final.odb $(HEAD_BUILD)/6_final.def $(HEAD_BUILD)/6_final.v $(HEAD_BUILD)/6_final.spef

# STAMPS
$(HEAD_BUILD)/cts.stamp: flow-stamps $(HEAD_BUILD)/3_place.odb
	$(call content_stamp,$(HEAD_BUILD)/3_place.odb $(HEAD_BUILD)/scan_chains.txt $(HEAD_SDC) \
		flow/scripts/corners.tcl flow/scripts/clock_tree.tcl flow/scripts/cts.tcl)

$(HEAD_BUILD)/global_route.stamp: flow-stamps $(HEAD_BUILD)/4_cts.odb
	$(call content_stamp,$(HEAD_BUILD)/4_cts.odb $(HEAD_ROUTE_SETUP) flow/scripts/route_global.tcl)

$(HEAD_BUILD)/route_repair.stamp: flow-stamps $(HEAD_BUILD)/5_0_grt.odb
	$(call content_stamp,$(HEAD_BUILD)/5_0_grt.odb $(HEAD_ROUTE_SETUP) flow/scripts/route_repair.tcl)

$(HEAD_BUILD)/detail_route.stamp: flow-stamps $(HEAD_BUILD)/5_1_grt.odb
	$(call content_stamp,$(HEAD_BUILD)/5_1_grt.odb $(HEAD_ROUTE_SETUP) flow/scripts/route_detail_procs.tcl \
		flow/scripts/route_detail.tcl,$(HEAD_ROUTE_THREADS))

$(HEAD_BUILD)/drc_repair.stamp: flow-stamps $(HEAD_BUILD)/5_2_route.odb $(HEAD_BUILD)/reports/5_2_route/drc.rpt
	$(call content_stamp,$(HEAD_BUILD)/5_2_route.odb $(HEAD_BUILD)/reports/5_2_route/drc.rpt $(HEAD_ROUTE_SETUP) \
		flow/scripts/route_detail_procs.tcl flow/scripts/route_drc_procs.tcl flow/scripts/route_drc_repair.tcl,$(HEAD_ROUTE_THREADS) $(HEAD_DRC_REPAIR_ROUNDS))

# The final step's rounds: the first from the repaired route, the second
# from the first.
HEAD_FINAL_SCRIPTS = $(HEAD_ROUTE_SETUP) flow/scripts/route_detail_procs.tcl flow/scripts/route_drc_procs.tcl \
	flow/scripts/extract.tcl flow/scripts/route_final.tcl
$(HEAD_BUILD)/final_route.stamp: flow-stamps $(HEAD_BUILD)/5_route.odb
	$(call content_stamp,$(HEAD_BUILD)/5_route.odb $(HEAD_BUILD)/reports/5_route/drc.rpt $(HEAD_FINAL_SCRIPTS),$(HEAD_ROUTE_THREADS) \
		$(word 1,$(HEAD_FINAL_ROUNDS)) $(HEAD_DRC_REPAIR_ROUNDS))

$(HEAD_BUILD)/final_eco.stamp: flow-stamps $(HEAD_BUILD)/5_3_final.odb
	$(call content_stamp,$(HEAD_BUILD)/5_3_final.odb $(HEAD_BUILD)/reports/5_3_final/drc.rpt $(HEAD_FINAL_SCRIPTS) \
		flow/scripts/net_names.tcl,$(HEAD_ROUTE_THREADS) $(word 2,$(HEAD_FINAL_ROUNDS)) $(HEAD_DRC_REPAIR_ROUNDS))

$(HEAD_BUILD)/reports/%/timing.stamp: flow-stamps $(HEAD_BUILD)/%.odb
	$(call content_stamp,$(HEAD_BUILD)/$*.odb $(HEAD_SDC) flow/scripts/corners.tcl flow/scripts/stage_report.tcl \
		flow/scripts/stage_slack.tcl)

# CLOCK TREE
$(HEAD_BUILD)/4_cts.odb: $(HEAD_BUILD)/cts.stamp
	@mkdir -p $(HEAD_BUILD)/logs
	$(FLOW_ENV) INPUT_DB=$(HEAD_BUILD)/3_place.odb SDC_FILE=$(HEAD_SDC) OUTPUT_DB=$@.tmp \
		SCAN_ORDER=$(HEAD_BUILD)/scan_chains.txt SCAN_ORDER_OUT=$(HEAD_BUILD)/scan_chains_4_cts.txt \
		$(HEAD_OPENROAD) flow/scripts/cts.tcl > $(HEAD_BUILD)/logs/4_cts.log 2>&1 \
		|| { tail -30 $(HEAD_BUILD)/logs/4_cts.log; exit 1; }
	grep -E '^(macro band|clock gates|sram clock|skew trim|scan order|worst slack|tns)' $(HEAD_BUILD)/logs/4_cts.log
	mv $@.tmp $@

# NET NAMES
# Of the final database, in place: no net may bear the name of a port that it
# is not on. A failure removes the database.
define net_names
	$(FLOW_ENV) INPUT_DB=$(1) OUTPUT_DB=$(1).named openroad -exit -no_init -no_splash -threads 1 \
		flow/scripts/net_names.tcl > $(dir $(1))logs/net_names.log 2>&1 \
		|| { tail -5 $(dir $(1))logs/net_names.log; rm -f $(1); exit 1; }
	grep '^net names' $(dir $(1))logs/net_names.log
	mv $(1).named $(1)
endef

# ROUTING
# A script for each step, each from the database of the step before.
define head_route
	@mkdir -p $(HEAD_BUILD)/logs $(HEAD_BUILD)/reports/$(3)
	$(FLOW_ENV) INPUT_DB=$(2) SDC_FILE=$(HEAD_SDC) REPORT_DIR=$(HEAD_BUILD)/reports/$(3) OUTPUT_DB=$@.tmp \
		openroad -exit -no_init -no_splash -threads $(4) flow/scripts/route_$(1).tcl \
		> $(HEAD_BUILD)/logs/$(3).log 2>&1 || { tail -40 $(HEAD_BUILD)/logs/$(3).log; exit 1; }
	mv $@.tmp $@
endef

# A step that ends with detailed-route violations keeps its database (the
# script writes it as .failed), so that the next step and sign-off see them:
# the count stands in drc_count.txt and is printed, and sign-off's routing
# and DRC checks fail on the violations. Any other failure stops the flow.
define head_route_kept
	@mkdir -p $(HEAD_BUILD)/logs $(HEAD_BUILD)/reports/$(3)
	rm -f $@.tmp $@.tmp.failed $(HEAD_BUILD)/reports/$(3)/drc_count.txt
	$(FLOW_ENV) INPUT_DB=$(2) SDC_FILE=$(HEAD_SDC) REPORT_DIR=$(HEAD_BUILD)/reports/$(3) OUTPUT_DB=$@.tmp $(4) \
		LOG_FILE=$(HEAD_BUILD)/logs/$(3).log \
		openroad -exit -no_init -no_splash -threads $(HEAD_ROUTE_THREADS) flow/scripts/route_$(1).tcl \
		> $(HEAD_BUILD)/logs/$(3).log 2>&1 || test -f $@.tmp.failed || { tail -40 $(HEAD_BUILD)/logs/$(3).log; exit 1; }
	test -f $@.tmp || mv $@.tmp.failed $@.tmp
	mv $@.tmp $@
	if [ -f $(HEAD_BUILD)/reports/$(3)/drc_count.txt ]; then cat $(HEAD_BUILD)/reports/$(3)/drc_count.txt; fi
endef

$(HEAD_BUILD)/5_0_grt.odb: $(HEAD_BUILD)/global_route.stamp
	$(call head_route,global,$(HEAD_BUILD)/4_cts.odb,5_0_grt,$(HEAD_THREADS))
	cat $(HEAD_BUILD)/reports/5_0_grt/overflow.txt

$(HEAD_BUILD)/5_1_grt.odb: $(HEAD_BUILD)/route_repair.stamp
	$(call head_route,repair,$(HEAD_BUILD)/5_0_grt.odb,5_1_grt,$(HEAD_THREADS))
	grep -A4 '^after repair:' $(HEAD_BUILD)/logs/5_1_grt.log

# The detailed route leaves its violations to the repair step.
$(HEAD_BUILD)/5_2_route.odb: $(HEAD_BUILD)/detail_route.stamp
	$(call head_route,detail,$(HEAD_BUILD)/5_1_grt.odb,5_2_route,$(HEAD_ROUTE_THREADS))
	cat $(HEAD_BUILD)/reports/5_2_route/drc_count.txt

$(HEAD_BUILD)/reports/5_2_route/drc.rpt: $(HEAD_BUILD)/5_2_route.odb
	test -f $@

$(HEAD_BUILD)/5_route.odb: $(HEAD_BUILD)/drc_repair.stamp
	$(call head_route_kept,drc_repair,$(HEAD_BUILD)/5_2_route.odb,5_route,INPUT_DRC=$(HEAD_BUILD)/reports/5_2_route/drc.rpt \
		DRC_REPAIR_ROUNDS=$(HEAD_DRC_REPAIR_ROUNDS))

# The wires are extracted in a session of their own: a detailed route in
# the session that extracted them meets violations by the hundred thousand.
# $(1) is the round's input stage, $(2) its output stage, $(3) the round.
define head_final_round
	@mkdir -p $(HEAD_BUILD)/logs
	$(FLOW_ENV) INPUT_DB=$(HEAD_BUILD)/$(1).odb OUTPUT_SPEF=$(HEAD_BUILD)/$(1).spef \
		openroad -exit -no_init -no_splash -threads $(HEAD_ROUTE_THREADS) flow/scripts/extract.tcl \
		> $(HEAD_BUILD)/logs/$(1)_extract.log 2>&1 || { tail -20 $(HEAD_BUILD)/logs/$(1)_extract.log; exit 1; }
	$(call head_route_kept,final,$(HEAD_BUILD)/$(1).odb,$(2),PARASITICS=$(HEAD_BUILD)/$(1).spef \
		INPUT_DRC=$(HEAD_BUILD)/reports/$(1)/drc.rpt FINAL_REPAIR=$(3) DRC_REPAIR_ROUNDS=$(HEAD_DRC_REPAIR_ROUNDS))
endef

$(HEAD_BUILD)/5_3_final.odb: $(HEAD_BUILD)/final_route.stamp
	$(call head_final_round,5_route,5_3_final,$(word 1,$(HEAD_FINAL_ROUNDS)))

$(HEAD_BUILD)/reports/5_3_final/drc.rpt: $(HEAD_BUILD)/5_3_final.odb
	test -f $@

$(HEAD_BUILD)/6_final.odb: $(HEAD_BUILD)/final_eco.stamp
	$(call head_final_round,5_3_final,6_final,$(word 2,$(HEAD_FINAL_ROUNDS)))
	$(call net_names,$@)

# FINAL FILES AND VIEWS
# Written alike for the base head and the change order's (flow/eco.mk):
# $(1) is the head's build folder, $(2) the openroad command. The layer map
# is the platform's own, in its KLayout technology. The LEF paths of a .lyt
# count from the DEF's folder, so the copy is written there. The views are
# written one openroad session a corner: with several corners loaded, every
# view gets the slow corner's clock-to-output. The LEF comes with the slow
# view.
define head_final_files
$(1)/final.stamp: flow-stamps $(1)/6_final.odb
	$$(call content_stamp,$(1)/6_final.odb $$(HEAD_KLAYOUT_TECH) $$(HEAD_GDS_LIBRARIES) \
		flow/scripts/corners.tcl flow/scripts/final.tcl)

$(1)/views.stamp: flow-stamps $(1)/6_final.odb $(1)/6_final.spef
	$$(call content_stamp,$(1)/6_final.odb $(1)/6_final.spef $$(HEAD_SDC) \
		flow/scripts/corners.tcl flow/scripts/views.tcl flow/scripts/view_procs.tcl)

$(1)/6_final.def: $(1)/final.stamp
	@mkdir -p $(1)/logs $(1)/reports/6_final
	$$(FLOW_ENV) INPUT_DB=$(1)/6_final.odb SDC_FILE=$$(HEAD_SDC) \
		OUTPUT_DEF=$$@.tmp OUTPUT_NETLIST=$(1)/6_final.v OUTPUT_SPEF=$(1)/6_final.spef \
		IMAGE=$(1)/reports/6_final/routed.png QT_QPA_PLATFORM=offscreen \
		$(2) flow/scripts/final.tcl > $(1)/logs/6_final_files.log 2>&1 \
		|| { tail -30 $(1)/logs/6_final_files.log; exit 1; }
	mv $$@.tmp $$@

$(1)/6_final.v $(1)/6_final.spef: $(1)/6_final.def

$(1)/lae_head.lyt: $$(HEAD_KLAYOUT_TECH)
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
		--lef-files $$(HEAD_LEFS) --reference-dir $(1)

$(1)/6_final.gds: $(1)/6_final.def $(1)/lae_head.lyt
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=lae_head \
		-rd in_def=$$< -rd in_files="$$(HEAD_GDS_LIBRARIES)" -rd seal_file= -rd out_file=$$@.tmp.gds \
		-rd tech_file=$(1)/lae_head.lyt -rd layer_map= \
		-r $$(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 \
		|| { tail -30 $(1)/logs/6_gds.log; exit 1; }
	if grep -E '^\[ERROR\]|WARNING.*(not found|no via)' $(1)/logs/6_gds.log; then exit 1; fi
	mv $$@.tmp.gds $$@

$(1)/lae_head_%.lib: $(1)/views.stamp
	@mkdir -p $(1)/logs
	$$(FLOW_ENV) CORNER=$$* INPUT_DB=$(1)/6_final.odb INPUT_SPEF=$(1)/6_final.spef \
		SDC_FILE=$$(HEAD_SDC) VIEW_SDC=$(1)/lae_head.views.$$*.sdc \
		OUTPUT_LIB=$$@.tmp OUTPUT_LEF=$$(if $$(filter slow,$$*),$(1)/lae_head.lef.tmp) \
		$(2) flow/scripts/views.tcl > $(1)/logs/views_$$*.log 2>&1 \
		|| { tail -30 $(1)/logs/views_$$*.log; exit 1; }
	$$(if $$(filter slow,$$*),mv $(1)/lae_head.lef.tmp $(1)/lae_head.lef)
	mv $$@.tmp $$@
endef

$(eval $(call head_final_files,$(HEAD_BUILD),$(HEAD_OPENROAD)))

$(HEAD_BUILD)/lae_head.lef: $(HEAD_BUILD)/lae_head_slow.lib

# REPORTS
# Each stage is timed one corner a session, as sign-off does: setup and hold
# at the slow corner, clock slew at typical, hold at the fast one.
$(HEAD_BUILD)/reports/%/timing.txt: $(HEAD_BUILD)/reports/%/timing.stamp
	@mkdir -p $(HEAD_BUILD)/logs
	for corner in slow typical fast; do \
		$(FLOW_ENV) CORNER=$$corner STAGE=$* INPUT_DB=$(HEAD_BUILD)/$*.odb SDC_FILE=$(HEAD_SDC) \
			INPUT_SPEF=$(if $(filter 6_final,$*),$(HEAD_BUILD)/6_final.spef) REPORT_DIR=$(@D) \
			$(HEAD_OPENROAD) flow/scripts/stage_report.tcl > $(HEAD_BUILD)/logs/report_$*_$$corner.log 2>&1 \
			|| { tail -30 $(HEAD_BUILD)/logs/report_$*_$$corner.log; exit 1; }; \
	done
	cat $(@D)/timing_slow.txt $(@D)/timing_typical.txt $(@D)/timing_fast.txt > $@
	cat $@

$(HEAD_BUILD)/reports/6_final/timing.stamp: $(HEAD_BUILD)/6_final.spef

# EARLY VIEWS
# For a top built before the head is routed (make ... TOP_HEAD_VIEWS=early):
# the abstract from the clock-tree database, the timing models from the
# global-route database, one corner a session.
HEAD_EARLY := $(HEAD_BUILD)/early

.PHONY: views-head-early
views-head-early: $(HEAD_EARLY)/lae_head.lef $(HEAD_VIEW_CORNERS:%=$(HEAD_EARLY)/lae_head_%.lib)

$(HEAD_EARLY)/abstract.stamp: flow-stamps $(HEAD_BUILD)/4_cts.odb
	$(call content_stamp,$(HEAD_BUILD)/4_cts.odb flow/scripts/corners.tcl flow/scripts/views_early.tcl)

$(HEAD_EARLY)/timing.stamp: flow-stamps $(HEAD_BUILD)/5_1_grt.odb
	$(call content_stamp,$(HEAD_BUILD)/5_1_grt.odb $(HEAD_SDC) flow/scripts/corners.tcl flow/scripts/views_early.tcl \
		flow/scripts/view_procs.tcl)

$(HEAD_EARLY)/lae_head.lef: $(HEAD_EARLY)/abstract.stamp
	$(FLOW_ENV) INPUT_DB=$(HEAD_BUILD)/4_cts.odb OUTPUT_LEF=$@.tmp \
		$(HEAD_OPENROAD) flow/scripts/views_early.tcl > $(HEAD_EARLY)/abstract.log 2>&1 \
		|| { tail -30 $(HEAD_EARLY)/abstract.log; exit 1; }
	mv $@.tmp $@

$(HEAD_EARLY)/lae_head_%.lib: $(HEAD_EARLY)/timing.stamp
	$(FLOW_ENV) CORNER=$* INPUT_DB=$(HEAD_BUILD)/5_1_grt.odb SDC_FILE=$(HEAD_SDC) \
		VIEW_SDC=$(HEAD_EARLY)/lae_head.views.$*.sdc OUTPUT_LIB=$@.tmp \
		$(HEAD_OPENROAD) flow/scripts/views_early.tcl > $(HEAD_EARLY)/views_$*.log 2>&1 \
		|| { tail -30 $(HEAD_EARLY)/views_$*.log; exit 1; }
	mv $@.tmp $@
