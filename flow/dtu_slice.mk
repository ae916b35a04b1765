FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = dtu_slice
export PLATFORM = asap7

export VERILOG_FILES ?= $(shell python3 $(FLOW_DIR)/rtl_files.py dtu_slice)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dtu_slice.func.sdc

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_MEMORY_MAX_BITS = 65536

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
