source flow/load.tcl
read_lefs
read_liberties
read_verilog $::env(NETLIST)
link_design dtu_slice
read_sdc $::env(SDC_FILE)

# OUTLINE
# Flops are counted at the size of the scan flop that replaces them after the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization $::env(SLICE_UTILIZATION)
set aspect $::env(SLICE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Core width on the 0.432 um grid of sites and M5 tracks, height in row pairs.
set core_width [expr {0.432 * ceil(sqrt($core_area * $aspect) / 0.432)}]
set core_height [expr {0.54 * ceil($core_area / $core_width / 0.54)}]
set margin_x 0.864
set margin_y 0.54
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage floorplan
