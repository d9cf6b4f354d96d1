# TOP LEVEL SETTINGS
TOP_BUILD := $(BUILD)/lae_top
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
TOP_SDC := flow/constraints/lae_top.func.sdc
# The heads' timing models hold the head's late derate already; this SDC
# sets the early derate on the heads' instances wherever the top is timed
# with them from the final rounds on (see the file).
TOP_VIEWS_SDC := flow/constraints/lae_top.views.sdc
TOP_THREADS ?= 7
TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

# The head's own abstract once its flow has written it, else a placeholder of
# the planned outline. With TOP_HEAD_VIEWS=early, the head's early views
# (make views-head-early) stand in for the final ones.
TOP_HEAD_VIEWS ?= final
HEAD_VIEW_DIR := $(if $(filter early,$(TOP_HEAD_VIEWS)),$(BUILD)/lae_head/early,$(BUILD)/lae_head)
HEAD_ABSTRACT := $(HEAD_VIEW_DIR)/lae_head.lef
# Not in the DEF's folder: KLayout reads every LEF there when it streams the
# GDS, and two lae_head macros stop it.
HEAD_PLACEHOLDER := $(TOP_BUILD)/placeholder/lae_head.placeholder.lef
TOP_HEAD_SOURCE_LEF := $(if $(wildcard $(HEAD_ABSTRACT)),$(HEAD_ABSTRACT),$(HEAD_PLACEHOLDER))

# The head's timing views come with its abstract. The placeholder has none.
TOP_HEAD_SOURCE_LIBS := $(if $(wildcard $(HEAD_ABSTRACT)),$(foreach corner,slow typical fast,$(HEAD_VIEW_DIR)/lae_head_$(corner).lib))

# The top reads the views from copies of its own, rewritten only when their
# content changes, so that early and final views with the same content (the
# abstract) rerun nothing.
TOP_VIEW_DIR := $(TOP_BUILD)/head_views
TOP_HEAD_LEF := $(TOP_VIEW_DIR)/lae_head.lef
TOP_HEAD_LIBS := $(if $(TOP_HEAD_SOURCE_LIBS),$(TOP_VIEW_DIR)/lae_head_slow.lib $(TOP_VIEW_DIR)/lae_head_fast.lib)
TOP_HEAD_LIB_TYPICAL := $(if $(TOP_HEAD_SOURCE_LIBS),$(TOP_VIEW_DIR)/lae_head_typical.lib)
TOP_HEAD_LIB_SLOW = $(word 1,$(TOP_HEAD_LIBS))
TOP_HEAD_LIB_FAST = $(word 2,$(TOP_HEAD_LIBS))

$(TOP_HEAD_LEF): $(TOP_HEAD_SOURCE_LEF) flow-stamps
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo "top: head abstract from $<"; }

$(TOP_VIEW_DIR)/lae_head_%.lib: $(HEAD_VIEW_DIR)/lae_head_%.lib flow-stamps
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo "top: head timing view from $<"; }

TOP_ENV = FLOW_SCRIPTS=flow/scripts PLATFORM_DIR=$(FLOW_PLATFORM) SDC_FILE=$(TOP_SDC) \
	VIEWS_SDC_FILE=$(TOP_VIEWS_SDC) THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP_BUILD)

# The platform's cell GDS and the head's own, with the head's final views.
# The placeholder and the early views come without the head's layout, so the
# heads stay empty in a GDS made with them (its LVS and the level check then
# fail). The SRAMs have no layout either, and are empty inside the head's.
# A top built on the early views takes the head's layout too once the head's
# final abstract is the same as the early one.
HEAD_GDS := $(BUILD)/lae_head/6_final.gds
HEAD_EARLY_IS_FINAL := $(shell test -f $(HEAD_GDS) && cmp -s $(BUILD)/lae_head/lae_head.lef $(BUILD)/lae_head/early/lae_head.lef && echo yes)
TOP_GDS_HEADS := $(if $(and $(TOP_HEAD_LIBS),$(or $(filter final,$(TOP_HEAD_VIEWS)),$(HEAD_EARLY_IS_FINAL))),$(HEAD_GDS))
TOP_KLAYOUT_TECH := $(FLOW_PLATFORM)/KLayout/asap7.lyt
TOP_GDS_LIBRARIES = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(TOP_GDS_HEADS)
TOP_GDS_EMPTY = $(if $(TOP_GDS_HEADS),fakeram.*,lae_head)
TOP_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_HEAD_LEF)

