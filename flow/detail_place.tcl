source flow/load.tcl
source flow/checks.tcl
open_stage repair

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)
set_placement_padding -global -left 0 -right 0
detailed_placement

# Repair buffers that land over blocks and macros move far in legalization, so slews and setup are repaired once
# more on the legal placement and legalized again.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -max_passes 200 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply

# REPORTS
estimate_parasitics -placement
set reports $::build/reports
file mkdir $reports
report_to $reports/placed_summary.txt {
  report_worst_slack -max
  report_tns
  report_design_area
}
report_to $reports/placed_drv.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
sta::redirect_file_begin $reports/placed_setup_paths.txt
report_checks -path_delay max -group_path_count 20 -format full -fields {fanout cap slew} -digits 1
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 \
  -format full -fields {fanout cap slew} -digits 1
sta::redirect_file_end

save_stage placed
