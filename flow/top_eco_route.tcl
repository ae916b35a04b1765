source flow/load.tcl
source flow/checks.tcl
source flow/eco_steps.tcl
source flow/top_eco_steps.tcl
set ::clock_tree_built 1
# This session reads the shift constraints, in which one clock drives both clock pins.
open_stage eco_func

set signal_layers $::env(SIGNAL_LAYERS)
set_routing_layers -signal $signal_layers -clock [regsub {^M\d} $signal_layers M4]
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set reports $::build/reports
set block [ord::get_db_block]

set nets_before [net_state]

# SHIFT HOLD
# Paths between the two clock trees have hold checks in shift only: the register handshake and the reg_clk chain's
# scan output. The ECO's first session balanced the trees, and what remains is repaired here.
mixed_parasitics $build/final.spef [unrouted_nets]
read_port_budgets
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
report_to $reports/eco_shift_before.txt {
  report_slacks
}
repair_hold -hold_margin 3 -max_buffer_percent 5

# DESIGN RULES
# Without this pass the hold buffers and the reroute left 111 pins over the slew limit, up to 864 ps (run T10).
with_long_wire_rc {
  mixed_parasitics $build/final.spef [unrouted_nets]
  repair_design -slew_margin 20 -cap_margin 20
}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $name
  }
}
puts "shift hold and design rules: [llength $new_cells] new cells"
legalize_only $new_cells

# SLICE EDGES
# The macro stage obstructs M6 over the whole of each slice, and the route stage leaves shorts on M6 at the east
# edges of u_slice2 and u_slice3 (4 in runs T18 and F2, 6 in T16), each where a via from an M7 track over the slice
# lands on M6 inside the obstruction. The slice's own M6 shapes lie inside its M5 obstruction, from 0.864 to
# 101.363 um across its 101.952 um (its routed DEF), so the M6 obstruction is cut back to that width here, and the
# nets with router violations lose their wires too; the reroute then has the freed strip for them (0 violations in
# T19 and T20). With the obstruction cut back from the macro stage on (run F2), the router filled that strip as
# well, and the route stage and this reroute ended with 4 and 3 shorts at the new edge.
set tech [ord::get_db_tech]
set trimmed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "dtu_slice"} continue
  set inner ""
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M5"} {
      set inner [list [$box xMin] [$box xMax]]
    }
  }
  lassign $inner left right
  if {[$inst getOrient] in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $right}] [expr {[$master getWidth] - $left}]] left right
  }
  set outline [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6" || [$box xMin] != [$outline xMin] || [$box xMax] != [$outline xMax]
        || [$box yMin] != [$outline yMin] || [$box yMax] != [$outline yMax]} continue
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block [$tech findLayer M6] [expr {[$outline xMin] + $left}] [$outline yMin] \
      [expr {[$outline xMin] + $right}] [$outline yMax]
    incr trimmed
  }
}
if {$trimmed != 4} {
  error "slice edges: $trimmed M6 obstructions cut back, not 4"
}
set stream [open $reports/route_drc.rpt]
set violating [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
close $stream
set violating [lmap name $violating {string range $name 4 end}]
puts "slice edges: 4 M6 obstructions cut back, [destroy_wires $violating] wires removed of [llength $violating] nets\
  with router violations"

# ROUTE
route_changed_nets $nets_before "shift ECO"
fill_rows
check_supply
restore_slice_m6

# DATABASE
# Saved before extraction, which drops the router's patches. The Vt swaps of the next stage read it with the func
# constraints.
save_stage eco_route

# EXTRACTED TIMING AFTER, IN SHIFT
extract_to $build/eco_route.spef
report_to $reports/eco_shift_summary.txt {
  report_slacks
  report_design_area
}