.PHONY: floorplan-top place-top congestion-top cts-top route-top final-top

floorplan-top: $(TOP_BUILD)/2_floorplan.odb
place-top: $(TOP_BUILD)/3_place.odb
congestion-top: $(TOP_BUILD)/3_congestion.log
cts-top: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/reports/4_cts/timing.txt
route-top: $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/reports/5_1_grt/timing.txt
final-top: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/reports/6_final/timing.txt

.SECONDARY: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_3_clock.odb $(TOP_BUILD)/5_3_final.odb $(TOP_BUILD)/5_4_repeaters.odb \
	$(TOP_BUILD)/5_5_timing.odb $(TOP_BUILD)/5_6_repeaters.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef

$(HEAD_PLACEHOLDER): flow/scripts/top_placeholder_head.tcl
	@mkdir -p $(@D)
	tclsh $< $@

# TOP STAMPS
$(TOP_BUILD)/floorplan.stamp: flow-stamps $(TOP_NETLIST) $(TOP_HEAD_LEF)
	$(call content_stamp,$(TOP_NETLIST) $(TOP_HEAD_LEF) $(TOP_SDC) flow/scripts/libraries.tcl \
		flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl flow/scripts/top_pins.tcl \
		flow/scripts/top_guides.tcl flow/scripts/top_tracks.tcl flow/scripts/top_picture.tcl,$(TOP_HEAD_LEF))

$(TOP_BUILD)/global_place.stamp: flow-stamps $(TOP_BUILD)/2_floorplan.odb
	$(call content_stamp,$(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) flow/scripts/libraries.tcl \
		flow/scripts/scan.tcl flow/scripts/top_scan.tcl flow/scripts/top_global_place.tcl,)

$(TOP_BUILD)/place.stamp: flow-stamps $(TOP_BUILD)/3_1_global_place.odb $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/3_1_global_place.odb $(TOP_SDC) $(TOP_HEAD_LIB_SLOW) \
		flow/scripts/libraries.tcl flow/scripts/top_vt.tcl scripts/slvt_share.tcl \
		flow/scripts/top_place.tcl flow/scripts/top_picture.tcl,)

$(TOP_BUILD)/congestion.stamp: flow-stamps $(TOP_BUILD)/3_place.odb
	$(call content_stamp,$(TOP_BUILD)/3_place.odb flow/scripts/libraries.tcl \
		flow/scripts/top_congestion.tcl flow/scripts/top_tracks.tcl,)

# TOP STAGES
# As for the head, a database is written under a temporary name and renamed
# once the tool and the picture have finished cleanly.
define top_picture
	INPUT_DB=$(1) IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/scripts/top_picture.tcl > $(TOP_BUILD)/logs/$(notdir $(2)).log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/logs/$(notdir $(2)).log; exit 1; }
endef

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) NETLIST=$(TOP_NETLIST) HEAD_LEF=$(TOP_HEAD_LEF) OUTPUT_DB=$@.tmp \
		$(TOP_OPENROAD) flow/scripts/top_floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/logs/2_floorplan.log; exit 1; }
	$(call top_picture,$@.tmp,$(TOP_BUILD)/2_floorplan.png)
	grep -E '^(outline|region|spine)' $(TOP_BUILD)/logs/2_floorplan.log
	mv $@.tmp $@

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/global_place.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) INPUT_DB=$(TOP_BUILD)/2_floorplan.odb SCAN_ORDER=$(TOP_BUILD)/scan_chains.txt OUTPUT_DB=$@.tmp \
		$(TOP_OPENROAD) flow/scripts/top_global_place.tcl > $(TOP_BUILD)/logs/3_1_global_place.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/logs/3_1_global_place.log; exit 1; }
	grep -E '^(scan:|cells outside)' $(TOP_BUILD)/logs/3_1_global_place.log
	mv $@.tmp $@

$(TOP_BUILD)/scan_chains.txt: $(TOP_BUILD)/3_1_global_place.odb

