# Macros and blocks placed, fixed, inside the core, on the manufacturing grid, apart from each other and in an
# allowed orientation.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {[[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name stands at [$inst getOrient]"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "macros: [llength $boxes] placed legally"
}

# Every supply pin on a supply net that has a grid.
proc check_supply {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
      lappend faults "$name has no grid"
    }
  }
  if {[llength $faults]} {
    error "unconnected supply pins ([llength $faults]):\n[join [lrange $faults 0 19] \n]"
  }
  puts "supply: every pin connected"
}

# check_setup clean, but for scan outputs that only a block pin drives: the slices' chains are stitched later, and
# until then their scan outputs are tied inside the block and have no timing arc.
proc check_constraints {} {
  set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]
  set file [file join $::build unconstrained.txt]
  check_setup -verbose -unconstrained_endpoints > $file
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set open_ends {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    if {[regexp {^scan_out\[\d+\]$} $name] && [unstitched_scan_out $name]} {
      continue
    }
    lappend open_ends $name
  }
  if {!$clean || [llength $open_ends]} {
    error "check_setup found unconstrained or unclocked timing: [lrange $open_ends 0 19]"
  }
  puts "constraints: check_setup clean"
}

# Driven by a block pin, directly or through buffers.
proc unstitched_scan_out {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[[$driver getMaster] isBlock]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
