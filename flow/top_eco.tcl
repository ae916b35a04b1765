source flow/load.tcl
source flow/checks.tcl
source flow/eco_steps.tcl
set ::clock_tree_built 1
open_stage final

set signal_layers $::env(SIGNAL_LAYERS)
set_routing_layers -signal $signal_layers -clock [regsub {^M\d} $signal_layers M4]
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set reports $::build/reports
set block [ord::get_db_block]

# EXTRACTED TIMING BEFORE
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/final.spef
}
report_to $reports/eco_before.txt {
  report_slacks
}

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# REGISTER CLOCK DELAY
# In shift the tester drives both clock pins from one source, so the reg_clk tree must reach its registers when the
# core_clk tree reaches the top's registers. Run M1 had it 340 ps early, and shift hold from u_regs.request_level
# into its synchroniser missed by 332 ps. Buffers of the tree's own cell go in at the port until the means agree.
proc insert_clock_delay {index} {
  set loads [get_pins -of_objects [get_nets reg_clk] -filter direction==input]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -buffer_name regclk_delay_$index \
    -net_name regclk_delay_net_$index
  # insert_buffer may append a number to the net name, so the net is found from a load.
  [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]] setSigType CLOCK
}
# Each buffer adds about 20 ps, and the chain stops within 12 ps of the core_clk mean.
set core_mean [mean_clock_arrival core_clk SS]
set start_mean [mean_clock_arrival reg_clk SS]
set reg_mean $start_mean
set count 0
while {$reg_mean < $core_mean - 12 && $count < 40} {
  insert_clock_delay $count
  set reg_mean [mean_clock_arrival reg_clk SS]
  incr count
}
puts [format "reg_clk delay: %d buffers, mean arrival %.1f ps against core_clk %.1f ps (was %.1f)" $count $reg_mean \
  $core_mean $start_mean]

# DESIGN RULES
repair_design -slew_margin 10 -cap_margin 10

# HOLD
# Flat timing of run M1 read hold from the slices' outputs into u_bounds up to 28 ps worse at FF than the top did
# with the slices' views. The slices' early arcs are therefore taken 10 points faster here.
set_timing_derate -early -cell_delay 0.85 [get_cells u_slice*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early -cell_delay 0.95 [get_cells u_slice*]

# SETUP
# The whole top is routed again after the ECO, so setup repair may also buffer: the scan inputs, which enter east of
# the register port, reach the west slices over about 250 um and missed by 61 ps at global routing in run T11.
repair_timing -setup -setup_margin 15 -skip_gate_cloning -max_passes 50

# LEGALIZATION
# Only the new and resized cells move.
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend new_cells $name
  }
}
puts "top ECO: [llength $new_cells] new or resized cells"
legalize_only $new_cells

report_to $reports/eco_func_summary.txt {
  report_slacks
  report_design_area
}
save_stage eco_func
