source flow/cts.tcl
source flow/top_clock.tcl

set ::clock_parasitics placement
hang_slices
hang_gates
place_leaf_buffers
balance_top_registers
delay_slices

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_to $reports/cts_balanced.txt {
  report_clock_latency
  report_slacks
}

save_stage cts
