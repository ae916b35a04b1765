set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set checked 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc expect {condition message} {
  incr ::checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::faults $message
  }
}

proc macros {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
}

# TARGETS
set utilization 0.54
set channel_limit 12.0
set pin_room 5.0
set slvt_limit 0.35
set signal_top [dict get {dtu_slice M6 dtu_top M7} $level]
set supply_top [dict get {dtu_slice M6 dtu_top M9} $level]

# FLOW SETTINGS
expect {[regsub {^M2-} $::env(SIGNAL_LAYERS) {}] eq $signal_top} \
  "signal layers $::env(SIGNAL_LAYERS) end above or below $signal_top"
expect {abs($::env(SLICE_UTILIZATION) - $utilization) < 1e-6} "slice utilization set to $::env(SLICE_UTILIZATION)"
expect {$::env(TOP_CHANNEL) <= $channel_limit} "channel between slice columns set to $::env(TOP_CHANNEL) um"
expect {[string match "*DFFHQx4*" $::env(DONT_USE)]} "DFFHQx4 is not barred from synthesis"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set placed_utilization [expr {$used / $core_area}]
puts [format "utilization %.1f%%, %d cells, SLVT %.1f%%" [expr {100 * $placed_utilization}] $cells \
  [expr {100.0 * $slvt / $cells}]]
