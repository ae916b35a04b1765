source flow/load.tcl
set ::slice_views 1
set ::clock_tree_built 1
set corner $::env(FLOW_CORNERS)
set views $build/routed

open_stage eco
set_propagated_clock [all_clocks]
read_spef -corner $corner $views/dtu_slice_${corner}_lib.spef

# The top's tree is balanced against the mean clock arrival at the slice's registers, counted from its clock pin
# with an ideal edge there, as in the slice's views.
# The register count follows, so that the top can weigh the slices against its own registers.
set latency [mean_clock_arrival core_clk $corner]
set registers [dict size [lindex [::clock_arrival::measure core_clk] 1]]
set stream [open $views/dtu_slice_$corner.latency w]
puts $stream [format "%.2f\n%d" $latency $registers]
close $stream
puts [format "slice clock latency at %s: %.2f ps over %d registers" $corner $latency $registers]
