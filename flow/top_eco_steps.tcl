# The pins of every signal and clock net, with the master, place and orientation of each pin's instance.
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Nets that are new or whose pins changed or moved since the state was taken.
proc changed_nets {before} {
  set names {}
  dict for {name pins} [net_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Only the wires of changed nets are removed, so that the reroute keeps the clock tree and every other route as
# the flow left them. A full reroute in run T14 took the clock branch to u_slice3 from 19.5 to 41.2 fF, and hold at
# the L2 write registers fell to -70.9 ps.
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The named nets get placement estimates, every other net its extracted parasitics from the routed layout.
proc mixed_parasitics {spef names} {
  set list $::build/eco_estimated_nets.txt
  set stream [open $list w]
  puts $stream [join $names \n]
  close $stream
  # The estimate is written as one file a corner, NAME_CORNER.spef.
  estimate_parasitics -placement -spef_file $::build/eco_estimate.spef
  foreach corner $::env(FLOW_CORNERS) {
    set mixed $::build/eco_mixed_$corner.spef
    puts [exec python3 flow/spef_merge.py $spef $::build/eco_estimate_$corner.spef $list $mixed]
    read_spef -corner $corner $mixed
  }
}

# Runs a script with the signal wires that design-rule repair should assume. Placement estimates of the top's long
# nets read 0.75 of their extracted slew on the ECO database of run T16, and at a 20% margin none of its 33 slew misses
# showed. With twice the wire resistance and 0.22 fF/um they read 1.08 of it, and 28 of the 33 show. Timing repair
# keeps the kit's values.
proc with_long_wire_rc {script} {
  set_wire_rc -signal -resistance 0.0646 -capacitance 0.22
  uplevel 1 $script
  source $::platform/setRC.tcl
}

# Only the nets that changed since the state was taken lose their wires. Global routing gives every net new guides,
# and the detailed router keeps the wires that it finds and routes the rest. Incremental global routing of the
# changed nets alone took over 25 minutes of maze routing without an end (run T15).
# A pin of a net that kept its wire can be left without an access point next to a new cell, and the router then
# stops (DRT-1231, u_xlat.op_mask[2] SE in run T16). A second detailed_route in the same session then left 3,657
# violations that no iteration cleared, so the pin's net is listed, and flow/top_eco_route.sh runs the session
# again with that net's wire removed too. The handled stop is logged as a reroute line, not as an error.
proc route_changed_nets {nets_before label} {
  set block [ord::get_db_block]
  set reports $::build/reports
  set changed [changed_nets $nets_before]
  puts "$label: [llength $changed] changed nets, [destroy_wires $changed] wires removed"
  puts "reroute: [llength [unrouted_nets]] nets without wires"
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
  global_route -congestion_iterations 30 -congestion_report_file $reports/eco_congestion.rpt

  set retry_list $::build/eco_route_nets.txt
  if {[file exists $retry_list]} {
    set stream [open $retry_list]
    set listed [split [string trim [read $stream]] \n]
    close $stream
    puts "reroute: [destroy_wires $listed] more wires removed for pins without access"
  }
  set failed [catch {tee -variable output -quiet \
    [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]} message]
  set found [regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output -> pin]
  if {$failed && $found} {
    regsub -all {\[ERROR DRT-1231\]} $output {reroute: stopped with DRT-1231:} output
  }
  puts -nonewline $output
  if {$failed && $found} {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "reroute: no pin $pin in the database"
    }
    set stream [open $retry_list a]
    puts $stream [[$iterm getNet] getName]
    close $stream
    puts "reroute: [[$iterm getNet] getName] is listed for the next session"
    exit 3
  } elseif {$failed} {
    error $message
  }
}

# The router reads the slice without its M6 obstruction (see load.tcl). After routing, the master gets it back from
# the slice's LEF, so that the database's slice is the slice's LEF; a later reroute takes it off again.
proc slice_m6_rects {} {
  set stream [open $::env(SLICE_DIR)/dtu_slice.lef]
  set text [read $stream]
  close $stream
  if {![regexp {\n  OBS\n(?:.*\n)*?    LAYER M6 ;\n((?:     RECT [^\n]*\n)+)} $text -> rects]} {
    error "no M6 obstruction in $::env(SLICE_DIR)/dtu_slice.lef"
  }
  return [string map {; ""} $rects]
}

proc restore_slice_m6 {} {
  set master [[ord::get_db] findMaster dtu_slice]
  set m6 [[ord::get_db_tech] findLayer M6]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {- x1 y1 x2 y2} [slice_m6_rects] {
    odb::dbBox_create $master $m6 {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
}

proc drop_slice_m6 {} {
  set master [[ord::get_db] findMaster dtu_slice]
  set dropped 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      odb::dbBox_destroy $box
      incr dropped
    }
  }
  if {$dropped != [llength [slice_m6_rects]] / 5} {
    error "slice master: $dropped M6 obstructions taken off, not [expr {[llength [slice_m6_rects]] / 5}]"
  }
}