# The SLVT budget is held on the placed netlist.
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ENV) INPUT_DB=$(TOP_BUILD)/3_1_global_place.odb HEAD_LIB=$(TOP_HEAD_LIB_SLOW) \
		OUTPUT_DB=$@.tmp OUTPUT_NETLIST=$(TOP_BUILD)/3_place.v \
		$(TOP_OPENROAD) flow/scripts/top_place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/logs/3_place.log; exit 1; }
	$(call top_picture,$@.tmp,$(TOP_BUILD)/3_place.png)
	grep -E '^(vt |worst slack|tns)' $(TOP_BUILD)/logs/3_place.log
	tclsh scripts/slvt_share.tcl $(TOP_BUILD)/3_place.v > $(TOP_BUILD)/reports/place_slvt.txt; \
		status=$$?; cat $(TOP_BUILD)/reports/place_slvt.txt; exit $$status
	mv $@.tmp $@

# The global route is an estimate and writes no database.
$(TOP_BUILD)/3_congestion.log: $(TOP_BUILD)/congestion.stamp
	$(TOP_ENV) INPUT_DB=$(TOP_BUILD)/3_place.odb \
		$(TOP_OPENROAD) flow/scripts/top_congestion.tcl > $@.tmp 2>&1 \
		|| { tail -30 $@.tmp; exit 1; }
	sed -n '/Final congestion report/,/^Total/p;/^spine crossings/,$$p' $@.tmp
	mv $@.tmp $@

# LATER STAGE STAMPS
TOP_LIB_ENV = HEAD_LIB_SLOW=$(TOP_HEAD_LIB_SLOW) HEAD_LIB_FAST=$(TOP_HEAD_LIB_FAST)

$(TOP_BUILD)/cts.stamp: flow-stamps $(TOP_BUILD)/3_place.odb $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/3_place.odb $(TOP_SDC) $(TOP_HEAD_LIBS) flow/scripts/corners.tcl \
		flow/scripts/top_vt.tcl flow/scripts/top_cts.tcl,)

TOP_ROUTE_SETUP = $(TOP_SDC) $(TOP_HEAD_LIBS) flow/scripts/corners.tcl flow/scripts/top_vt.tcl \
	flow/scripts/top_route_setup.tcl flow/scripts/route_global_procs.tcl

$(TOP_BUILD)/global_route.stamp: flow-stamps $(TOP_BUILD)/4_cts.odb $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/4_cts.odb $(TOP_ROUTE_SETUP) flow/scripts/top_route_global.tcl,)

$(TOP_BUILD)/detail_route.stamp: flow-stamps $(TOP_BUILD)/5_1_grt.odb $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/5_1_grt.odb $(TOP_ROUTE_SETUP) flow/scripts/route_detail_procs.tcl \
		flow/scripts/top_route_detail.tcl,)

# DRC repair rounds, in the repair step and after each final round
TOP_DRC_REPAIR_ROUNDS := 3

$(TOP_BUILD)/drc_repair.stamp: flow-stamps $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/reports/5_2_route/drc.rpt $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/reports/5_2_route/drc.rpt $(TOP_ROUTE_SETUP) \
		flow/scripts/route_detail_procs.tcl flow/scripts/route_drc_procs.tcl flow/scripts/route_drc_repair.tcl,$(TOP_DRC_REPAIR_ROUNDS))

TOP_FINAL_SCRIPTS = $(TOP_ROUTE_SETUP) flow/scripts/route_detail_procs.tcl flow/scripts/route_drc_procs.tcl \
	flow/scripts/extract.tcl flow/scripts/route_final.tcl flow/scripts/top_clock_balance.tcl \
	flow/scripts/top_final_setup.tcl $(TOP_VIEWS_SDC)
$(TOP_BUILD)/clock_balance.stamp: flow-stamps $(TOP_BUILD)/5_route.odb $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/5_route.odb $(TOP_BUILD)/reports/5_route/drc.rpt $(TOP_FINAL_SCRIPTS),\
		$(word 1,$(TOP_FINAL_ROUNDS)) $(TOP_DRC_REPAIR_ROUNDS))

