source flow/load.tcl
open_stage stitch

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole level, so every tied pin gets a tie cell of its own.
foreach pin [get_lib_pins -quiet {*/TIEHIx1_ASAP7_75t_*/H */TIELOx1_ASAP7_75t_*/L}] {
  set cell [get_name [get_property $pin lib_cell]]
  if {[llength [get_cells -quiet -hier -filter "ref_name == $cell"]]} {
    repair_tie_fanout -separation 1 $cell/[get_name $pin]
  }
}

# DESIGN RULES
estimate_parasitics -placement
# Case analysis on scan_en hides its net from repair_design, which then leaves thousands of SE pins on one
# unbuffered net. The case is lifted for this pass only.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# SETUP
repair_timing -setup -skip_last_gasp -max_passes 200 -repair_tns 100
global_connect

save_stage repair
