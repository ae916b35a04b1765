SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
JOBS ?= 4

export TMPDIR ?= /tmp

.PHONY: help ci lock lint fourstate power-on scan-shift cell-count model model-faults signoff signoff-slice handoff

help:
	@echo "make ci          the checks that CI runs on every landing"
	@echo "make lint        Verilator lint of both levels"
	@echo "make fourstate   four-state reset run in Icarus"
	@echo "make power-on    power-on runs from random start states with the RTL assertions on, both lane counts"
	@echo "make scan-shift  scan shift through every chain of the routed netlists"
	@echo "make cell-count  placed cells of both levels by kind, the flat total against the goals"
	@echo "make model       Murphi protocol and pipeline models (outside CI)"
	@echo "make place-slice, make place-top   flow through placement"
	@echo "make signoff     every level to GDS and the full sign-off (hours)"
	@echo "make handoff RUN_NAME=...   hand-off views of both levels from the signed-off build"

# CHECKS ON EVERY LANDING
ci:
	bash scripts/ci.sh

lock:
	$(SIGNOFF) lock

# LINT
RTL_COMMON := rtl/common/dtu_pkg.sv $(filter-out rtl/common/dtu_pkg.sv,$(wildcard rtl/common/*.sv))
RTL_SLICE := $(wildcard rtl/slice/*.sv)
RTL_TOP := $(wildcard rtl/top/*.sv)
SIM_MODELS := $(wildcard sim/models/*.v) $(wildcard sim/cells/*.v)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module dtu_slice $(RTL_COMMON) $(RTL_SLICE) $(SIM_MODELS)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module dtu_top $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) $(SIM_MODELS)

# OWN CHECKS
fourstate:
	bash scripts/fourstate.sh

power-on:
	bash scripts/power_on.sh

scan-shift:
	bash scripts/scan_shift.sh

# Placed cells of both levels' ECO databases (CELL_COUNT_SLICE, CELL_COUNT_TOP name others) by kind, into
# build/reports/cell_count.txt; fails when 4 slices and the top are over the placed_cells goals.
cell-count:
	openroad -no_splash -exit -threads 2 scripts/cell_count.tcl

model:
	$(MAKE) -C murphi model

model-faults:
	$(MAKE) -C murphi model-faults

# FULL SIGN-OFF
# Every level to GDS, then the sign-off command and the project's own checks. The slice's sign-off runs while the
# top is built, since it reads nothing of the top.
signoff:
	$(MAKE) final-slice eco-slice
	$(MAKE) -j 2 signoff-slice eco-top
	bash scripts/signoff.sh top

signoff-slice:
	bash scripts/signoff.sh slice

# HAND-OFF
# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, the pin order and flat timing, into build/handoff.
handoff:
	bash scripts/handoff.sh

include flow/flow.mk
