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
