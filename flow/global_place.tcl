source flow/load.tcl
source flow/checks.tcl
open_stage pdn

check_constraints
check_macros [expr {$level eq "dtu_slice" ? {R0 MY} : {R0 R180 MX MY}}]
check_supply

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)

# PORT BUFFERS
# The slice buffers every port ahead of placement. Added after it, the buffers crowded the rows between the north
# pins and the tile-cache macro in the north-east corner, and global routing overflowed there. The top buffers its
# ports in its pin stage. The case on scan_en hides its port from buffer_ports.
if {$level eq "dtu_slice"} {
  unset_case_analysis [get_ports scan_en]
  buffer_ports -inputs -outputs
  set_case_analysis 0 [get_ports scan_en]
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
