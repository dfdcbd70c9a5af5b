# Synthesis settings

# Design
export DESIGN_NAME         = $(LEVEL)
export DESIGN_NICKNAME     = $(LEVEL)
export PLATFORM            = asap7
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/tr_*.sv)) $(PROJECT_ROOT)/rtl/$(LEVEL).sv
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE            = $(PROJECT_ROOT)/constraints/leeboard_tr_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# Frontend
export SYNTH_HDL_FRONTEND  = slang

# Corner and libraries
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/$(MACRO).lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/$(MACRO).lib

# Hierarchy
# Keep every module so that the floorplan finds lanes and filters by instance name.
export SYNTH_HIERARCHICAL  = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Mapping
# The stock full-adder cells are slow at SS, so ABC maps the adders instead.
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
