source flow/load.tcl
set ::slice_views 1
set stage $::env(VIEW_STAGE)
set views [expr {$stage eq "placed" ? $build : "$build/routed"}]
file mkdir $views

if {$stage eq "placed"} {
  open_stage placed
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  open_stage $stage
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/dtu_slice_$::env(FLOW_CORNERS)_$::env(VIEW).spef
  read_spef -corner $::env(FLOW_CORNERS) $views/dtu_slice_$::env(FLOW_CORNERS)_$::env(VIEW).spef
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/dtu_slice.lef
  exit
}

set corner $::env(FLOW_CORNERS)
set view $views/dtu_slice_$corner.lib
write_timing_model -library_name dtu_slice_$corner -cell_name dtu_slice $view
if {$stage ne "placed"} {
  exit
}

# The slice is placed but has no clock tree yet, and its arcs count from an ideal clock. write_timing_model still
# gives the bare gated clock nets as a clock tree path (about 1.6 ns at SS), which the top takes off every output
# arc, so that path is set to zero to keep the view ideal like the top.
set stream [open $view]
set text [read $stream]
close $stream
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
if {![regsub -all $pattern $text {\10.0\20.0\3} text]} {
  error "no clock tree path in $view"
}
set stream [open $view w]
puts -nonewline $stream $text
close $stream
