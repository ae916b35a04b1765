source flow/load.tcl
read_lefs
read_liberties
read_verilog $::env(NETLIST)
link_design dtu_top
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# BAND HEIGHT
# Every net on a hub pin of a slice runs along the band, and a net that the slices share counts once. Fragment and
# pass buses cross the band upright on M7 and take no horizontal track.
set fragment_pins {^(frag_|pass_|core_clk$)}
set hub_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dtu_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![regexp $fragment_pins [[$iterm getMTerm] getName]]} {
      dict set hub_nets [$net getName] 1
    }
  }
}
# Horizontal tracks a micron on M2 (seven a row of 0.27 um), M4 (0.048 um) and M6 (0.064 um).
set tracks_per_um [expr {7 / 0.27 + 1 / 0.048 + 1 / 0.064}]
set band [expr {[dict size $hub_nets] / ($tracks_per_um * $::env(TOP_TRACK_USE))}]
set band [expr {0.27 * ceil($band / 0.27)}]

# EAST COLUMN
# The bounds macros stand in a row of two facing pairs, with their logic in a channel inside each pair.
lassign [size [$db findMaster fakeram7_256x256]] bounds_width bounds_height
set keepout $::env(TOP_KEEPOUT)
set east [expr {4 * $bounds_width + 2 * $::env(TOP_MACRO_CHANNEL) + 4 * $keepout}]

# DIE
# The core starts on the first site and row inside the margin. place_macro aligns a block's pins to the tracks and
# can move it by a few tens of nanometres, so each axis keeps half a micron of play at both ends.
lassign [size [$db findMaster dtu_slice]] slice_width slice_height
set margin $::env(TOP_MARGIN)
set play 0.5
set core_left [expr {0.054 * ceil($margin / 0.054)}]
set core_bottom [expr {0.27 * ceil($margin / 0.27)}]
set core_width [expr {0.054 * ceil((2 * $slice_width + $::env(TOP_CHANNEL) + $east + 2 * $play) / 0.054)}]
# PORT ROWS
# The fragment and pass ports get their buffers in a strip of rows along the south edge, under the slices, which
# keeps the slice's keep-out above them.
set port_strip [expr {0.27 * ceil((0.27 * $::env(TOP_PORT_ROWS) + $::env(TOP_KEEPOUT)) / 0.27)}]

set core_height [expr {0.27 * ceil((2 * $slice_height + $band + $port_strip + 2 * $play) / 0.27)}]
set die_width [expr {0.054 * ceil(($core_left + $core_width + $margin) / 0.054)}]
set die_height [expr {0.27 * ceil(($core_bottom + $core_height + $margin) / 0.27)}]
puts [format "outline: %d band nets, band %.2f um, port strip %.2f um, slice %.3f x %.3f um, east column %.2f um, die %.3f x %.3f um" \
  [dict size $hub_nets] $band $port_strip $slice_width $slice_height $east $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# The band height, the port strip and the play are kept for the macro stage.
odb::dbDoubleProperty_create $block band_height $band
odb::dbDoubleProperty_create $block port_strip $port_strip
odb::dbDoubleProperty_create $block play $play

save_stage floorplan
