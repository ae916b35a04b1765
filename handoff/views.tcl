source flow/load.tcl
set out $::env(HANDOFF_DIR)
read_db $build/eco.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# TIMING VIEW
# One corner a session: with several loaded, the fast view would get the slow clock-to-output. write_timing_model
# counts a driving cell into every arc, so set_driving_cell is skipped while the constraints are read.
set corner $::env(FLOW_CORNERS)
read_liberties
set ::clock_tree_built 1
set ::slice_views 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
