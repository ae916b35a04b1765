source flow/load.tcl
source flow/pins.tcl
open_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set top [microns [$die yMax]]
set margin $::env(TOP_MARGIN)

proc slice {name} {
  return [[ord::get_db_block] findInst $name]
}

# West and east ends of a slice's fragment pins as placed.
proc fragment_span {inst} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^(frag_|pass_)} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [microns [$box xMin]] [microns [$box xMax]]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# SOUTH EDGE
# The crossbar's order, least significant bit first from west to east. Each slice's group lies under the fragment
# half of its own pin edge, so its bus runs straight up on M7.
foreach index {0 1 2 3} {
  set group [ports_in_order [list frag${index}_valid frag${index}_depth frag${index}_cover frag${index}_func \
    frag${index}_tile frag${index}_row frag${index}_ready pass${index}_valid pass${index}_mask]]
  lassign [fragment_span [slice u_slice$index]] west east
  place_pin_row $group {M7} $west $east 0
}
set east_left [expr {[microns [[[slice u_slice3] getBBox] xMax]] + $::env(TOP_KEEPOUT)}]
set l2 [ports_in_order {l2_rd_req_valid l2_rd_req_ready l2_rd_req_addr l2_rd_req_len l2_rd_req_id l2_rd_rsp_valid
  l2_rd_rsp_ready l2_rd_rsp_data l2_rd_rsp_id l2_rd_rsp_last l2_wr_valid l2_wr_ready l2_wr_addr l2_wr_data l2_wr_strb
  l2_wr_last}]
place_pin_row $l2 {M7} $east_left [expr {[microns [$die xMax]] - $margin}] 0

# NORTH EDGE
# core_clk enters above the channel between the slice columns and the register port over the western bounds
# channel, where the register logic sits. The scan pins of the slices' chains 0 to 15 flank core_clk over the
# channel, whose rows take their repair buffers, those of the west slices to the west. East of the register port,
# the slice scan inputs missed by up to 74 ps across 300 um (run T12), and above the slices a repair buffer on a scan
# input found no row within reach (run T10). The core reset and the top's own chains 16 to 18 follow the register
# port to the east.
set channel_left [microns [[[slice u_slice1] getBBox] xMax]]
set channel_right [microns [[[slice u_slice2] getBBox] xMin]]
set channel_middle [expr {($channel_left + $channel_right) / 2}]
proc scan_bits {first last} {
  set names {}
  foreach port {scan_in scan_out} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "$port\[$bit\]"
    }
  }
  return $names
}
place_pin_row [scan_bits 0 7] {M7} [expr {$channel_left + 0.3}] [expr {$channel_middle - 0.5}] $top
place_pin_row {core_clk} {M7} [expr {$channel_middle - 0.3}] [expr {$channel_middle + 0.3}] $top
place_pin_row [scan_bits 8 15] {M7} [expr {$channel_middle + 0.5}] [expr {$channel_right - 0.3}] $top
set register [ports_in_order {reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata}]
place_pin_row $register {M7} $east_left [expr {$east_left + 60}] $top
place_pin_row [concat core_rst_n scan_en [scan_bits 16 18]] {M7} [expr {$east_left + 62}] \
  [expr {[microns [$die xMax]] - $margin}] $top

foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}

# PORT BUFFERS
# Every port gets a buffer. Those of the fragment and pass ports are placed in the port rows by the grid stage. The
# case on scan_en hides its port from buffer_ports.
set_dont_use $::env(DONT_USE)
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]

save_stage pins
