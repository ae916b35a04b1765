# PHYSICAL FLOW
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
SLICE_BUILD := $(BUILD)/dtu_slice
TOP_BUILD := $(BUILD)/dtu_top
STAGE := flow/stage.sh

export PLATFORM_DIR
export FLOW_THREADS := 8
export FLOW_CORNERS := SS
export STAGE_TIMEOUT ?= 7200

# Cells barred from synthesis and repair:
# - *x1p* and *xp*, the fractional drives, as in the platform. Their weak outputs are slow at SS on this floorplan's
#   wires: an HB4xp67 on frag_valid took 144 ps there. Hold repair frees the HB*xp67 delay cells alone
#   (repair_hold in flow/load.tcl).
# - SDF*, because Yosys must map flops to DFFHQNx*, which the scan stage swaps for the SDFH of the same drive and Vt.
# - ICG*, because the RTL instances its own clock gates, which repair must not swap or add.
# - DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export DONT_USE

# FLOORPLAN SETTINGS
export SLICE_UTILIZATION := 0.54
export SLICE_ASPECT := 1.42
export TOP_MARGIN := 2.0
# A little under the 12 um limit, because a mirrored slice moves by half an M5 pitch onto the top's tracks.
export TOP_CHANNEL := 11.8
export TOP_TRACK_USE := 0.6
export TOP_KEEPOUT := 1.0
export TOP_MACRO_CHANNEL := 11.0
# Rows under the slices for the 606 fragment and pass port buffers of each slice column. The top's floorplan stage
# alone reads it, from its command line.
TOP_PORT_ROWS := 5

# PLACEMENT SETTINGS
export PLACE_DENSITY := 0.65

# Settings that a stage's stamp covers besides its input files.
export STAGE_VARIABLES := FLOW_THREADS FLOW_CORNERS DONT_USE SLICE_UTILIZATION SLICE_ASPECT TOP_MARGIN TOP_CHANNEL \
  TOP_TRACK_USE TOP_KEEPOUT TOP_MACRO_CHANNEL PLACE_DENSITY

.PHONY: synth-slice place-slice abstract-slice cts-slice final-slice cts-top synth-top place-top final-top global-route-top \
  check-floorplan check-floorplan-level ci-flow FORCE
FORCE:

# SYNTHESIS
# ORFS runs with its own date stamps, so the stage stamp starts it afresh when an input changed. Yosys writes the
# default parameters of the blackboxed slice onto its instances, which no Verilog reader of a cell accepts, so they
# are dropped from the netlist.
define synthesis
$(BUILD)/$(1)/synth.v: FORCE
	@mkdir -p $(BUILD)/$(1)
	@STAGE_VARIABLES=DONT_USE $(STAGE) $$@ $(BUILD)/$(1)/logs/synth.log flow/$(1).mk $$(SDC_$(1)) $$(shell python3 flow/rtl_files.py $(1)) -- \
	  bash -c 'rm -rf $(BUILD)/$(1)/orfs && $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs CORNER=WC \
	    DONT_USE_CELLS="$(DONT_USE)" $(CURDIR)/$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v && \
	    perl -0pe "s/dtu_slice #\\(.*?\\) (u_slice\\d)/dtu_slice \\1/gs" \
	      $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $$@ && \
	    cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt'
endef
SDC_dtu_slice := constraints/dtu_slice.func.sdc constraints/dtu_slice.common.sdc
SDC_dtu_top := constraints/dtu_top.func.sdc constraints/dtu_top.common.sdc
$(eval $(call synthesis,dtu_slice))
$(eval $(call synthesis,dtu_top))

synth-slice: $(SLICE_BUILD)/synth.v
synth-top: $(TOP_BUILD)/synth.v

# OPENROAD STAGES
# Each stage reads the database of the one before and saves its own, so a run restarts from the stage that changed.
OPENROAD := openroad -no_splash -exit -threads $(FLOW_THREADS)
FLOW_TCL := flow/load.tcl flow/checks.tcl flow/pins.tcl
ENV_dtu_slice := LEVEL=dtu_slice BUILD_DIR=$(SLICE_BUILD) SDC_FILE=constraints/dtu_slice.func.sdc \
  NETLIST=$(SLICE_BUILD)/synth.v SIGNAL_LAYERS=M2-M6
