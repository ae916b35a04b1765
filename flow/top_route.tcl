source flow/route.tcl

# CLOCK NETS ON A DETOUR
# Global routing gives a clock net no room ahead of the signals around it. In run F5 it took clknet_1_1_0_core_clk,
# the branch to the two L2 data clock gates, 192 um round the east end of the hub band between pins 94 um apart
# (F3: 99 um). The 512 L2 data port registers behind it stood 69 ps later than the slices at the ECO's start, and
# 63 ps late against the port mean at sign-off (run P10). Such a net loses its wire and is routed again alone, when
# every other net holds its tracks. The other nets' wires already hold their tracks, so the reserve is small.
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set previous ""
  # Opcodes of dbWireDecoder: 0 to 2 start a path, 4 and 5 are points, 12 ends the wire.
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2}} {
      set previous ""
    } elseif {$opcode in {4 5}} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) \
          + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $total
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc detoured_clock_nets {} {
  set slack [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[wire_length [$net getWire]] > 1.5 * [half_perimeter $net] + $slack} {
      lappend found $net
    }
  }
  return $found
}

set detoured [detoured_clock_nets]
foreach net $detoured {
  puts [format "detour: %s, %.1f um of wire for pins %.1f um apart" [$net getName] \
    [microns [wire_length [$net getWire]]] [microns [half_perimeter $net]]]
  odb::dbWire_destroy [$net getWire]
}
puts "detour: [llength $detoured] clock nets routed again"
if {[llength $detoured]} {
  set_global_routing_layer_adjustment $signal_layers 0.05
  global_route -allow_congestion -verbose
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
  foreach net $detoured {
    if {[$net getWire] eq "NULL"} {
      error "detour: [$net getName] has no wire after routing"
    }
    puts [format "detour: %s now %.1f um" [$net getName] [microns [wire_length [$net getWire]]]]
  }
  save_stage route
}