$(TOP_BUILD)/final_route.stamp: flow-stamps $(TOP_BUILD)/5_3_clock.odb $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/5_3_clock.odb $(TOP_BUILD)/reports/5_3_clock/drc.rpt $(TOP_FINAL_SCRIPTS),\
		$(word 2,$(TOP_FINAL_ROUNDS)) $(TOP_DRC_REPAIR_ROUNDS))

$(TOP_BUILD)/final_eco.stamp: flow-stamps $(TOP_BUILD)/5_3_final.odb $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/5_3_final.odb $(TOP_BUILD)/reports/5_3_final/drc.rpt $(TOP_FINAL_SCRIPTS) \
		flow/scripts/net_names.tcl,$(word 3,$(TOP_FINAL_ROUNDS)) $(TOP_DRC_REPAIR_ROUNDS))

$(TOP_BUILD)/closure_timing.stamp: flow-stamps $(TOP_BUILD)/5_4_repeaters.odb $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/5_4_repeaters.odb $(TOP_BUILD)/reports/5_4_repeaters/drc.rpt $(TOP_FINAL_SCRIPTS),\
		$(word 4,$(TOP_FINAL_ROUNDS)) $(TOP_DRC_REPAIR_ROUNDS))

$(TOP_BUILD)/closure_repeaters.stamp: flow-stamps $(TOP_BUILD)/5_5_timing.odb $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/5_5_timing.odb $(TOP_BUILD)/reports/5_5_timing/drc.rpt $(TOP_FINAL_SCRIPTS) \
		flow/scripts/net_names.tcl,$(word 5,$(TOP_FINAL_ROUNDS)) $(TOP_DRC_REPAIR_ROUNDS))

$(TOP_BUILD)/closure.stamp: flow-stamps $(TOP_BUILD)/5_6_repeaters.odb $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/5_6_repeaters.odb $(TOP_BUILD)/reports/5_6_repeaters/drc.rpt $(TOP_FINAL_SCRIPTS) \
		flow/scripts/top_closure_setup.tcl flow/scripts/net_names.tcl,timing closure $(TOP_DRC_REPAIR_ROUNDS))

$(TOP_BUILD)/final.stamp: flow-stamps $(TOP_BUILD)/6_final.odb
	$(call content_stamp,$(TOP_BUILD)/6_final.odb flow/scripts/final.tcl,)

$(TOP_BUILD)/gds.stamp: flow-stamps $(TOP_BUILD)/6_final.def $(TOP_GDS_HEADS)
	$(call content_stamp,$(TOP_BUILD)/6_final.def $(TOP_KLAYOUT_TECH) $(TOP_GDS_LIBRARIES) $(TOP_LEFS),$(TOP_GDS_EMPTY))

$(TOP_BUILD)/reports/%/timing.stamp: flow-stamps $(TOP_BUILD)/%.odb $(TOP_HEAD_LIB_TYPICAL) $(TOP_HEAD_LIBS)
	$(call content_stamp,$(TOP_BUILD)/$*.odb $(TOP_SDC) $(TOP_VIEWS_SDC) $(TOP_HEAD_LIBS) flow/scripts/corners.tcl \
		flow/scripts/top_report.tcl flow/scripts/stage_slack.tcl,)

$(TOP_BUILD)/reports/6_final/timing.stamp: $(TOP_BUILD)/6_final.spef

# CLOCK TREE
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(TOP_LIB_ENV) INPUT_DB=$(TOP_BUILD)/3_place.odb OUTPUT_DB=$@.tmp \
		$(TOP_OPENROAD) flow/scripts/top_cts.tcl > $(TOP_BUILD)/logs/4_cts.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/logs/4_cts.log; exit 1; }
	grep -E '^(head insertion|clock balance|vt |worst slack|tns)' $(TOP_BUILD)/logs/4_cts.log
	mv $@.tmp $@

# ROUTING
# A script for each step, each from the database of the step before. The
# DRC repair keeps its database with any violations left (the script writes
# it as .failed), so that sign-off sees them.
define top_route
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports/$(3)
	$(TOP_ENV) $(TOP_LIB_ENV) INPUT_DB=$(2) REPORT_DIR=$(TOP_BUILD)/reports/$(3) OUTPUT_DB=$@.tmp $(4) \
		LOG_FILE=$(TOP_BUILD)/logs/$(3).log \
		$(TOP_OPENROAD) flow/scripts/$(1).tcl > $(TOP_BUILD)/logs/$(3).log 2>&1 \
		|| test -f $@.tmp.failed || { tail -40 $(TOP_BUILD)/logs/$(3).log; exit 1; }
	test -f $@.tmp || mv $@.tmp.failed $@.tmp
	mv $@.tmp $@
