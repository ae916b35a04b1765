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
set resized {}
set index 0
dict for {net pins} $hold_loads {
  puts "hold buffer on $net: $pins"
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pins] -buffer_name eco_hold_$index \
    -net_name eco_hold_net_$index
  incr index
}

# SETUP REPAIR
# A setup miss at SS behind a BUFx3 gets a BUFx4f of the same Vt there.
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 10 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter direction==output] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regsub {^BUFx3_} $master BUFx4f_ stronger]} {
      puts "setup resize [get_full_name $cell] $master to $stronger"
      replace_cell $cell $stronger
      lappend resized [get_full_name $cell]
    }
  }
}

# New and resized cells, and the nets on their pins
set new_cells $resized
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
set touched {}
foreach name $new_cells {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]

# LEGALIZATION
# Only the new and resized cells move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new cell that abuts a fixed one can leave that cell's pin without an access point (DRT-1231), so new cells keep
# a site free on each side.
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

# INCREMENTAL ROUTE
# The router can stop on a pin without an access point (DRT-1231) on an untouched net next to a new cell, so the
# signal nets of every cell within 1.5 um of a new one are routed again as well.
set reach [expr {round(1.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach name $new_cells {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
    if {[$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "rerouted net $name"
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# A pin that the router finds without an access point (DRT-1231) has its net's wires removed, and the round
# starts again. The pin is read from this stage's log, since the error itself carries only its number.
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {$round > 3 || $message ne "DRT-1231"} {
    error $message
  }
  flush stdout
  set log [open $::env(ECO_LOG)]
  set text [read $log]
  close $log
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
  if {![llength $pins]} {
    error "DRT-1231 without a pin in $::env(ECO_LOG)"
  }
  global_route -start_incremental
  foreach pin $pins {
    set name $pin
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL"} {
      set name [string map {\\ {}} $pin]
      set iterm [[ord::get_db_block] findITerm $name]
    }
    if {$iterm eq "NULL"} {
      error "no pin $name"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "round $round: rerouted net [$net getName] of pin $name"
  }
  global_route -end_incremental
}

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
