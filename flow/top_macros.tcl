source flow/load.tcl
source flow/checks.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [[odb::dbDoubleProperty_find $block band_height] getValue]
set play [[odb::dbDoubleProperty_find $block play] getValue]
set core_left [expr {[microns [$core xMin]] + $play}]
set port_strip [[odb::dbDoubleProperty_find $block port_strip] getValue]
set core_bottom [expr {[microns [$core yMin]] + $play}]
set core_top [expr {[microns [$core yMax]] - $play}]
set keepout $::env(TOP_KEEPOUT)
set channel $::env(TOP_MACRO_CHANNEL)

proc place {inst x y orientation} {
  set x [expr {0.054 * round($x / 0.054)}]
  set y [expr {0.27 * round($y / 0.27)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "%-40s %-18s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Value that the top ties on a pin of a block: 1, 0, or empty when a net of logic drives it.
proc tied_value {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      switch -glob [[[$iterm getInst] getMaster] getName] {
        TIEHI* { return 1 }
        TIELO* { return 0 }
      }
    }
  }
  return ""
}

# SLICES
# R180 and MY reverse the bit order along the pin edge, so those two copies must have cfg_reverse tied high.
set slice_width [microns [[[lindex [instances_of dtu_slice] 0] getMaster] getWidth]]
set slice_height [microns [[[lindex [instances_of dtu_slice] 0] getMaster] getHeight]]
set east_slices [expr {$core_left + $slice_width + $::env(TOP_CHANNEL)}]
set south_slices [expr {$core_bottom + $port_strip}]
set north_slices [expr {$south_slices + $slice_height + $band}]
set slots [dict create \
  u_slice0 [list $core_left $south_slices R0 0] \
  u_slice1 [list $core_left $north_slices R180 1] \
  u_slice2 [list $east_slices $north_slices MX 0] \
  u_slice3 [list $east_slices $south_slices MY 1]]
foreach inst [instances_of dtu_slice] {
  set name [$inst getName]
  if {![dict exists $slots $name]} {
    error "no slot for slice $name"
  }
  lassign [dict get $slots $name] x y orientation reverse
  if {[tied_value $inst cfg_reverse] ne $reverse} {
    error "$name stands at $orientation but has cfg_reverse '[tied_value $inst cfg_reverse]'"
  }
  # M5 pins of an unmirrored copy meet the top's tracks on the 0.048 um grid, those of a mirrored copy halfway.
  set shift [expr {$orientation in {R180 MY} ? 0.024 : 0}]
  set x [expr {$shift + 0.048 * round(($x - $shift) / 0.048)}]
  set y [expr {0.27 * round($y / 0.27)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "%-40s %-18s %9.3f %9.3f %s" $name dtu_slice $x $y $orientation]
}
set east_left [expr {$east_slices + $slice_width}]

# SLICE OBSTRUCTIONS
# The top's copy of the slice LEF has no M6 obstruction, so M6 over each slice is obstructed here at the top. The
# slice's obstruction on M1 to M5 leaves a strip open along the three edges without pins, where the slice's layout
# still has shapes, so those strips are obstructed here as well.
proc turned {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $box x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 { set box [list $x1 $y1 $x2 $y2] }
    MX { set box [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
    MY { set box [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
    R180 { set box [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
  }
  set origin [$inst getBBox]
  lassign $box x1 y1 x2 y2
  return [list [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] [expr {[$origin xMin] + $x2}] \
    [expr {[$origin yMin] + $y2}]]
}

set tech [ord::get_db_tech]
foreach inst [instances_of dtu_slice] {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set inner {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M5"} {
      set inner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$inner eq ""} {
    error "slice master has no M5 obstruction"
  }
  lassign $inner x1 y1 x2 y2
  set strips {}
  foreach strip [list [list 0 0 $x1 $height] [list $x2 0 $width $height] [list 0 0 $width $y1] \
      [list 0 $y2 $width $height]] {
    lassign $strip left bottom right top
    if {$right > $left && $top > $bottom} {
      lappend strips $strip
    }
  }
  foreach layer {M1 M2 M3 M4} {
    foreach strip $strips {
      odb::dbObstruction_create $block [$tech findLayer $layer] {*}[turned $inst $strip]
    }
  }
  # On M5, the layer of the slice pins, the strips stop 0.3 um short of the pin edge. The first pin of the edge lies
  # 0.048 um from the strip, and the router's access to frag_valid left a spacing violation there on every copy
  # (run T11).
  set trim [expr {round(0.3 * $dbu)}]
  foreach strip $strips {
    lassign $strip left bottom right top
    if {$y2 == $height} {
      set top [expr {min($top, $height - $trim)}]
    } elseif {$y1 == 0} {
      set bottom [expr {max($bottom, $trim)}]
    } else {
      error "slice pins are not on the north or south edge of the slice master"
    }
    if {$top > $bottom} {
      odb::dbObstruction_create $block [$tech findLayer M5] {*}[turned $inst [list $left $bottom $right $top]]
    }
  }
  odb::dbObstruction_create $block [$tech findLayer M6] {*}[turned $inst [list 0 0 $width $height]]
}

# MAPPING AND RESIDENCY
# The four ways answer the slices' translation requests, the residency macro does not. Its read data reaches no
# slice pin within three register stages.
proc reaches_slice {cell pins} {
  set pins [get_pins -quiet [lmap pin $pins {string cat [get_full_name $cell] / $pin}]]
  for {set hop 0} {$hop < 3 && [llength $pins]} {incr hop} {
    set next {}
    foreach end [get_fanout -from $pins -endpoints_only -flat] {
      set cell [get_cells -of_objects $end]
      if {[get_property $cell ref_name] eq "dtu_slice"} {
        return 1
      }
      lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
    set pins $next
  }
  return 0
}
set ways {}
set residency {}
foreach cell [get_cells -hier -filter "ref_name == fakeram_256x64"] {
  if {[reaches_slice $cell rd_out*]} {
    lappend ways [sta::sta_to_db_inst $cell]
  } else {
    lappend residency [sta::sta_to_db_inst $cell]
  }
}
set ways [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ways]
if {[llength $ways] != 4 || [llength $residency] != 1} {
  error "mapping ways [lmap inst $ways {$inst getName}], residency [lmap inst $residency {$inst getName}]"
}

# The mapping row stands at the east end of the band, in facing pairs with the translation logic in the channels.
# The residency macro closes the row, facing east. The row ends a keep-out below the band, so that the band's buses
# enter the east column between the mapping and bounds rows and need not cross the macros on M6 alone.
set map_width [microns [[[lindex $ways 0] getMaster] getWidth]]
set map_height [microns [[[lindex $ways 0] getMaster] getHeight]]
set y [expr {$south_slices + $slice_height - $keepout - $map_height}]
set x [expr {$east_left + $keepout}]
foreach inst $ways orientation {MY R0 MY R0} gap [list $channel [expr {2 * $keepout}] $channel [expr {2 * $keepout}]] {
  place $inst $x $y $orientation
  set x [expr {$x + $map_width + $gap}]
}
place [lindex $residency 0] $x $y MY

# BOUNDS
# Two facing pairs at the north-east, the pin edges towards the update logic in each pair's channel.
set bounds_height [microns [[[lindex [instances_of fakeram7_256x256] 0] getMaster] getHeight]]
set y [expr {$core_top - $keepout - $bounds_height}]
set x [expr {$east_left + $keepout}]
set bounds_width [microns [[[lindex [instances_of fakeram7_256x256] 0] getMaster] getWidth]]
foreach inst [instances_of fakeram7_256x256] orientation {MY R0 MY R0} \
    gap [list $channel [expr {2 * $keepout}] $channel 0] {
  place $inst $x $y $orientation
  set x [expr {$x + $bounds_width + $gap}]
}

# CHANNEL
# The channel between the slice columns stays plain. A soft blockage keeps the placer's cells out of it while
# clock and repair buffers may still use it.
foreach {bottom top} [list $south_slices [expr {$south_slices + $slice_height}] $north_slices $core_top] {
  set blockage [odb::dbBlockage_create $block [expr {round(($core_left + $slice_width) * $dbu)}] \
    [expr {round($bottom * $dbu)}] [expr {round($east_slices * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

check_macros {R0 R180 MX MY}

save_stage macros
