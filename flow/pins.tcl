# Bits of one port, least significant first.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports_in_order {names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[port_bits $name]
  }
  return $bits
}

# Spreads pins evenly from left to right on one edge, on the tracks of the given layers in turn.
proc place_pin_row {names layers left right y} {
  set tracks {M5 {0.012 0.048 0.024} M7 {0.016 0.064 0.032}}
  set step [expr {($right - $left) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch width
    set x [expr {$left + ($index + 0.5) * $step}]
    set track [expr {round(($x - $offset) / $pitch)}]
    if {[info exists last($layer)] && $track <= $last($layer)} {
      set track [expr {$last($layer) + 1}]
    }
    set last($layer) $track
    set x [expr {$offset + $track * $pitch}]
    if {$x > $right} {
      error "pin row $left..$right um too short for [llength $names] pins"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.192] -force_to_die_boundary
    incr index
  }
}
