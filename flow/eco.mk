# CHANGE ORDER, PHYSICAL STAGE
# The changed revision of the head is made from the base head's routed
# database by flow/scripts/eco_head.tcl, in a folder of its own, and the top
# keeps its database and takes the changed head's views and layout.
ECO_HEAD := $(BUILD)/lae_head_eco
ECO_TOP := $(BUILD)/lae_top_eco
ECO_THREADS := 4
ECO_OPENROAD = openroad -exit -no_init -no_splash -threads $(ECO_THREADS)

# The router's iterations after the change. The base head's own violations
# stand in the lane band, and each iteration works on those too.
ECO_ROUTE_ITERATIONS := 8

ECO_HEAD_VIEWS := $(ECO_HEAD)/lae_head.lef $(HEAD_VIEW_CORNERS:%=$(ECO_HEAD)/lae_head_%.lib)

.PHONY: final-head-eco views-head-eco final-top-eco eco-designs

final-head-eco: $(ECO_HEAD)/6_final.gds $(ECO_HEAD)/reports/6_final/timing.txt
views-head-eco: $(ECO_HEAD_VIEWS)
final-top-eco: $(ECO_TOP)/6_final.gds $(ECO_TOP)/reports/6_final/timing.txt
eco-designs: $(ECO_HEAD)/lae_head.json $(ECO_TOP)/lae_top.json

.SECONDARY: $(ECO_HEAD)/6_final.def $(ECO_HEAD)/6_final.v $(ECO_HEAD)/6_final.spef

# STAMPS
$(ECO_HEAD)/eco.stamp: flow-stamps $(HEAD_BUILD)/6_final.odb $(HEAD_BUILD)/6_final.spef
	$(call content_stamp,$(HEAD_BUILD)/6_final.odb $(HEAD_BUILD)/6_final.spef $(HEAD_BUILD)/reports/6_final/drc.rpt \
		$(HEAD_ROUTE_SETUP) flow/scripts/route_detail_procs.tcl flow/scripts/route_drc_procs.tcl \
		flow/scripts/net_names.tcl flow/scripts/eco_head.tcl,$(ECO_THREADS) $(ECO_ROUTE_ITERATIONS))

$(ECO_HEAD)/reports/6_final/timing.stamp: flow-stamps $(ECO_HEAD)/6_final.odb $(ECO_HEAD)/6_final.spef
	$(call content_stamp,$(ECO_HEAD)/6_final.odb $(ECO_HEAD)/6_final.spef $(HEAD_SDC) \
		flow/scripts/corners.tcl flow/scripts/stage_report.tcl flow/scripts/stage_slack.tcl)

# CHANGE
# Like the base's final step, the stage keeps its database when the route
# ends with violations (written as .failed), with the count printed.
$(ECO_HEAD)/6_final.odb: $(ECO_HEAD)/eco.stamp
	@mkdir -p $(ECO_HEAD)/logs $(ECO_HEAD)/reports/6_eco
	rm -f $@.tmp $@.tmp.failed
	$(FLOW_ENV) INPUT_DB=$(HEAD_BUILD)/6_final.odb PARASITICS=$(HEAD_BUILD)/6_final.spef \
		INPUT_DRC=$(HEAD_BUILD)/reports/6_final/drc.rpt SDC_FILE=$(HEAD_SDC) \
		REPORT_DIR=$(ECO_HEAD)/reports/6_eco OUTPUT_DB=$@.tmp SCAN_ORDER_OUT=$(ECO_HEAD)/scan_chains.txt \
		ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) LOG_FILE=$(ECO_HEAD)/logs/6_eco.log \
		$(ECO_OPENROAD) flow/scripts/eco_head.tcl > $(ECO_HEAD)/logs/6_eco.log 2>&1 \
		|| test -f $@.tmp.failed || { tail -40 $(ECO_HEAD)/logs/6_eco.log; exit 1; }
	test -f $@.tmp || mv $@.tmp.failed $@.tmp
	mv $@.tmp $@
	cat $(ECO_HEAD)/reports/6_eco/eco_summary.txt
	$(call net_names,$@)

$(ECO_HEAD)/scan_chains.txt: $(ECO_HEAD)/6_final.odb

# FINAL FILES AND VIEWS
# As for the base (head_final_files in flow/backend.mk). The change moves no
# pin, so its abstract must equal the base's, or the top would have to be
# built again.
$(eval $(call head_final_files,$(ECO_HEAD),$(ECO_OPENROAD)))

$(ECO_HEAD)/lae_head.lef: $(ECO_HEAD)/lae_head_slow.lib $(HEAD_BUILD)/lae_head.lef
	cmp $(HEAD_BUILD)/lae_head.lef $@ || { echo "eco: the changed head's abstract differs from the base's"; rm -f $@; exit 1; }

