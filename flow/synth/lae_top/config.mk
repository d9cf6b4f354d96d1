export PLATFORM = asap7
export DESIGN_NAME = lae_top
export DESIGN_NICKNAME = lae_top

ROOT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../../..)

# SOURCES
# The head is a hardened partition and stays a black box. Its sources and the
# SRAMs' views are read all the same, because the front end resolves every
# module that it parses.
export VERILOG_FILES = $(sort $(wildcard $(ROOT_DIR)/rtl/*.sv))
export SDC_FILE = $(ROOT_DIR)/flow/constraints/lae_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = lae_head
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

# MAPPING
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# HIERARCHY
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
