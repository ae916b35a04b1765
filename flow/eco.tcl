source flow/load.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_stage final

set signal_layers $::env(SIGNAL_LAYERS)
set_routing_layers -signal $signal_layers -clock [regsub {^M\d} $signal_layers M4]
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set reports $::build/reports

# EXTRACTED TIMING BEFORE
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/final.spef
}
report_to $reports/eco_before.txt {
  report_slacks
}

# HOLD REPAIR
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
# Endpoints under the hold margin at FF by extraction, each net's failing loads behind one buffer of their own.
# Hold inside a block reads 4 to 6 ps worse in flat timing than in the block alone, so the margin is 6 ps.
set hold_margin 6
set hold_loads [dict create]
foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 400 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend hold_loads $net [get_full_name $pin]
}
set index 0
dict for {net pins} $hold_loads {
  puts "hold buffer on $net: $pins"
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pins] -buffer_name eco_hold_$index \
    -net_name eco_hold_net_$index
  incr index
}

# SETUP REPAIR
# Sizing only, so every net keeps its extracted parasitics.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 8 -sequence "sizeup,vt_swap" -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -max_passes 50

# New and resized cells, and the nets on their pins
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_cells $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts "resized $name [dict get $masters $name] to [[$inst getMaster] getName]"
    lappend new_cells $name
  }
}

# LEGALIZATION
# Only the new and resized cells move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $new_cells {
  set inst [[ord::get_db_block] findInst $name]
  puts "placed $name [[$inst getMaster] getName] at [$inst getLocation]"
}
check_placement -verbose

# ROUTE
# Routing only the touched nets left the router on a pin without an access point (DRT-1231) next to new cells, and
# a second round in the same session kept 1,950 shorts. Every signal wire is therefore removed and the whole block
# is routed again on the updated guides.
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "wires removed from $removed nets"
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply

# DATABASE
# Written before extraction, which drops the router's patches.
save_stage eco
write_def $build/eco.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/eco.v

# EXTRACTED TIMING AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/eco.spef
}
report_to $reports/eco_summary.txt {
  report_checks -path_delay max -scenes SS -format end -group_path_count 5
  report_checks -path_delay min -scenes FF -format end -group_path_count 5
  report_slacks
  report_design_area
}
report_to $reports/eco_drv.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
