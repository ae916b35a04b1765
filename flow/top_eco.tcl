source flow/load.tcl
source flow/checks.tcl
source flow/eco_steps.tcl
source flow/top_eco_steps.tcl
source flow/top_clock.tcl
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
read_port_budgets
report_to $reports/eco_before.txt {
  report_slacks
}

remove_fillers

# Changes are tracked from here, since only the changed nets are routed again.
set nets_before [net_state]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# TOP REGISTERS AGAINST THE SLICES
# The tree stage balanced them on placement estimates. Routing moves both, so the balance is repeated on the
# extracted layout.
set ::clock_parasitics spef
balance_top_registers
delay_slices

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

# GATED PORT REGISTERS
# The tree builder balances a gated subtree only to its gate, and the L2 write data registers behind their gate were
# clocked 63 ps ahead of the core_clk mean, against the 50 ps that the port registers may differ (run T11). Each gate
# whose port registers arrive more than 20 ps early gets buffers of the tree's cell at its output until they are
# within 8 ps.
# Clock gate or, for an ungated pin, clock port behind a clock pin.
proc upstream_gate {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return [get_full_name [get_ports -quiet -of_objects $net]]
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {![llength $input]} {
      return ""
    }
    set net [get_nets -of_objects $input]
  }
  return ""
}
# Midway between the latest arrival (slow corner) and the earliest (fast corner). Port registers are compared
# with all registers of core_clk on this same measure.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}
set l2_inputs [get_ports {l2_rd_req_ready l2_rd_rsp_valid l2_rd_rsp_data* l2_rd_rsp_id* l2_rd_rsp_last l2_wr_ready}]
set l2_outputs [get_ports {l2_rd_req_valid l2_rd_req_addr* l2_rd_req_len* l2_rd_req_id* l2_rd_rsp_ready l2_wr_valid
  l2_wr_addr* l2_wr_data* l2_wr_strb* l2_wr_last}]
set port_cells [concat [get_cells -quiet -of_objects [get_fanout -from $l2_inputs -endpoints_only -flat]] \
  [get_cells -quiet -of_objects [get_fanin -to $l2_outputs -startpoints_only -flat]]]
set gated [dict create]
foreach cell [lsort -unique [lmap cell $port_cells {get_full_name $cell}]] {
  set clock [get_pins -quiet $cell/CLK]
  if {![llength $clock]} continue
  set gate [upstream_gate $clock]
  if {[llength [get_cells -quiet $gate]]} {
    dict lappend gated $gate $clock
  }
}
set core_clocks {}
foreach pin [get_pins -hier */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDF* [get_property $cell ref_name]] && [upstream_gate $pin] ne "reg_clk"} {
    lappend core_clocks $pin
  }
}
# The arrivals come from the extraction of the final stage, where a net that the tree steps above changed has no
# wire. In run P6c they shortened the branch to the two L2 gates, the registers behind them read 111 ps early, and
# the five buffers put in here (54 and 76 ps, run P9) left 512 port registers 62 ps late at sign-off. A gate whose
# branch this session changed is therefore left as it is.
proc branch_nets {pin} {
  set names {}
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 60 && [llength $net]} {incr depth} {
    lappend names [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set input [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/A]
    if {![llength $input]} break
    set net [get_nets -of_objects $input]
  }
  return $names
}
set changed_clock_nets [changed_nets $nets_before]
set core_mean [mean_arrival $core_clocks]
dict for {gate clocks} $gated {
  set changed_branch [lmap name [branch_nets [get_pins $gate/CLK]] {
    expr {$name in $changed_clock_nets ? $name : [continue]}
  }]
  if {[llength $changed_branch]} {
    puts "gate $gate: [llength $clocks] port registers, left as it is, since its branch changed here\
      ([lindex $changed_branch 0])"
    continue
  }
  set start [mean_arrival $clocks]
  set count 0
  while {[mean_arrival $clocks] < $core_mean - 20 && $count < 4} {
    set output [get_nets -of_objects [get_pins $gate/GCLK]]
    set loads [get_pins -of_objects $output -filter direction==input]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -buffer_name gatedelay_${count}_[regsub -all {\W} $gate _]
    [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]] setSigType CLOCK
    incr count
    if {[mean_arrival $clocks] >= $core_mean - 8} break
  }
  puts [format "gate %s: %d port registers, %d buffers, mean %.1f ps (was %.1f) against %.1f ps" $gate \
    [llength $clocks] $count [mean_arrival $clocks] $start $core_mean]
}

