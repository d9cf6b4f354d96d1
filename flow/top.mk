# TOP LEVEL SETTINGS
TOP_BUILD := $(BUILD)/lae_top
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
TOP_SDC := flow/constraints/lae_top.func.sdc
TOP_THREADS ?= 4
TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

# The head's own abstract once its flow has written it, else a placeholder of
# the planned outline.
HEAD_ABSTRACT := $(BUILD)/lae_head/lae_head.lef
HEAD_PLACEHOLDER := $(TOP_BUILD)/lae_head.placeholder.lef
TOP_HEAD_LEF ?= $(if $(wildcard $(HEAD_ABSTRACT)),$(HEAD_ABSTRACT),$(HEAD_PLACEHOLDER))

TOP_ENV = FLOW_SCRIPTS=flow/scripts PLATFORM_DIR=$(FLOW_PLATFORM) SDC_FILE=$(TOP_SDC) \
	THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP_BUILD)

.PHONY: floorplan-top place-top congestion-top

floorplan-top: $(TOP_BUILD)/2_floorplan.odb
place-top: $(TOP_BUILD)/3_place.odb
congestion-top: $(TOP_BUILD)/3_congestion.log

$(HEAD_PLACEHOLDER): flow/scripts/top_placeholder_head.tcl
	@mkdir -p $(@D)
	tclsh $< $@

# TOP STAMPS
$(TOP_BUILD)/floorplan.stamp: flow-stamps $(TOP_NETLIST) $(TOP_HEAD_LEF)
	$(call content_stamp,$(TOP_NETLIST) $(TOP_HEAD_LEF) $(TOP_SDC) flow/scripts/libraries.tcl \
		flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl flow/scripts/top_pins.tcl \
		flow/scripts/top_guides.tcl flow/scripts/top_tracks.tcl flow/scripts/top_picture.tcl,$(TOP_HEAD_LEF))

$(TOP_BUILD)/place.stamp: flow-stamps $(TOP_BUILD)/2_floorplan.odb
	$(call content_stamp,$(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) flow/scripts/libraries.tcl \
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

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) INPUT_DB=$(TOP_BUILD)/2_floorplan.odb OUTPUT_DB=$@.tmp \
		$(TOP_OPENROAD) flow/scripts/top_place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/logs/3_place.log; exit 1; }
	$(call top_picture,$@.tmp,$(TOP_BUILD)/3_place.png)
	grep -E '^cells outside|^worst slack|^tns' $(TOP_BUILD)/logs/3_place.log
	mv $@.tmp $@

# The global route is an estimate and writes no database.
$(TOP_BUILD)/3_congestion.log: $(TOP_BUILD)/congestion.stamp
	$(TOP_ENV) INPUT_DB=$(TOP_BUILD)/3_place.odb \
		$(TOP_OPENROAD) flow/scripts/top_congestion.tcl > $@.tmp 2>&1 \
		|| { tail -30 $@.tmp; exit 1; }
	sed -n '/Final congestion report/,/^Total/p;/^spine crossings/,$$p' $@.tmp
	mv $@.tmp $@
