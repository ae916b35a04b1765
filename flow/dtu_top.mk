FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = dtu_top
export PLATFORM = asap7

export VERILOG_FILES ?= $(shell python3 $(FLOW_DIR)/rtl_files.py dtu_top)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dtu_top.func.sdc

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# The top maps through ABC's area script. Without ABC it placed 850 more cells and 59 um2 more after the tree, and
# read 12 ps less setup slack there (runs A7 and A8).
export SYNTH_ARGS =
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_MEMORY_MAX_BITS = 65536

# The slice is hardened on its own and placed four times as a block.
export SYNTH_BLACKBOXES = dtu_slice

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
# The slice's RTL is read for its ports and names the tile-cache macro, so that Liberty view is read as well.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