ENV_dtu_top = LEVEL=dtu_top BUILD_DIR=$(TOP_BUILD) SDC_FILE=constraints/dtu_top.func.sdc \
  NETLIST=$(TOP_BUILD)/synth.v SIGNAL_LAYERS=M2-M7 SLICE_DIR=$(TOP_SLICE_DIR)

# The top reads the slice's views in every stage: those of the routed slice after its ECO, or with TOP_SLICE=placed
# those of the placed slice, so that CI can place the top without routing the slice.
VIEW_CORNERS := SS TT FF
SLICE_VIEWS := $(SLICE_BUILD)/dtu_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_BUILD)/dtu_slice_$(corner).lib)
ROUTED_VIEWS := $(SLICE_BUILD)/routed/dtu_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_BUILD)/routed/dtu_slice_$(corner).lib)
SLICE_LATENCY := $(foreach corner,SS FF,$(SLICE_BUILD)/routed/dtu_slice_$(corner).latency)
TOP_SLICE ?= routed
ifeq ($(TOP_SLICE),placed)
VIEWS_dtu_top := $(SLICE_VIEWS)
TOP_SLICE_DIR := $(SLICE_BUILD)
else
VIEWS_dtu_top := $(ROUTED_VIEWS)
TOP_SLICE_DIR := $(SLICE_BUILD)/routed
endif

define stage
$(BUILD)/$(1)/$(2).odb: $(3) $$(VIEWS_$(1)) $(6) FORCE
	@$(STAGE) $$@ $(BUILD)/$(1)/logs/$(2).log flow/$(4) $(3) $$(VIEWS_$(1)) $(6) $(FLOW_TCL) $$(SDC_$(1)) -- \
	  env $$(ENV_$(1)) $(5) $(OPENROAD) flow/$(4)
endef

# From the clock tree on, setup and hold are repaired at the slow and the fast corner together.
BOTH_CORNERS := FLOW_CORNERS="SS FF"

$(eval $(call stage,dtu_slice,floorplan,$(SLICE_BUILD)/synth.v,slice_floorplan.tcl))
$(eval $(call stage,dtu_slice,macros,$(SLICE_BUILD)/floorplan.odb,slice_macros.tcl))
$(eval $(call stage,dtu_slice,pins,$(SLICE_BUILD)/macros.odb,slice_pins.tcl))
$(eval $(call stage,dtu_slice,taps,$(SLICE_BUILD)/pins.odb,taps.tcl))
$(eval $(call stage,dtu_slice,scan,$(SLICE_BUILD)/taps.odb,scan.tcl))
$(eval $(call stage,dtu_slice,pdn,$(SLICE_BUILD)/scan.odb,slice_pdn.tcl))
$(eval $(call stage,dtu_slice,global_place,$(SLICE_BUILD)/pdn.odb,global_place.tcl))
$(eval $(call stage,dtu_slice,stitch,$(SLICE_BUILD)/global_place.odb,stitch.tcl))
$(eval $(call stage,dtu_slice,repair,$(SLICE_BUILD)/stitch.odb,repair.tcl))
$(eval $(call stage,dtu_slice,placed,$(SLICE_BUILD)/repair.odb,detail_place.tcl))

$(eval $(call stage,dtu_top,floorplan,$(TOP_BUILD)/synth.v,top_floorplan.tcl,TOP_PORT_ROWS=$(TOP_PORT_ROWS)))
$(eval $(call stage,dtu_top,macros,$(TOP_BUILD)/floorplan.odb,top_macros.tcl))
$(eval $(call stage,dtu_top,pins,$(TOP_BUILD)/macros.odb,top_pins.tcl))
$(eval $(call stage,dtu_top,taps,$(TOP_BUILD)/pins.odb,taps.tcl))
$(eval $(call stage,dtu_top,scan,$(TOP_BUILD)/taps.odb,scan.tcl))
$(eval $(call stage,dtu_top,pdn,$(TOP_BUILD)/scan.odb,top_pdn.tcl))
$(eval $(call stage,dtu_top,global_place,$(TOP_BUILD)/pdn.odb,global_place.tcl))
$(eval $(call stage,dtu_top,stitch,$(TOP_BUILD)/global_place.odb,stitch.tcl))
$(eval $(call stage,dtu_top,repair,$(TOP_BUILD)/stitch.odb,repair.tcl))
$(eval $(call stage,dtu_top,placed,$(TOP_BUILD)/repair.odb,detail_place.tcl))

