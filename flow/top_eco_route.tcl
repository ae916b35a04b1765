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
repair_timing -hold -hold_margin 10 -max_buffer_percent 5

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

# ROUTER VIOLATIONS
# Nets that the route stage left with violations lose their wires, so that the reroute starts them afresh.
set stream [open $reports/route_drc.rpt]
set violating [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
close $stream
set violating [lmap name $violating {string range $name 4 end}]
puts "router violations: [destroy_wires $violating] wires removed of [llength $violating] nets"

# ROUTE
# Only the nets that either session changed lose their wires. Global routing gives every net new guides, and the
# detailed router keeps the wires that it finds and routes the rest. Incremental global routing of the changed nets
# alone took over 25 minutes of maze routing without an end (run T15).
set changed [changed_nets $nets_before]
puts "shift ECO: [llength $changed] changed nets, [destroy_wires $changed] wires removed"
puts "reroute: [llength [unrouted_nets]] nets without wires"
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30 -congestion_report_file $reports/eco_congestion.rpt

# A pin of a net that kept its wire can be left without an access point next to a new cell, and the router then
# stops (DRT-1231, u_xlat.op_mask[2] SE in run T16). A second detailed_route in the same session then left 3,657
# violations that no iteration cleared, so the pin's net is listed, and flow/top_eco_route.sh runs the session
# again with that net's wire removed too. The handled stop is logged as a reroute line, not as an error.
set retry_list $build/eco_route_nets.txt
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

# FILL
fill_rows
check_supply

# SLICE MASTER
# The router read the slice without its M6 obstruction (see load.tcl). The master gets it back from the slice's LEF,
# so that the database's slice is the slice's LEF.
set stream [open $::env(SLICE_DIR)/dtu_slice.lef]
set text [read $stream]
close $stream
if {![regexp {\n  OBS\n(?:.*\n)*?    LAYER M6 ;\n((?:     RECT [^\n]*\n)+)} $text -> rects]} {
  error "no M6 obstruction in $::env(SLICE_DIR)/dtu_slice.lef"
}
set master [[ord::get_db] findMaster dtu_slice]
set m6 [[ord::get_db_tech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]
foreach {- x1 y1 x2 y2} [string map {; ""} $rects] {
  odb::dbBox_create $master $m6 {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
}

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
