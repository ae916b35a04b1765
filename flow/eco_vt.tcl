source flow/load.tcl
source flow/checks.tcl
source flow/eco_steps.tcl
set ::clock_tree_built 1
# The top's last hold repair, and the slice's reroute of nets against supply shapes, come between the reroute
# and this stage.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "eco_route"}]
open_stage $input

set_propagated_clock [all_clocks]
set reports $::build/reports
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/$input.spef
}
read_port_budgets
report_to $reports/eco_vt_before.txt {
  report_slacks
}

# VT SWAP
# Each reroute of the ECO moved the worst endpoint by 5 to 15 ps, so the last setup misses are taken by Vt swaps,
# which keep every cell's footprint and pins, and need no new placement or routing. A gate on a path under the margin
# goes from the regular to the low Vt, or from the low to the super-low Vt while the super-low share stays under 33%,
# against the 35% that the specification allows.
# At the top, flat timing counts the port budgets from a reference that can stand later than the top's own at SS
# (see flow/top_eco_steps.tcl), and in run F3 an L2 input path read +9.30 ps in the top's sign-off and +0.85 ps flat.
# The top's swaps therefore take every path under 20 ps.
set margin [expr {$::level eq "dtu_top" ? 20 : 5}]
if {$::level eq "dtu_top"} {
  source flow/top_eco_steps.tcl
  fragment_margin 70
}
set slvt_share 0.33
set logic "ref_name !~ FILLER* && ref_name !~ DECAP* && ref_name !~ TAPCELL*"
set total [llength [get_cells -hier -filter $logic]]
set slvt [llength [get_cells -hier -filter "$logic && ref_name =~ *_ASAP7_75t_SL"]]
set swaps 0
for {set pass 0} {$pass < 10} {incr pass} {
  # Gate outputs on the paths are named first, because a swap frees the path ends that find_timing_paths returned.
  set outputs [dict create]
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $margin -group_path_count 200 \
      -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] 1
      }
    }
  }
  set changed 0
  foreach name [dict keys $outputs] {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ICG|fake)} $master]} continue
    # A faster gate shortens its hold paths too.
    if {[get_property $pin slack_min] < 15} continue
    set faster ""
    if {[string match *_ASAP7_75t_R $master]} {
      set faster [regsub {_R$} $master _L]
    } elseif {[string match *_ASAP7_75t_L $master] && $slvt < $slvt_share * $total} {
      set faster [regsub {_L$} $master _SL]
    }
    if {$faster eq "" || ![llength [get_lib_cells -quiet */$faster]]} continue
    replace_cell $cell $faster
    puts "vt swap [get_full_name $cell] $master to $faster"
    if {[string match *_SL $faster]} {
      incr slvt
    }
    incr swaps
    incr changed
  }
  if {!$changed} break
}
puts [format "vt swap: %d cells, super-low Vt %.1f%% of %d" $swaps [expr {100.0 * $slvt / $total}] $total]
check_placement -verbose

# DATABASE
save_stage eco
write_def $build/eco.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/eco.v

# EXTRACTED TIMING AFTER
extract_to $build/eco.spef
read_port_budgets
report_to $reports/eco_summary.txt {
  report_checks -path_delay max -scenes SS -format end -group_path_count 5
  report_checks -path_delay min -scenes FF -format end -group_path_count 5
  report_slacks
  report_design_area
}
report_to $reports/eco_drv.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