$(eval $(call stage,dtu_slice,cts,$(SLICE_BUILD)/placed.odb,cts.tcl,$(BOTH_CORNERS)))
$(eval $(call stage,dtu_slice,chains,$(SLICE_BUILD)/cts.odb,chains.tcl,$(BOTH_CORNERS)))
$(eval $(call stage,dtu_slice,cts_repair,$(SLICE_BUILD)/chains.odb,cts_repair.tcl,$(BOTH_CORNERS)))
$(eval $(call stage,dtu_slice,global_route,$(SLICE_BUILD)/cts_repair.odb,global_route.tcl,$(BOTH_CORNERS)))
$(eval $(call stage,dtu_slice,route,$(SLICE_BUILD)/global_route.odb,route.tcl,$(BOTH_CORNERS)))
$(eval $(call stage,dtu_slice,fill,$(SLICE_BUILD)/route.odb,fill.tcl,$(BOTH_CORNERS)))
$(eval $(call stage,dtu_slice,final,$(SLICE_BUILD)/fill.odb,final.tcl,$(BOTH_CORNERS)))

# The top's tree is balanced to the insertion delay in the routed slice's views, which it reads from here on.
TOP_CLOCKED := $(BOTH_CORNERS) SLICE_DIR=$(SLICE_BUILD)/routed
$(eval $(call stage,dtu_top,cts,$(TOP_BUILD)/placed.odb,top_cts.tcl,$(TOP_CLOCKED),$(ROUTED_VIEWS) $(SLICE_LATENCY) flow/cts.tcl flow/top_clock.tcl))
$(eval $(call stage,dtu_top,chains,$(TOP_BUILD)/cts.odb,chains.tcl,$(TOP_CLOCKED),$(ROUTED_VIEWS)))
$(eval $(call stage,dtu_top,cts_repair,$(TOP_BUILD)/chains.odb,cts_repair.tcl,$(TOP_CLOCKED),$(ROUTED_VIEWS)))
$(eval $(call stage,dtu_top,global_route,$(TOP_BUILD)/cts_repair.odb,global_route.tcl,$(TOP_CLOCKED),$(ROUTED_VIEWS)))
$(eval $(call stage,dtu_top,route,$(TOP_BUILD)/global_route.odb,top_route.tcl,$(TOP_CLOCKED),$(ROUTED_VIEWS) flow/route.tcl))
$(eval $(call stage,dtu_top,fill,$(TOP_BUILD)/route.odb,fill.tcl,$(TOP_CLOCKED),$(ROUTED_VIEWS)))
$(eval $(call stage,dtu_top,final,$(TOP_BUILD)/fill.odb,final.tcl,$(TOP_CLOCKED),$(ROUTED_VIEWS)))

place-slice: $(SLICE_BUILD)/placed.odb
place-top: $(TOP_BUILD)/placed.odb
cts-slice: $(SLICE_BUILD)/cts_repair.odb
cts-top: $(TOP_BUILD)/cts_repair.odb

# SLICE VIEWS
# One session a corner: with several corners loaded, every view would get the slow clock-to-output. The views of the
# placed slice let the top start early; those of the routed slice, after its ECO, are in routed/.
$(SLICE_BUILD)/dtu_slice.lef: $(SLICE_BUILD)/placed.odb FORCE
	@$(STAGE) $@ $(SLICE_BUILD)/logs/abstract_lef.log flow/abstract.tcl $< $(FLOW_TCL) $(SDC_dtu_slice) -- \
	  env $(ENV_dtu_slice) FLOW_CORNERS=SS VIEW=lef VIEW_STAGE=placed $(OPENROAD) flow/abstract.tcl
$(SLICE_BUILD)/dtu_slice_%.lib: $(SLICE_BUILD)/placed.odb FORCE
	@$(STAGE) $@ $(SLICE_BUILD)/logs/abstract_$*.log flow/abstract.tcl $< $(FLOW_TCL) $(SDC_dtu_slice) -- \
	  env $(ENV_dtu_slice) FLOW_CORNERS=$* VIEW=lib VIEW_STAGE=placed $(OPENROAD) flow/abstract.tcl

