export DESIGN_NAME = adrift_ce
export DESIGN_NICKNAME = adrift_ce
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

# sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/adrift_ce.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The platform overwrites DONT_USE_CELLS, so the project Makefile passes its own list on the command line.
