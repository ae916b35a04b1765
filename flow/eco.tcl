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
# Endpoints under the hold margin at FF by extraction, each net's failing loads behind one delay cell of their own.
# The cell is the smallest HB*xp67 whose delay in place covers the net's worst miss and whose delay at SS the
# net's setup slack can carry. HB1xp67 gave 12.6 ps at FF in place in run F12, and one of them left
# u_miss.cmd_ready, at -8.8 ps, at -0.5 ps after the reroute; the larger cells are scaled from it by their Liberty
# delays. An endpoint within 36 ps of setup gets none, since a BUFx2 there took drop_page[7] to -8 ps of setup in
# run E7, and HB1xp67 is 5 ps slower at SS. The margin covers the worst loss that the full reroute below gave an
# unbuffered endpoint in run F9, 7.5 ps (see the plan, Hold repair), and a picosecond more.
set hold_margin 9
# cell, delay at FF in place and least setup slack, in ps
set delay_cells {HB1xp67 12 36 HB2xp67 18 57 HB3xp67 24 76 HB4xp67 31 97}
set hold_loads [dict create]
# Endpoint names are taken first, because a slack query frees the path ends that find_timing_paths returned.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 5000 \
    -endpoint_path_count 1] {
  lappend hold_pins [get_full_name [get_property $path endpoint]]
}
foreach name $hold_pins {
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < 36} {
    puts "no hold buffer on $name: setup slack [get_property $pin slack_max]"
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend hold_loads $net $name
}
set index 0
dict for {net pins} $hold_loads {
  set need [expr {$hold_margin - [tcl::mathfunc::min {*}[lmap name $pins {get_property [get_pins $name] slack_min}]]}]
  set setup [tcl::mathfunc::min {*}[lmap name $pins {get_property [get_pins $name] slack_max}]]
  set cell HB1xp67
  foreach {candidate delay least_setup} $delay_cells {
    if {$setup < $least_setup} {
      break
    }
    set cell $candidate
    if {$delay >= $need} {
      break
    }
  }
  puts [format "hold buffer %s on %s, %.1f ps short, setup slack %.1f ps: %s" $cell $net $need $setup $pins]
  insert_buffer -buffer_cell ${cell}_ASAP7_75t_R -load_pins [get_pins $pins] -buffer_name eco_hold_$index \
    -net_name eco_hold_net_$index
  incr index
}

# BUFFER TREES
# Masters before any resizing, so that every resized cell is legalized and routed again.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A gate on a near-critical path that hangs on the leaf net of a large buffer tree moves to the tree's first net,
# which the input buffer drives. The full reroute took the fill clock gate's enable, at the end of a 101-load leaf
# net of mem_rd_valid, from +5 to -7 ps, and a stronger gate there gained nothing. One gate moves to a net, whose
# driver then becomes a BUFx4f, because two more loads on the input buffer took the rest of that tree to -10 ps
# in run E7.
proc buffer_tree_root {net} {
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter direction==output]
    if {[llength $driver] != 1} {
      return $net
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return $net
    }
    set upper [get_nets -of_objects [get_pins -of_objects $cell -filter direction==input]]
    if {![llength [get_pins -quiet -of_objects $upper -filter direction==output]]} {
      return $net
    }
    set net $upper
  }
}
set moved [dict create]
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 30 -group_path_count 20 \
    -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter direction==input]] < 32} continue
    set root [get_full_name [buffer_tree_root $net]]
    if {$root eq [get_full_name $net]} continue
    if {[dict exists $moved $root]} continue
    dict set moved $root 1
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    $iterm disconnect
    $iterm connect [[ord::get_db_block] findNet $root]
    puts "moved [get_full_name $pin] from [get_full_name $net] to $root"
  }
}
foreach root [dict keys $moved] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $root] -filter direction==output]]
  set master [get_property $driver ref_name]
  if {[regsub {^BUFx[23]_} $master BUFx4f_ stronger] && [llength [get_lib_cells -quiet */$stronger]]} {
    puts "root resize [get_full_name $driver] $master to $stronger"
    replace_cell $driver $stronger
  }
}

# SETUP REPAIR
# Sizing only, after the moves, so that a buffer tree is not sized to hide a path that the reroute then takes back
# (in run F11 the mem_rd_valid tree went from BUFx5 and BUFx12f to BUFx16f and BUFx24, no gate moved, and the fill
# clock gate's enable went from +1.9 to -29.1 ps). Every net keeps its extracted parasitics. The margin covers the
# 8 ps that the full reroute took from an endpoint at +5 ps.
set setup_margin 15
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap" -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -max_passes 50

# Repair can leave a gate of drive 1 on a near-critical path, as it left the AO21x1 ahead of the fill clock gate's
# enable, which the full reroute then took from +5 to -6 ps. Each such gate within 30 ps gets the drive-2 cell of
# its family.
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 30 -group_path_count 20 \
    -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ICG)} $master]} continue
    if {[regsub {x1_(ASAP7_75t_[A-Z]+)$} $master {x2_\1} stronger] && [llength [get_lib_cells -quiet */$stronger]]} {
      puts "setup resize [get_full_name $cell] $master to $stronger"
      replace_cell $cell $stronger
    }
  }
}

# DESIGN RULES
# A slew that extraction takes over the limit is buffered here. In run F11, 11 loads of a 64-load net read 322 ps
# at FF after routing, where global routing had read them under the limit.
repair_design -slew_margin 5 -cap_margin 5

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
# Written before extraction, which drops the router's patches. The Vt swaps of eco_vt.tcl follow.
save_stage eco_route

# EXTRACTED TIMING AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_route.spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/eco_route.spef
}
report_to $reports/eco_route_summary.txt {
  report_checks -path_delay max -scenes SS -format end -group_path_count 5
  report_checks -path_delay min -scenes FF -format end -group_path_count 5
  report_slacks
  report_design_area
}
report_to $reports/eco_route_drv.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
