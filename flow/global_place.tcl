source flow/load.tcl
source flow/checks.tcl
open_stage pdn

check_constraints
check_macros [expr {$level eq "dtu_slice" ? {R0 MY} : {R0 R180 MX MY}}]
check_supply

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
