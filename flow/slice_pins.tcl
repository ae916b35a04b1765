source flow/load.tcl
source flow/pins.tcl
open_stage macros

# Every signal pin is on the north edge, which faces the hub band in all four placements of the slice. Fragment and
# pass pins take the west half in the bit order of the crossbar, so that the top wires them straight. All pins are on
# M5 tracks: with a die width on the 0.048 um grid, a mirrored copy then finds its pins on the top's tracks too,
# which M3 pins could not do at the same time.
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set middle [expr {($left + $right) / 2}]
set top [microns [[$block getDieArea] yMax]]

# FRAGMENT HALF
set fragment [ports_in_order {frag_valid frag_depth frag_cover frag_func frag_tile frag_row frag_ready pass_valid
  pass_mask}]
place_pin_row $fragment {M5} $left [expr {$middle - 0.5}] $top

# HUB HALF
set hub [ports_in_order {core_clk rst_n cfg_reverse cfg_clear_depth cmd_valid cmd_ready cmd_op cmd_vpage cmd_done
  cmd_hold scan_en scan_in scan_out xlat_req_valid xlat_req_ready xlat_req_vpage xlat_rsp_valid xlat_rsp_mapped
  xlat_rsp_ppn zr_valid zr_ready zr_vpage zr_min zr_max mem_rd_req_valid mem_rd_req_ready mem_rd_req_addr
  mem_rd_valid mem_rd_data mem_wr_valid mem_wr_ready mem_wr_addr mem_wr_data mem_wr_last}]
place_pin_row $hub {M5} [expr {$middle + 0.5}] $right $top

set placed [llength [concat $fragment $hub]]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] pins"
}

save_stage pins
