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

# Timing-driven placement keeps the buffers of its last virtual repair. At the top, 600 of them sat right behind
# the fragment port buffers in the port rows, where the repair stage on the final placement put back 40 (run F9's
# placement), so they go.
if {$level eq "dtu_top"} {
  set behind_ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^place\d+$} [$inst getName]]} {
      continue
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver ne "NULL" && [regexp {^input\d+$} [[$driver getInst] getName]]} {
      lappend behind_ports [$inst getName]
    }
  }
  puts "placement: [llength $behind_ports] buffers behind input port buffers removed"
  if {[llength $behind_ports]} {
    remove_buffers {*}$behind_ports
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