$(SLICE_BUILD)/routed/dtu_slice.lef: $(SLICE_BUILD)/eco.odb FORCE
	@$(STAGE) $@ $(SLICE_BUILD)/logs/routed_lef.log flow/abstract.tcl $< $(FLOW_TCL) $(SDC_dtu_slice) -- \
	  env $(ENV_dtu_slice) FLOW_CORNERS=SS VIEW=lef VIEW_STAGE=eco $(OPENROAD) flow/abstract.tcl
$(SLICE_BUILD)/routed/dtu_slice_%.lib: $(SLICE_BUILD)/eco.odb FORCE
	@$(STAGE) $@ $(SLICE_BUILD)/logs/routed_$*.log flow/abstract.tcl $< $(FLOW_TCL) $(SDC_dtu_slice) -- \
	  env $(ENV_dtu_slice) FLOW_CORNERS=$* VIEW=lib VIEW_STAGE=eco $(OPENROAD) flow/abstract.tcl

# Mean clock arrival at the slice's registers from its clock pin, which the top's tree is balanced against. It reads
# the parasitics that the view's session extracted.
$(SLICE_BUILD)/routed/dtu_slice_%.latency: $(SLICE_BUILD)/routed/dtu_slice_%.lib FORCE
	@$(STAGE) $@ $(SLICE_BUILD)/logs/latency_$*.log flow/slice_latency.tcl $(SLICE_BUILD)/eco.odb $< $(FLOW_TCL) \
	  $(SDC_dtu_slice) -- env $(ENV_dtu_slice) FLOW_CORNERS=$* $(OPENROAD) flow/slice_latency.tcl

abstract-slice: $(SLICE_VIEWS)

# GDS
# Cells come from the kit's GDS. The fake macros have no layout and stay empty cells, which GDS_ALLOW_EMPTY admits.
# The technology file is written next to the DEF, because KLayout finds its LEFs from the DEF's folder.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEFS_dtu_slice := $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_dtu_slice := $(KIT_GDS)
# The top's GDS takes each slice from the slice's GDS after its ECO.
LEFS_dtu_top := $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(SLICE_BUILD)/routed/dtu_slice.lef
GDS_dtu_top := $(KIT_GDS) $(SLICE_BUILD)/eco.gds

# KLayout also reads every LEF in the DEF's folder, where the top keeps its edited slice LEF, so the DEF is streamed
# from a folder of its own.
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb FORCE
	@$(STAGE) $@ $(BUILD)/$*/logs/gds.log $< $(LEFS_$*) $(GDS_$*) -- bash -c '\
	  mkdir -p $(BUILD)/$*/stream && cp $(BUILD)/$*/final.def $(BUILD)/$*/stream/final.def && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/$*/stream/klayout.lyt --lef-files $(LEFS_$*) --reference-dir $(BUILD)/$*/stream && \
	  GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/stream/final.def \
	    -rd in_files="$(GDS_$*)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(BUILD)/$*/stream/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py'

$(TOP_BUILD)/eco.gds: $(TOP_BUILD)/eco.odb FORCE
	@$(STAGE) $@ $(TOP_BUILD)/logs/eco_gds.log $< $(LEFS_dtu_top) $(GDS_dtu_top) -- bash -c '\
	  mkdir -p $(TOP_BUILD)/stream && cp $(TOP_BUILD)/eco.def $(TOP_BUILD)/stream/eco.def && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(TOP_BUILD)/stream/klayout.lyt --lef-files $(LEFS_dtu_top) --reference-dir $(TOP_BUILD)/stream && \
	  GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=dtu_top -rd in_def=$(TOP_BUILD)/stream/eco.def \
	    -rd in_files="$(GDS_dtu_top)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(TOP_BUILD)/stream/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py'

final-slice: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.png $(ROUTED_VIEWS)
final-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png
global-route-top: $(TOP_BUILD)/global_route.odb

