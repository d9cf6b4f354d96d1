export PLATFORM = asap7
export DESIGN_NAME = lae_head
export DESIGN_NICKNAME = lae_head

ROOT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../../..)

# SOURCES
export VERILOG_FILES = $(filter-out %/lae_top.sv %/top_%.sv,$(sort $(wildcard $(ROOT_DIR)/rtl/*.sv)))
export SDC_FILE = $(ROOT_DIR)/flow/constraints/lae_head.func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

# MAPPING
# The lanes' multipliers set the clock. ABC maps their adders for delay in
# place of the stock full-adder cells, and LVT comes first so that it gives
# the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# HIERARCHY
# Every module keeps its name, so the floorplan finds the SRAM wrappers and
# lanes by instance path.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
