# HAND-OFF VIEWS
# Each revision's layout, abstract, timing models, netlists, parasitics and
# constraints, collected under $(BUILD)/views/<revision>/<level>. The ECO
# revision joins once its stage (flow/eco.mk) is in the checkout.
VIEWS ?= $(BUILD)/views
VIEW_REVISIONS := base $(if $(wildcard flow/eco.mk),eco)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_THREADS ?= 1
VIEW_OPENROAD = openroad -exit -no_init -no_splash -threads $(VIEW_THREADS)

view_head_build.base := $(BUILD)/lae_head
view_head_build.eco := $(BUILD)/lae_head_eco

# The change keeps the top's routed database, so both revisions take the
# top's netlist and wires from it. Only the top's layout, which holds the
# heads', is the ECO stage's own.
view_top_build.base := $(BUILD)/lae_top
view_top_build.eco := $(BUILD)/lae_top
view_top_gds.base := $(BUILD)/lae_top/6_final.gds
view_top_gds.eco := $(BUILD)/lae_top_eco/6_final.gds

# The head's slow timing model that the top's constraints are read with
view_head_slow.base := $(BUILD)/lae_top/head_views/lae_head_slow.lib
view_head_slow.eco := $(BUILD)/lae_head_eco/lae_head_slow.lib

view_liberty_corner.SS := slow
view_liberty_corner.TT := typical
view_liberty_corner.FF := fast

view_head_files = lae_head.gds lae_head.lef lae_head.v $(VIEW_CORNERS:%=lae_head.%.lib) \
	$(VIEW_CORNERS:%=lae_head.%.spef) $(VIEW_MODES:%=lae_head.%.sdc)
view_top_files = lae_top.gds lae_top.v $(VIEW_CORNERS:%=lae_top.%.spef) $(VIEW_MODES:%=lae_top.%.sdc)

.PHONY: views views-base views-eco

.SECONDARY: $(foreach revision,base eco,$(addprefix $(VIEWS)/$(revision)/lae_head/,$(view_head_files) \
	parasitics.stamp $(VIEW_MODES:%=constraints.%.stamp)) $(addprefix $(VIEWS)/$(revision)/lae_top/,\
	$(view_top_files) parasitics.stamp $(VIEW_MODES:%=constraints.%.stamp)))

views: $(VIEW_REVISIONS:%=views-%)

# The top is made by a make of its own, which reads the head's views as the
# head's make left them.
views-base:
	$(MAKE) --no-print-directory final-head views-head
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory $(VIEWS)/base/manifest.sha256

views-eco: final-head-eco final-top-eco
	$(MAKE) --no-print-directory $(VIEWS)/eco/manifest.sha256

$(VIEWS)/%/manifest.sha256: $(addprefix $(VIEWS)/%/lae_head/,$(view_head_files)) \
		$(addprefix $(VIEWS)/%/lae_top/,$(view_top_files))
	cd $(@D) && sha256sum $(addprefix lae_head/,$(view_head_files)) $(addprefix lae_top/,$(view_top_files)) > $(@F).tmp
	mv $@.tmp $@
	@echo "views: $* in $(@D)"

# COPIES
# Rewritten only when the content changes, so that a view's date follows its
# content.
define view_copy
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@.tmp && mv $@.tmp $@ && echo "views: $@ from $<"; }
endef

define view_copies
$(VIEWS)/$(1)/lae_head/lae_head.gds: $(view_head_build.$(1))/6_final.gds flow-stamps
	$$(view_copy)

$(VIEWS)/$(1)/lae_head/lae_head.v: $(view_head_build.$(1))/6_final.v flow-stamps
	$$(view_copy)

$(VIEWS)/$(1)/lae_head/lae_head.lef: $(view_head_build.$(1))/lae_head.lef flow-stamps
	$$(view_copy)

$(VIEWS)/$(1)/lae_top/lae_top.gds: $(view_top_gds.$(1)) flow-stamps
	$$(view_copy)

$(VIEWS)/$(1)/lae_top/lae_top.v: $(view_top_build.$(1))/6_final.v flow-stamps
	$$(view_copy)
endef
$(foreach revision,base eco,$(eval $(call view_copies,$(revision))))

# The head's timing models as its flow wrote them, which the top was built
# and timed with.
define view_liberty
$(VIEWS)/$(1)/lae_head/lae_head.$(2).lib: $(view_head_build.$(1))/lae_head_$(view_liberty_corner.$(2)).lib flow-stamps
	$$(view_copy)
endef
$(foreach revision,base eco,$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_liberty,$(revision),$(corner)))))

