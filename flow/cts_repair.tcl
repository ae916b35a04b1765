source flow/load.tcl
# Port budgets now count from the mean arrival of the built tree, so the constraints are read with the tree.
set ::clock_tree_built 1
open_stage chains

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slacks

# Hold buffers at the tile-cache pins land over the macros and move far in legalization, so the repair runs once
# more on the legal placement.
# Hold margins are derived in the plan (Sizes and margins, Hold margins).
set hold_margin [expr {$level eq "dtu_slice" ? 9 : 15}]
foreach round {1 2} {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -skip_last_gasp -max_passes 200 -repair_tns 100

  # Shift paths (QN to SI, and scan_en to SE) are repaired with the func paths, so scan_en is free for hold.
  # A port input that feeds both an early clock gate and late registers gets its hold buffers on the shared net,
  # and legalization then took the gate's last 24 ps, so hold repair keeps 20 ps of setup slack.
  unset_case_analysis [get_ports scan_en]
  repair_hold -hold_margin $hold_margin -setup_margin 20 -max_buffer_percent 40
  set_case_analysis 0 [get_ports scan_en]

  detailed_placement
  estimate_parasitics -placement
  report_slacks
}
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set reports $::build/reports
report_to $reports/cts_repair_summary.txt {
  report_slacks
  report_design_area
}
report_to $reports/cts_repair_drv.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
sta::redirect_file_begin $reports/cts_repair_paths.txt
foreach corner $::env(FLOW_CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end

save_stage cts_repair
