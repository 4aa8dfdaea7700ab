# ORFS synthesis of edenton_trg on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = edenton_trg
export DESIGN_NICKNAME = edenton_trg

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Macros
MACRO_NAMES = fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Corner and thresholds
# LVT comes first, so flops and clock buffers are LVT. RVT is loaded only
# for the port driver model and is barred from mapping by DONT_USE_CELLS.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT

# Synthesis
# The stock adder map and the early ABC pass gave slow arithmetic on this
# kit, so both are off and the ABC pass after flop mapping does the work.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl
