# OpenROAD-flow-scripts design configuration of pab, used for synthesis only

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = pab
export PLATFORM = asap7

# Sources
# Paths in rtl/files.f may be given from the project root or from rtl/, and the macro and cell models under sim/ are
# left out because synthesis takes the kit's Liberty views of those.
RTL_LIST := $(if $(wildcard $(PROJECT_ROOT)/rtl/files.f),$(filter-out -% +%,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(PROJECT_ROOT)/rtl/files.f)))
export VERILOG_FILES = $(filter-out %/sim/%,$(foreach file,$(RTL_LIST),$(firstword $(wildcard $(PROJECT_ROOT)/$(file) $(PROJECT_ROOT)/rtl/$(file)) $(file))))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/pab_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Libraries
# The flow's default corner is the fast one.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Synthesis
# The stock full and half adder cells map ripple adders that miss 888.8 ps, so adders go through ABC's speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# Every module keeps its name, so the cell count is read by unit and the synchronizers are found by module.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