# REPORTS
$(ECO_HEAD)/reports/6_final/timing.txt: $(ECO_HEAD)/reports/6_final/timing.stamp
	@mkdir -p $(ECO_HEAD)/logs
	for corner in slow typical fast; do \
		$(FLOW_ENV) CORNER=$$corner STAGE=6_final INPUT_DB=$(ECO_HEAD)/6_final.odb SDC_FILE=$(HEAD_SDC) \
			INPUT_SPEF=$(ECO_HEAD)/6_final.spef REPORT_DIR=$(@D) \
			$(ECO_OPENROAD) flow/scripts/stage_report.tcl > $(ECO_HEAD)/logs/report_6_final_$$corner.log 2>&1 \
			|| { tail -30 $(ECO_HEAD)/logs/report_6_final_$$corner.log; exit 1; }; \
	done
	cat $(@D)/timing_slow.txt $(@D)/timing_typical.txt $(@D)/timing_fast.txt > $@
	cat $@

# TOP
# The top's routed database as it stands, streamed with the changed head's
# layout and timed with its views. The technology file counts its LEF paths
# from the folder of the top's DEF.
ECO_TOP_LEFS = $(filter-out $(TOP_HEAD_LEF),$(TOP_LEFS)) $(ECO_HEAD)/lae_head.lef
ECO_TOP_GDS_LIBRARIES = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO_HEAD)/6_final.gds

$(ECO_TOP)/gds.stamp: flow-stamps $(TOP_BUILD)/6_final.def $(ECO_HEAD)/6_final.gds $(ECO_HEAD)/lae_head.lef
	$(call content_stamp,$(TOP_BUILD)/6_final.def $(TOP_KLAYOUT_TECH) $(ECO_TOP_GDS_LIBRARIES) $(ECO_TOP_LEFS),)

$(ECO_TOP)/reports/6_final/timing.stamp: flow-stamps $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(ECO_HEAD_VIEWS)
	$(call content_stamp,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(ECO_HEAD_VIEWS) $(TOP_SDC) $(TOP_VIEWS_SDC) \
		flow/scripts/corners.tcl flow/scripts/top_report.tcl flow/scripts/stage_slack.tcl,)

$(ECO_TOP)/lae_top.lyt: $(TOP_KLAYOUT_TECH) $(ECO_TOP_LEFS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(ECO_TOP_LEFS) --reference-dir $(TOP_BUILD)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/gds.stamp $(ECO_TOP)/lae_top.lyt
	@mkdir -p $(ECO_TOP)/logs
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=lae_top \
		-rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(ECO_TOP_GDS_LIBRARIES)" -rd seal_file= \
		-rd out_file=$@.tmp.gds -rd tech_file=$(ECO_TOP)/lae_top.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP)/logs/6_gds.log 2>&1 \
		|| { tail -30 $(ECO_TOP)/logs/6_gds.log; exit 1; }
	if grep -E '^\[ERROR\]|WARNING.*(not found|no via)' $(ECO_TOP)/logs/6_gds.log; then exit 1; fi
	mv $@.tmp.gds $@

$(ECO_TOP)/reports/6_final/timing.txt: $(ECO_TOP)/reports/6_final/timing.stamp
	@mkdir -p $(ECO_TOP)/logs
	for corner in slow typical fast; do \
		$(TOP_ENV) THREADS=$(ECO_THREADS) CORNER=$$corner STAGE=6_final INPUT_DB=$(TOP_BUILD)/6_final.odb \
			HEAD_LIB=$(ECO_HEAD)/lae_head_$$corner.lib INPUT_SPEF=$(TOP_BUILD)/6_final.spef REPORT_DIR=$(@D) \
			$(ECO_OPENROAD) flow/scripts/top_report.tcl > $(ECO_TOP)/logs/report_6_final_$$corner.log 2>&1 \
			|| { tail -30 $(ECO_TOP)/logs/report_6_final_$$corner.log; exit 1; }; \
	done
	cat $(@D)/timing_slow.txt $(@D)/timing_typical.txt $(@D)/timing_fast.txt > $@
	cat $@

# SIGN-OFF DESIGNS
# The base designs with the patched tree's sources and run list, so that
# sign-off's proofs and benches read the changed RTL.
define eco_design
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); patched = json.load(open(sys.argv[2])); tree = sys.argv[3]; \
		moved = lambda paths: [tree + "/" + path if path.startswith(("rtl/", "tb/")) else path for path in paths]; \
		design["files"] = moved(design["files"]); design["bench"]["files"] = moved(design["bench"]["files"]); \
		design["bench"]["plusargs"] = patched["bench"]["plusargs"]; \
		json.dump(design, open(sys.argv[4], "w"), indent=2)' $(1) $(ECO_BUILD)/designs/lae_top.json $(ECO_BUILD) $@
endef

$(ECO_HEAD)/lae_head.json: designs/lae_head.json $(ECO_BUILD)/tree.done
	$(call eco_design,designs/lae_head.json)

$(ECO_TOP)/lae_top.json: designs/lae_top.json $(ECO_BUILD)/tree.done
	$(call eco_design,designs/lae_top.json)