endef

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/global_route.stamp
	$(call top_route,top_route_global,$(TOP_BUILD)/4_cts.odb,5_1_grt)
	cat $(TOP_BUILD)/reports/5_1_grt/overflow.txt

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/detail_route.stamp
	$(call top_route,top_route_detail,$(TOP_BUILD)/5_1_grt.odb,5_2_route)
	cat $(TOP_BUILD)/reports/5_2_route/drc_count.txt

$(TOP_BUILD)/reports/5_2_route/drc.rpt: $(TOP_BUILD)/5_2_route.odb
	test -f $@

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/drc_repair.stamp
	rm -f $@.tmp.failed
	$(call top_route,route_drc_repair,$(TOP_BUILD)/5_2_route.odb,5_route,INPUT_DRC=$(TOP_BUILD)/reports/5_2_route/drc.rpt \
		ROUTE_SETUP=top_route_setup.tcl DRC_REPAIR_ROUNDS=$(TOP_DRC_REPAIR_ROUNDS))
	cat $(TOP_BUILD)/reports/5_route/drc_count.txt

# Repair on extracted wires in five rounds (route_final): the register
# tree's root balanced against the heads' branch (top_clock_balance.tcl),
# then, as in the head, timing repair and long-wire repeaters on the last
# slew misses, and both once more on the wires that the first pair's routes
# left. Each round's wires are extracted in a session of their own; the
# changed cells' nets are routed again and the DRC repair's rounds mend what
# that route leaves. A repeaters round also takes up the wires of the nets
# in the violations that the round before it left, and routes them afresh.
# The second pair is there because the first timing round's route ended
# with violations along the spine, and the repeaters round that routed them
# clean moved enough wires to leave three setup endpoints (-12.4 ps at SS)
# and 14 slew pins (6 above the limit) that no repair had seen (record
# *Read data across a core reset*). A round with nothing to mend routes
# nothing and writes its input again.
# The closure round after them is a timing round whose slew repair first
# gives a net's slow loads on the extracted wires a buffer of their own
# (top_closure_setup.tcl): the second pair left one setup endpoint at
# -0.4 ps and three clock gates' test enables at up to 334.9 ps of slew,
# which neither kind of round mends.
TOP_FINAL_ROUNDS := balance timing repeaters timing repeaters

$(TOP_BUILD)/reports/5_route/drc.rpt: $(TOP_BUILD)/5_route.odb
	test -f $@

$(TOP_BUILD)/reports/5_3_clock/drc.rpt: $(TOP_BUILD)/5_3_clock.odb
	test -f $@

$(TOP_BUILD)/reports/5_3_final/drc.rpt: $(TOP_BUILD)/5_3_final.odb
	test -f $@

$(TOP_BUILD)/reports/5_4_repeaters/drc.rpt: $(TOP_BUILD)/5_4_repeaters.odb
	test -f $@

$(TOP_BUILD)/reports/5_5_timing/drc.rpt: $(TOP_BUILD)/5_5_timing.odb
	test -f $@

$(TOP_BUILD)/reports/5_6_repeaters/drc.rpt: $(TOP_BUILD)/5_6_repeaters.odb
	test -f $@

# $(1) is the round's input stage, $(2) its output stage, $(3) the round,
# $(4) the round's session if not top_final_setup.tcl.
define top_final_round
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) INPUT_DB=$(TOP_BUILD)/$(1).odb OUTPUT_SPEF=$(TOP_BUILD)/$(1).spef \
		$(TOP_OPENROAD) flow/scripts/extract.tcl > $(TOP_BUILD)/logs/$(1)_extract.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/$(1)_extract.log; exit 1; }
	rm -f $@.tmp.failed
	$(call top_route,route_final,$(TOP_BUILD)/$(1).odb,$(2),ROUTE_SETUP=$(or $(4),top_final_setup.tcl) \
		PARASITICS=$(TOP_BUILD)/$(1).spef INPUT_DRC=$(TOP_BUILD)/reports/$(1)/drc.rpt \
		FINAL_REPAIR=$(3) DRC_REPAIR_ROUNDS=$(TOP_DRC_REPAIR_ROUNDS))
	cat $(TOP_BUILD)/reports/$(2)/drc_count.txt
