source flow/load.tcl
set ::clock_tree_built 1
open_stage cts_repair

set signal_layers $::env(SIGNAL_LAYERS)
set clock_layers [regsub {^M\d} $signal_layers M4]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]

set reports $::build/reports
file mkdir $reports
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slacks

# REPAIR ON ROUTED WIRES
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -max_passes 100 -repair_tns 100

# The top repairs no hold here. Global routing of the top needed 16 extra iterations to clear its overflow, and each
# hold buffer then took a minute of incremental rerouting (run T15), so its ECO repairs hold on the extracted layout.
if {$::env(LEVEL) eq "dtu_slice"} {
  unset_case_analysis [get_ports scan_en]
  repair_hold -hold_margin 6 -setup_margin 10 -max_buffer_percent 20
  set_case_analysis 0 [get_ports scan_en]
}
legalize_with_port_cells
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing here; it stays for the record.
check_antennas

global_connect
estimate_parasitics -global_routing
report_to $reports/global_route_summary.txt {
  report_slacks
  report_design_area
}
report_to $reports/global_route_drv.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

save_stage global_route