if {$level eq "dtu_slice"} {
  # The outline is set at 54% of the scan netlist, and repair buffers add to that.
  expect {$placed_utilization >= $utilization - 0.01 && $placed_utilization <= $utilization + 0.12} \
    [format "slice utilization %.1f%%" [expr {100 * $placed_utilization}]]
}
expect {double($slvt) / $cells <= $slvt_limit} [format "SLVT at %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]

# KEEP-OUTS
# No cell within the row halo of a macro, and free room along every macro pin edge.
set halo [expr {round(0.9 * $dbu)}]
foreach macro [macros] {
  set box [$macro getBBox]
  set xlo [expr {[$box xMin] - $halo}]
  set xhi [expr {[$box xMax] + $halo}]
  set ylo [expr {[$box yMin] - $halo}]
  set yhi [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $xlo && [$cell xMin] < $xhi && [$cell yMax] > $ylo && [$cell yMin] < $yhi} {
      expect 0 "[$inst getName] sits in the keep-out of [$macro getName]"
      break
    }
  }
  if {[[$macro getMaster] getName] eq "dtu_slice"} continue
  set pin_edge_x [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set facing [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  foreach other [macros] {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set gap [expr {$facing > 0 ? [$other_box xMin] - $pin_edge_x : $pin_edge_x - [$other_box xMax]}]
    if {$gap >= 0} {
      expect {[um $gap] >= $pin_room} [format "%s has %.2f um before its pin edge" [$macro getName] [um $gap]]
    }
  }
  expect {[$macro getOrient] in {R0 MY}} "[$macro getName] stands at [$macro getOrient], its pin edge not upright"
}

# PIN SIDES AND ORDER
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return $box
}
proc pin_layer {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(\\\[(\\d+)\\\])?$" [$bterm getName] -> - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
proc in_order {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[bus $name]
  }
  return $pins
}
# Pins on one edge, west to east in the given order.
proc check_row {label names edge} {
  set die [[ord::get_db_block] getDieArea]
  set last -1
  foreach name $names {
    set box [pin_box $name]
    set y [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    expect {$y} "$name of $label is not on the $edge edge"
    expect {[$box xMin] > $last} "$name of $label is out of order"
    set last [$box xMin]
  }
}

set die [$block getDieArea]
set signal_pins [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {$level eq "dtu_slice"} {
  set fragment [in_order {frag_valid frag_depth frag_cover frag_func frag_tile frag_row frag_ready pass_valid
    pass_mask}]
  check_row fragment $fragment north
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach name $signal_pins {
    set box [pin_box $name]
    expect {[$box yMax] == [$die yMax]} "$name is not on the north edge"
    expect {[pin_layer $name] in {M3 M5}} "$name is on [pin_layer $name]"
    if {$name in $fragment} {
      expect {[$box xMax] < $middle} "$name is not in the fragment half"
    } else {
      expect {[$box xMin] > $middle} "$name is not in the hub half"
    }
  }
} else {
  set south {}
  foreach slice {0 1 2 3} {
    lappend south {*}[in_order [list frag${slice}_valid frag${slice}_depth frag${slice}_cover frag${slice}_func \
      frag${slice}_tile frag${slice}_row frag${slice}_ready pass${slice}_valid pass${slice}_mask]]
  }
  lappend south {*}[in_order {l2_rd_req_valid l2_rd_req_ready l2_rd_req_addr l2_rd_req_len l2_rd_req_id
    l2_rd_rsp_valid l2_rd_rsp_ready l2_rd_rsp_data l2_rd_rsp_id l2_rd_rsp_last l2_wr_valid l2_wr_ready l2_wr_addr
    l2_wr_data l2_wr_strb l2_wr_last}]
  check_row crossbar $south south
  foreach name $signal_pins {
    expect {[pin_layer $name] eq "M7"} "$name is on [pin_layer $name]"
    if {$name ni $south} {
      expect {[[pin_box $name] yMax] == [$die yMax]} "$name is not on the north edge"
    }
  }
  expect {[llength $south] + 0 > 1800} "only [llength $south] pins in the crossbar order"

  # PIN-ORDER FILE
  # The hand-off's pin order must be the layout's own, with the south edge in the crossbar's order.
  set stream [open handoff/dtu_top.pins]
  set listed {}
  set listed_south {}
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 6} {
      error "pin order: unparsed line '$line'"
    }
    lassign $line index name edge layer x y
    lappend listed $name
    if {$edge eq "south"} {
      lappend listed_south $name
    }
    if {[$block findBTerm $name] eq "NULL"} {
      lappend faults "pin order file: $name is not a pin of the layout"
      continue
    }
    set box [pin_box $name]
    set side [expr {[$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" : "other")}]
    expect {$side eq $edge && [pin_layer $name] eq $layer} "pin order file: $name is on the $edge edge on $layer"
    expect {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) < 0.001
      && abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y) < 0.001} "pin order file: $name is not at $x $y"
  }
  close $stream
  expect {$listed_south eq $south} "pin order file: the south edge is not in the crossbar's order"
  expect {[lsort $listed] eq [lsort $signal_pins]} "pin order file: not every pin is listed once"
}

# MACRO ORIENTATION
if {$level eq "dtu_slice"} {
  set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  foreach macro [macros] {
    set box [$macro getBBox]
    set west [expr {[$box xMax] < $middle}]
    expect {[$macro getOrient] eq ($west ? "MY" : "R0")} \
      "[$macro getName] at [$macro getOrient] does not face the middle"
  }
} else {
  set quadrants {u_slice0 {R0 0 0} u_slice1 {R180 0 1} u_slice2 {MX 1 1} u_slice3 {MY 1 0}}
  set slices [lmap inst [macros] {
    if {[[$inst getMaster] getName] ne "dtu_slice"} continue
    set inst
  }]
  expect {[llength $slices] == 4} "[llength $slices] slices placed"
  set core [$block getCoreArea]
  set lowest [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
  set bottom [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
  set half_width [expr {[[[lindex $slices 0] getBBox] getDX] / 2}]
  set half_height [expr {[[[lindex $slices 0] getBBox] getDY] / 2}]
  foreach inst $slices {
    lassign [dict get $quadrants [$inst getName]] orientation east north
    set box [$inst getBBox]
    expect {[$inst getOrient] eq $orientation} "[$inst getName] stands at [$inst getOrient]"
    expect {([$box xMin] > $lowest + $half_width) == $east && ([$box yMin] > $bottom + $half_height) == $north} \
      "[$inst getName] is not in its quadrant"
  }
  set west_column [lmap inst $slices {if {[[$inst getBBox] xMin] < $lowest + $half_width} {set inst} else continue}]
  set east_column [lmap inst $slices {if {[[$inst getBBox] xMin] > $lowest + $half_width} {set inst} else continue}]
  set gap [um [expr {[[[lindex $east_column 0] getBBox] xMin] - [[[lindex $west_column 0] getBBox] xMax]}]]
  expect {$gap <= $channel_limit} [format "channel between slice columns is %.2f um" $gap]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west_edge [[[lindex $west_column 0] getBBox] xMax]
    set east_edge [[[lindex $east_column 0] getBBox] xMin]
    if {[$box xMin] >= $west_edge && [$box xMax] <= $east_edge
        && ![regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      set inside 0
      foreach slice $slices {
        set slice_box [$slice getBBox]
        if {[$box yMin] >= [$slice_box yMin] && [$box yMax] <= [$slice_box yMax]} {
          set inside 1
        }
      }
      expect {!$inside} "[$inst getName] sits in the channel between slice columns"
    }
  }
}

# SCAN FLOPS
# Only the stages of the top's two port synchronisers, which have an asynchronous reset, are left out.
set flops 0
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master] && [string match *_port_sync.* [$inst getName]]} {
    incr unscanned
    continue
  }
  expect {![regexp {^(DFF|DHL|DLL)} $master]} "[$inst getName] is $master, which has no scan twin"
  if {![string match SDFH* $master]} continue
  incr flops
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set source [expr {$net eq "NULL" || ![llength [$net getBTerms]] ? "" : [[lindex [$net getBTerms] 0] getName]}]
  expect {$source eq "scan_en"} "SE of [$inst getName] is not driven from scan_en"
}
expect {$flops > 0} "no scan flops"
expect {$unscanned == [dict get {dtu_slice 0 dtu_top 4} $level]} "$unscanned port synchroniser stages out of the chains"
puts "scan flops: $flops, port synchroniser stages: $unscanned"

# ROUTING LAYERS
set max_signal [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
foreach name $signal_pins {
  expect {[[[ord::get_db_tech] findLayer [pin_layer $name]] getRoutingLevel] <= $max_signal} \
    "$name is above $signal_top"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
expect {[lindex $supply_layers end] eq $supply_top} "supply grid ends on [lindex $supply_layers end]"
if {$level eq "dtu_slice"} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        expect {[[$box getTechLayer] getName] eq "M6"} "supply pin of [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
} else {
  expect {"M8" in $supply_layers && "M9" in $supply_layers} "no supply straps on M8 and M9"
}
puts "supply layers: $supply_layers"

puts "$checked checks, [llength $faults] faults"
if {[llength $faults]} {
  puts [join [lrange $faults 0 40] \n]
  exit 1
}
puts "check_floorplan $level: PASS"
