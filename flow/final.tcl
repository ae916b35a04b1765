source flow/load.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_stage fill

check_supply
set reports $::build/reports

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/final.v

# TIMING ON EXTRACTED WIRES
set_propagated_clock [all_clocks]
# The extraction corner is not a timing corner, so the SPEF is read back into each of them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/final.spef
}
report_to $reports/final_summary.txt {
  report_slacks
  report_design_area
}
report_to $reports/final_hold.txt {
  foreach corner $::env(FLOW_CORNERS) {
    report_checks -path_delay min -scenes $corner -slack_max 0 -group_path_count 50 -format end
  }
}
report_to $reports/final_clock.txt {
  foreach corner $::env(FLOW_CORNERS) {
    puts "corner $corner"
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
  }
}
report_to $reports/final_drv.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
sta::redirect_file_begin $reports/final_paths.txt
foreach corner $::env(FLOW_CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end