# PARASITICS
# One extraction a corner from the final database, with the flow's own
# extraction script. The kit ships one set of extraction rules, so the three
# files hold the same wires; the corners differ in their Liberty.
define view_parasitics
$(VIEWS)/$(1)/$(2)/parasitics.stamp: flow-stamps $(3)/6_final.odb
	$$(call content_stamp,$(3)/6_final.odb $$(FLOW_PLATFORM)/rcx_patterns.rules flow/scripts/extract.tcl)

$(VIEWS)/$(1)/$(2)/$(2).%.spef: $(VIEWS)/$(1)/$(2)/parasitics.stamp
	@mkdir -p $(VIEWS)/$(1)/logs
	$$(FLOW_ENV) INPUT_DB=$(3)/6_final.odb OUTPUT_SPEF=$$@.tmp \
		$$(VIEW_OPENROAD) flow/scripts/extract.tcl > $(VIEWS)/$(1)/logs/$(2).$$*.spef.log 2>&1 \
		|| { tail -20 $(VIEWS)/$(1)/logs/$(2).$$*.spef.log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach revision,base eco,$(eval $(call view_parasitics,$(revision),lae_head,$(view_head_build.$(revision)))))
$(foreach revision,base eco,$(eval $(call view_parasitics,$(revision),lae_top,$(view_top_build.$(revision)))))

define newline


endef

# CONSTRAINTS
# The project's SDCs take their port budgets from the register nearest the
# mean clock arrival of the layout, through the sign-off command's helper.
# Each mode is read on the final database with the slow corner's parasitics
# and written out again by OpenSTA, which names that register, so the views'
# SDCs stand alone. One session a mode, since an SDC cannot be taken back.
define view_sdc_script
source $$::env(FLOW_SCRIPTS)/corners.tcl
read_corner_libraries slow
if {$$::env(HEAD_LIB) ne ""} {
  read_liberty $$::env(HEAD_LIB)
}
read_db $$::env(INPUT_DB)
read_spef $$::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $$::env(SDC_FILE)
if {$$::env(HEAD_LIB) ne ""} {
  read_sdc $$::env(VIEWS_SDC_FILE)
}
write_sdc -no_timestamp $$::env(OUTPUT_SDC)
endef

# With the heads' timing models, the top also reads their early derate.
VIEWS_SDC := flow/constraints/lae_top.views.sdc

# The script reaches the shell through the environment, so that a dry run
# writes nothing.
$(VIEWS)/%.sdc: export VIEW_SDC_SCRIPT = $(view_sdc_script)

# revision, level, level build, head timing model at SS (top only)
define view_constraints
$(VIEWS)/$(1)/$(2)/constraints.%.stamp: flow-stamps $(3)/6_final.odb $(VIEWS)/$(1)/$(2)/$(2).SS.spef $(4)
	$$(call content_stamp,$(3)/6_final.odb $(VIEWS)/$(1)/$(2)/$(2).SS.spef $(4) flow/constraints/$(2).$$*.sdc \
		$(if $(4),$(VIEWS_SDC)) flow/scripts/corners.tcl,$$(subst $$(newline), ,$$(view_sdc_script)))

$(VIEWS)/$(1)/$(2)/$(2).%.sdc: $(VIEWS)/$(1)/$(2)/constraints.%.stamp
	@mkdir -p $(VIEWS)/$(1)/logs
	printf '%s\n' "$$$$VIEW_SDC_SCRIPT" > $(VIEWS)/$(1)/logs/$(2).$$*.sdc.tcl
	$$(FLOW_ENV) INPUT_DB=$(3)/6_final.odb INPUT_SPEF=$(VIEWS)/$(1)/$(2)/$(2).SS.spef HEAD_LIB=$(4) \
		SDC_FILE=flow/constraints/$(2).$$*.sdc VIEWS_SDC_FILE=$(VIEWS_SDC) OUTPUT_SDC=$$@.tmp \
		$$(VIEW_OPENROAD) $(VIEWS)/$(1)/logs/$(2).$$*.sdc.tcl > $(VIEWS)/$(1)/logs/$(2).$$*.sdc.log 2>&1 \
		|| { tail -20 $(VIEWS)/$(1)/logs/$(2).$$*.sdc.log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach revision,base eco,$(eval $(call view_constraints,$(revision),lae_head,$(view_head_build.$(revision)),)))
$(foreach revision,base eco,$(eval $(call view_constraints,$(revision),lae_top,$(view_top_build.$(revision)),$(view_head_slow.$(revision)))))

# PIN TABLE
# The committed table of the head's pins, from the base head's abstract.
# PIN_TABLE_RUN names the run that built that head, for the table's text.
.PHONY: pin-table

pin-table: $(VIEWS)/base/lae_head/lae_head.lef
	@test -n "$(PIN_TABLE_RUN)" || { echo "pin-table: name the head's run in PIN_TABLE_RUN"; exit 1; }
	$(PYTHON) scripts/pin_table.py $< --source "$(PIN_TABLE_RUN)" --out doc/head_pins.rst