# FAR CLOCK SINKS
# A register that placement took far from its leaf buffer sees a slow clock edge: u_xlat.rsp_valid[1] stood 80 um
# from its leaf and saw 79.6 ps at typical, against the 60 ps that a clock pin may see (run T11). Such a register
# moves to the nearest leaf buffer of the same gating. So does a register that stands more than 20 um from its own
# leaf where another leaf of its gating is less than half as far: this step left u_l2_wr.g_join[0].u_join.row_data[40]
# and [41] 36 um from a leaf whose other ten registers it had moved, and in run A13 the reroute of that net gave them
# 75.3 ps at typical.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set blocks [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {[[$iterm getInst] getMaster] isBlock}]
  if {1 in $blocks} continue
  dict lappend leaves [upstream_gate [get_pins [$inst getName]/Y]] $inst
}
set moved 0
set far [expr {20 * [$block getDbUnitsPerMicron]}]
set left {}
foreach pin [get_pins -hier */CLK] {
  if {[get_property $pin direction] ne "input"} continue
  set cell [get_cells -of_objects $pin]
  if {![string match SDF* [get_property $cell ref_name]]} continue
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  set own_driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$own_driver eq "NULL"} continue
  lassign [[$own_driver getInst] getLocation] own_x own_y
  set own [expr {abs($own_x - $x) + abs($own_y - $y)}]
  set slow [expr {[get_property $pin slew_max] >= 45}]
  if {!$slow && $own <= $far} continue
  set gate [upstream_gate $pin]
  if {![dict exists $leaves $gate]} continue
  set best ""
  foreach leaf [dict get $leaves $gate] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {!$slow && [lindex $best 0] >= $own / 2} continue
  set leaf [lindex $best 1]
  set iterm [$inst findITerm CLK]
  set old [[$iterm getNet] getName]
  lappend left [$iterm getNet]
  $iterm disconnect
  $iterm connect [[$leaf findITerm Y] getNet]
  puts [format "clock sink %s: %s to %s, %.1f um" [get_full_name $cell] $old [$leaf getName] \
    [microns [lindex $best 0]]]
  incr moved
}
remove_idle_buffers $left [clock_root_net]
puts "far clock sinks: $moved moved"

# PORT CELLS
# The scan stitch leaves the cell at each scan_out next to its chain's last register, and scan_out[16] then drove
# 286 um from the band to its pin, 365 ps at SS after the reroute (run T18), a net that repair_design left as it
# was. A port's own buffer or inverter that stands more than 20 um from its pin moves to the pin, and the legalizer
# takes it to the nearest free site. The long wire is then a net inside the top, which repair_design buffers.
set core [$block getCoreArea]
set moved_port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  # Clock ports keep their trees.
  if {"CLOCK" in [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getSigType]}}]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  lassign [$inst getLocation] cell_x cell_y
  if {abs($cell_x - $x) + abs($cell_y - $y) < 20 * [$block getDbUnitsPerMicron]} continue
  puts [format "port cell %s of %s: %.1f um from its pin" [$inst getName] [$bterm getName] \
    [microns [expr {abs($cell_x - $x) + abs($cell_y - $y)}]]]
  $inst setLocation $x $y
  lappend moved_port_cells [$inst getName]
}
puts "port cells: [llength $moved_port_cells] moved to their pins"

# DESIGN RULES
with_long_wire_rc {
  repair_design -slew_margin 10 -cap_margin 10
}