endef

$(TOP_BUILD)/5_3_clock.odb: $(TOP_BUILD)/clock_balance.stamp
	$(call top_final_round,5_route,5_3_clock,$(word 1,$(TOP_FINAL_ROUNDS)))

$(TOP_BUILD)/5_3_final.odb: $(TOP_BUILD)/final_route.stamp
	$(call top_final_round,5_3_clock,5_3_final,$(word 2,$(TOP_FINAL_ROUNDS)))

$(TOP_BUILD)/5_4_repeaters.odb: $(TOP_BUILD)/final_eco.stamp
	$(call top_final_round,5_3_final,5_4_repeaters,$(word 3,$(TOP_FINAL_ROUNDS)))
	$(call net_names,$@)

$(TOP_BUILD)/5_5_timing.odb: $(TOP_BUILD)/closure_timing.stamp
	$(call top_final_round,5_4_repeaters,5_5_timing,$(word 4,$(TOP_FINAL_ROUNDS)))

$(TOP_BUILD)/5_6_repeaters.odb: $(TOP_BUILD)/closure_repeaters.stamp
	$(call top_final_round,5_5_timing,5_6_repeaters,$(word 5,$(TOP_FINAL_ROUNDS)))
	$(call net_names,$@)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/closure.stamp
	$(call top_final_round,5_6_repeaters,6_final,timing,top_closure_setup.tcl)
	$(call net_names,$@)

# FINAL FILES
$(TOP_BUILD)/6_final.def: $(TOP_BUILD)/final.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) INPUT_DB=$(TOP_BUILD)/6_final.odb IMAGE=$(TOP_BUILD)/6_final.png QT_QPA_PLATFORM=offscreen \
		OUTPUT_DEF=$@.tmp OUTPUT_NETLIST=$(TOP_BUILD)/6_final.v OUTPUT_SPEF=$(TOP_BUILD)/6_final.spef \
		$(TOP_OPENROAD) flow/scripts/final.tcl > $(TOP_BUILD)/logs/6_final_files.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/logs/6_final_files.log; exit 1; }
	mv $@.tmp $@

$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.def

# The LEF paths of a .lyt count from the DEF's folder, so the copy is written
# there.
$(TOP_BUILD)/lae_top.lyt: $(TOP_KLAYOUT_TECH) $(TOP_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.stamp $(TOP_BUILD)/lae_top.lyt
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=lae_top \
		-rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS_LIBRARIES)" -rd seal_file= \
		-rd out_file=$@.tmp.gds -rd tech_file=$(TOP_BUILD)/lae_top.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	if grep -E '^\[ERROR\]|WARNING.*(not found|no via)' $(TOP_BUILD)/logs/6_gds.log; then exit 1; fi
	mv $@.tmp.gds $@

# REPORTS
# One corner a session: setup and hold at the slow corner, clock slew at
# typical, hold at the fast one.
$(TOP_BUILD)/reports/%/timing.txt: $(TOP_BUILD)/reports/%/timing.stamp
	@mkdir -p $(TOP_BUILD)/logs
	for corner in slow typical fast; do \
		lib=$(if $(TOP_HEAD_LIBS),$(dir $(TOP_HEAD_LIB_SLOW))lae_head_$$corner.lib); \
		$(TOP_ENV) CORNER=$$corner STAGE=$* INPUT_DB=$(TOP_BUILD)/$*.odb HEAD_LIB=$$lib \
			INPUT_SPEF=$(if $(filter 6_final,$*),$(TOP_BUILD)/6_final.spef) REPORT_DIR=$(@D) \
			$(TOP_OPENROAD) flow/scripts/top_report.tcl > $(TOP_BUILD)/logs/report_$*_$$corner.log 2>&1 \
			|| { tail -30 $(TOP_BUILD)/logs/report_$*_$$corner.log; exit 1; }; \
	done
	cat $(@D)/timing_slow.txt $(@D)/timing_typical.txt $(@D)/timing_fast.txt > $@
	cat $@