# ECO
# Hold and setup repair on the extracted final database. Only the new and resized cells move, and the whole block
# is then routed again in detail. Signal nets that the router's check finds against a supply shape are routed again,
# and Vt swaps on the routed slice then take the last setup misses, with no new routing.
# Four threads, whatever FLOW_THREADS says.
ECO_THREADS := 4
$(SLICE_BUILD)/eco_route.odb: $(SLICE_BUILD)/final.odb FORCE
	@$(STAGE) $@ $(SLICE_BUILD)/logs/eco.log flow/eco.tcl $< $(SLICE_BUILD)/final.spef $(FLOW_TCL) $(SDC_dtu_slice) -- \
	  env $(ENV_dtu_slice) $(BOTH_CORNERS) FLOW_THREADS=$(ECO_THREADS) \
	    openroad -no_splash -exit -threads $(ECO_THREADS) flow/eco.tcl
$(SLICE_BUILD)/eco_drc.odb: $(SLICE_BUILD)/eco_route.odb FORCE
	@$(STAGE) $@ $(SLICE_BUILD)/logs/eco_drc.log flow/eco_drc.tcl flow/eco_steps.tcl $< $(FLOW_TCL) $(SDC_dtu_slice) -- \
	  env $(ENV_dtu_slice) $(BOTH_CORNERS) FLOW_THREADS=$(ECO_THREADS) \
	    openroad -no_splash -exit -threads $(ECO_THREADS) flow/eco_drc.tcl
$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco_drc.odb FORCE
	@$(STAGE) $@ $(SLICE_BUILD)/logs/eco_vt.log flow/eco_vt.tcl flow/eco_steps.tcl $< $(FLOW_TCL) $(SDC_dtu_slice) -- \
	  env $(ENV_dtu_slice) $(BOTH_CORNERS) FLOW_THREADS=$(ECO_THREADS) ECO_INPUT=eco_drc \
	    openroad -no_splash -exit -threads $(ECO_THREADS) flow/eco_vt.tcl

$(SLICE_BUILD)/eco.gds: $(SLICE_BUILD)/eco.odb FORCE
	@$(STAGE) $@ $(SLICE_BUILD)/logs/eco_gds.log $< $(LEFS_dtu_slice) $(GDS_dtu_slice) -- bash -c '\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(SLICE_BUILD)/klayout.lyt --lef-files $(LEFS_dtu_slice) --reference-dir $(SLICE_BUILD) && \
	  GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=dtu_slice -rd in_def=$(SLICE_BUILD)/eco.def \
	    -rd in_files="$(GDS_dtu_slice)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(SLICE_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py'

# The sign-off configuration's feed points of the top's supply, under the bumps, from the top's grid.
.PHONY: bump-sources
bump-sources: $(TOP_BUILD)/pdn.odb
	env BUILD_DIR=$(TOP_BUILD) openroad -no_splash -exit flow/bump_sources.tcl

.PHONY: eco-slice eco-top
eco-slice: $(SLICE_BUILD)/eco.gds

# The top's ECO has five sessions: the func constraints for the clock delays, hold, setup and design rules, then the
# shift constraints for the hold paths between the two clock trees and the reroute of the changed nets, then hold and
# slew again on the rerouted layout in each mode, then the slice's Vt swaps with the func constraints.
TOP_ECO_TCL := flow/eco_steps.tcl flow/top_eco_steps.tcl flow/spef_merge.py
$(TOP_BUILD)/eco_func.odb: $(TOP_BUILD)/final.odb FORCE
	@$(STAGE) $@ $(TOP_BUILD)/logs/eco_func.log flow/top_eco.tcl $(TOP_ECO_TCL) flow/top_clock.tcl $< \
	  $(TOP_BUILD)/final.spef $(ROUTED_VIEWS) $(SLICE_LATENCY) $(FLOW_TCL) $(SDC_dtu_top) -- \
	  env $(ENV_dtu_top) $(TOP_CLOCKED) $(OPENROAD) flow/top_eco.tcl
$(TOP_BUILD)/eco_route.odb: $(TOP_BUILD)/eco_func.odb FORCE
	@$(STAGE) $@ $(TOP_BUILD)/logs/eco_route.log flow/top_eco_route.tcl flow/top_eco_route.sh $(TOP_ECO_TCL) $< \
	  $(TOP_BUILD)/final.spef $(TOP_BUILD)/reports/route_drc.rpt $(ROUTED_VIEWS) $(FLOW_TCL) constraints/dtu_top.shift.sdc constraints/dtu_top.common.sdc -- \
	  env $(ENV_dtu_top) $(TOP_CLOCKED) SDC_FILE=constraints/dtu_top.shift.sdc \
	  bash flow/top_eco_route.sh $(OPENROAD) flow/top_eco_route.tcl