# Flat timing counts the port budgets from the mean clock arrival over the slices' registers as well, and an L2
# input path that the top's sign-off passed missed there by 2.1 ps (run T19), so setup keeps a margin of 30 ps
# through the repairs.
set setup_margin 30

# HOLD
repair_func_hold 3 $setup_margin 10

# SETUP
# The whole top is routed again after the ECO, so setup repair may also buffer.
fragment_margin 70
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -max_passes 50
fragment_margin 0

# LEGALIZATION
# Only the new and resized cells move.
proc changed_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || [dict get $::before $name] ne [[$inst getMaster] getName]} {
      lappend names $name
    }
  }
  return $names
}
set new_cells [changed_cells]
puts "top ECO: [llength $new_cells] new or resized cells"

# A port cell stands FIRM beside its pin, so one that the repairs sized up is legalized with the rest and fixed
# again after it (input1094 to BUFx6f over its neighbour in run A13).
proc legalize_with_resized_port_cells {names} {
  set firm {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  legalize_only $names
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
}
legalize_with_resized_port_cells [concat $new_cells $moved_port_cells]

# SECOND SETUP PASS
# The repairs above saw no wire on the nets that they made, and the legalizer may take a buffer far from its net, so
# setup, hold and design rules are repaired once more. The nets that will be routed again are estimated from the
# placement, and every other net keeps its extracted parasitics.
with_long_wire_rc {
  mixed_parasitics $build/final.spef [changed_nets $nets_before]
  repair_design -slew_margin 20 -cap_margin 20
}
mixed_parasitics $build/final.spef [changed_nets $nets_before]
report_to $reports/eco_func_estimate.txt {
  report_slacks
}
fragment_margin 70
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -max_passes 50
fragment_margin 0
repair_func_hold 3 $setup_margin 10

# AREA RECOVERY
# repair_timing -recover_power stops with signal 11 on this database, so the large repeaters are sized down here.
# Only repeaters whose nets keep their extracted wires are tried, and a change stays where the setup slack through
# the cell keeps the margin and no load sees over 80% of the slew limit. Repeaters that lead to a slice pin stay,
# because the top sees that pin through the slice's view (see fragment_margin): in run A12 the broadcast fill bus,
# sized down, left u_slice3's hub inputs +0.24 ps flat.
proc leads_to_slice {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return 1
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}
set changed_before_recovery [changed_nets $nets_before]
set estimated [dict create]
foreach name $changed_before_recovery {
  dict set estimated $name 1
}
set slew_ceiling [expr {0.8 * 320}]
set downsized 0
set tried 0
set area_before [rsz::design_area]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx(12f|16f)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] eq "CLOCK"} continue
  if {[dict exists $estimated [$output getName]] || [dict exists $estimated [$input getName]]} continue
  if {[leads_to_slice $output]} continue
  set name [$inst getName]
  set pin [get_pins $name/Y]
  if {[get_property $pin slack_max] < $setup_margin + 40} continue
  incr tried
  replace_cell $name BUFx6f_ASAP7_75t_$vt
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter direction==input]
  set slew [tcl::mathfunc::max 0 {*}[lmap load $loads {get_property $load slew_max}]]
  if {[get_property $pin slack_max] < $setup_margin || [get_property [get_pins $name/A] slack_max] < $setup_margin \
    || $slew > $slew_ceiling} {
    replace_cell $name $master
  } else {
    incr downsized
  }
}
puts [format "area recovery: %d of %d repeaters sized down to BUFx6f, %.1f um2" $downsized $tried \
  [expr {([rsz::design_area] - $area_before) * 1e12}]]

set new_cells [changed_cells]
puts "top ECO, second pass: [llength $new_cells] new or resized cells"
legalize_with_resized_port_cells $new_cells

report_to $reports/eco_func_summary.txt {
  report_slacks
  report_design_area
}

set changed [changed_nets $nets_before]
puts "top ECO: [llength $changed] changed nets, [destroy_wires $changed] wires removed"
save_stage eco_func
