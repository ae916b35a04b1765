source flow/load.tcl
source flow/checks.tcl
source flow/eco_steps.tcl
source flow/top_eco_steps.tcl
source flow/top_clock.tcl
set ::clock_tree_built 1
# Two sessions: the func constraints on the reroute's database, then the shift constraints, in which one clock
# drives both clock pins, on the first session's.
set mode $::env(HOLD_MODE)
set input [dict get {func eco_route shift eco_hold_func} $mode]
set output [dict get {func eco_hold_func shift eco_hold} $mode]
open_stage $input

set signal_layers $::env(SIGNAL_LAYERS)
set_routing_layers -signal $signal_layers -clock [regsub {^M\d} $signal_layers M4]
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set reports $::build/reports
set block [ord::get_db_block]

# HOLD AND SLEW AFTER THE REROUTE
# The reroute moves paths after the hold repair before it. In run F2 it left u_regs.core_rdata[0] to
# u_regs.reg_rdata[0] at -13.09 ps in shift at FF, through one gate that already had the slowest Vt, and
# place8141/A 1.4 ps over the slew limit. Both are repaired here on the extracted layout, and only the nets that
# change are routed again.
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/$input.spef
}
read_port_budgets
report_to $reports/${output}_before.txt {
  report_slacks
  report_check_types -max_slew -violators
}
set nets_before [net_state]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
with_long_wire_rc {
  repair_design -slew_margin 5 -cap_margin 5
}
if {$mode eq "func"} {
  repair_func_hold 6 30 1
} else {
  with_flat_port_reference shift_clk {
    repair_hold -hold_margin 6 -setup_margin 30 -max_buffer_percent 1
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $name
  }
}
puts "last hold and slew, $mode: [llength $new_cells] new or resized cells"
legalize_only $new_cells

# ROUTE
# The slice master keeps the M6 obstruction that the reroute gave back, since odb cannot take a box off a master. The
# few nets routed here are kept off M6 and M7 over the slices.
route_changed_nets $nets_before "last hold and slew, $mode"
fill_rows
check_supply

# DATABASE
save_stage $output
extract_to $build/$output.spef
read_port_budgets
report_to $reports/${output}_summary.txt {
  report_slacks
  report_check_types -max_slew -violators
  report_design_area
}
