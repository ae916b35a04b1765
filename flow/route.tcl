source flow/load.tcl
set ::clock_tree_built 1
open_stage global_route

set signal_layers $::env(SIGNAL_LAYERS)
set_routing_layers -signal $signal_layers -clock [regsub {^M\d} $signal_layers M4]

set reports $::build/reports
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1

save_stage route