$(TOP_BUILD)/eco_hold_func.odb: $(TOP_BUILD)/eco_route.odb FORCE
	@$(STAGE) $@ $(TOP_BUILD)/logs/eco_hold_func.log flow/top_eco_hold.tcl flow/top_eco_route.sh $(TOP_ECO_TCL) \
	  flow/top_clock.tcl $< $(TOP_BUILD)/eco_route.spef $(ROUTED_VIEWS) $(SLICE_LATENCY) $(FLOW_TCL) $(SDC_dtu_top) -- \
	  env $(ENV_dtu_top) $(TOP_CLOCKED) HOLD_MODE=func \
	  bash flow/top_eco_route.sh $(OPENROAD) flow/top_eco_hold.tcl
$(TOP_BUILD)/eco_hold.odb: $(TOP_BUILD)/eco_hold_func.odb FORCE
	@$(STAGE) $@ $(TOP_BUILD)/logs/eco_hold.log flow/top_eco_hold.tcl flow/top_eco_route.sh $(TOP_ECO_TCL) \
	  flow/top_clock.tcl $< $(TOP_BUILD)/eco_hold_func.spef $(ROUTED_VIEWS) $(SLICE_LATENCY) $(FLOW_TCL) \
	  constraints/dtu_top.shift.sdc constraints/dtu_top.common.sdc -- \
	  env $(ENV_dtu_top) $(TOP_CLOCKED) SDC_FILE=constraints/dtu_top.shift.sdc HOLD_MODE=shift \
	  bash flow/top_eco_route.sh $(OPENROAD) flow/top_eco_hold.tcl
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco_hold.odb FORCE
	@$(STAGE) $@ $(TOP_BUILD)/logs/eco_vt.log flow/eco_vt.tcl flow/eco_steps.tcl flow/top_eco_steps.tcl $< $(ROUTED_VIEWS) $(FLOW_TCL) \
	  $(SDC_dtu_top) -- env $(ENV_dtu_top) $(TOP_CLOCKED) ECO_INPUT=eco_hold $(OPENROAD) flow/eco_vt.tcl
$(TOP_BUILD)/eco.png: $(TOP_BUILD)/eco.odb FORCE
	@$(STAGE) $@ $(TOP_BUILD)/logs/eco_image.log flow/image.py $< -- \
	  klayout -zz -r flow/image.py -rd build=$(TOP_BUILD) -rd layout=eco -rd picture=$@
eco-top: $(TOP_BUILD)/eco.gds $(TOP_BUILD)/eco.png

# CHECKS
# It reads the saved databases as they stand and runs no stage.
check-floorplan:
	env $(ENV_dtu_slice) $(OPENROAD) scripts/check_floorplan.tcl
	env $(ENV_dtu_top) $(OPENROAD) scripts/check_floorplan.tcl

# One level and stage, as LEVEL, BUILD_DIR, SIGNAL_LAYERS and CHECK_STAGE in the environment say.
check-floorplan-level:
	$(OPENROAD) scripts/check_floorplan.tcl

# The slice through global placement, which stops on check_setup, a constraint that matches nothing, an illegal
# macro placement or an unconnected supply pin.
ci-flow:
	timeout 2400 $(MAKE) --no-print-directory $(SLICE_BUILD)/global_place.odb

# LAYOUT PICTURES
$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb FORCE
	@$(STAGE) $@ $(BUILD)/$*/logs/image.log flow/image.py flow/write_def.tcl $< -- bash -c \
	  'env BUILD_DIR=$(BUILD)/$* $(OPENROAD) flow/write_def.tcl && \
	  klayout -zz -r flow/image.py -rd build=$(BUILD)/$* -rd layout=placed -rd picture=$@'
$(BUILD)/%/final.png: $(BUILD)/%/final.odb FORCE
	@$(STAGE) $@ $(BUILD)/$*/logs/final_image.log flow/image.py $< -- \
	  klayout -zz -r flow/image.py -rd build=$(BUILD)/$* -rd layout=final -rd picture=$@
place-slice: $(SLICE_BUILD)/placed.png
place-top: $(TOP_BUILD)/placed.png
