# The pins of every signal and clock net, with the master, place and orientation of each pin's instance.
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Nets that are new or whose pins changed or moved since the state was taken.
proc changed_nets {before} {
  set names {}
  dict for {name pins} [net_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Only the wires of changed nets are removed, so that the reroute keeps the clock tree and every other route as
# the flow left them. A full reroute in run T14 took the clock branch to u_slice3 from 19.5 to 41.2 fF, and hold at
# the L2 write registers fell to -70.9 ps.
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The named nets get placement estimates, every other net its extracted parasitics from the routed layout.
proc mixed_parasitics {spef names} {
  set list $::build/eco_estimated_nets.txt
  set stream [open $list w]
  puts $stream [join $names \n]
  close $stream
  # The estimate is written as one file a corner, NAME_CORNER.spef.
  estimate_parasitics -placement -spef_file $::build/eco_estimate.spef
  foreach corner $::env(FLOW_CORNERS) {
    set mixed $::build/eco_mixed_$corner.spef
    puts [exec python3 flow/spef_merge.py $spef $::build/eco_estimate_$corner.spef $list $mixed]
    read_spef -corner $corner $mixed
  }
}

# Runs a script with the signal wires that design-rule repair should assume. Placement estimates of the top's long
# nets read 0.75 of their extracted slew on the ECO database of run T16, and at a 20% margin none of its 33 slew misses
# showed. With twice the wire resistance and 0.22 fF/um they read 1.08 of it, and 28 of the 33 show. Timing repair
# keeps the kit's values.
proc with_long_wire_rc {script} {
  set_wire_rc -signal -resistance 0.0646 -capacitance 0.22
  uplevel 1 $script
  source $::platform/setRC.tcl
}

# PORT BUDGETS IN THE FLAT DESIGN
# The top's sign-off counts its port budgets from the mean clock arrival at the top's own registers, and flat timing
# from the mean over the slices' registers as well. In run F2 the flat reference came 9.3 ps ahead of the top's at
# FF, and an L2 input that met the top's hold by 8.5 ps missed flat by 0.75 ps. The flat mean is the top's and the
# slices' means weighted by their register counts, and the offset of each corner is the top's reference against it.
proc flat_reference_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set reference [lindex [at_mean_arrival $clock] 3]
  set rising [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
  set top_count [dict size $pins]
  set slice_count [expr {[llength [slice_names]] * [slice_registers]}]
  set offsets {}
  dict for {corner mean} $means {
    set top_mean [sta::time_sta_ui $mean]
    set slice_mean [slice_target $corner $clock]
    set flat_mean [expr {($top_count * $top_mean + $slice_count * $slice_mean) / ($top_count + $slice_count)}]
    set top_reference [sta::time_sta_ui [dict get $rising $name $corner]]
    puts [format "%s at %s: top reference %.1f ps, flat mean %.1f ps (top %.1f ps over %d registers, slices %.1f ps\
      over %d)" $name $corner $top_reference $flat_mean $top_mean $top_count $slice_mean $slice_count]
    dict set offsets $corner [expr {$top_reference - $flat_mean}]
  }
  return $offsets
}

# Runs a hold repair with the minimum port delays of the clock moved by the worst offset over the corners, so that
# the repair meets both references. An input counts from the earlier one, an output from the later one. The delays
# return to the constraints' values afterwards.
proc with_flat_port_reference {clock script} {
  set offsets [dict values [flat_reference_offsets $clock]]
  set input_delay [expr {-max(0.0, [tcl::mathfunc::max {*}$offsets])}]
  set output_delay [expr {min(0.0, [tcl::mathfunc::min {*}$offsets])}]
  # The register port and its scan chain are clocked by reg_clk, which reaches no slice.
  set skip {core_clk reg_clk core_rst_n reg_rst_n}
  if {$clock eq "core_clk"} {
    lappend skip reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* {scan_in\[18\]} {scan_out\[18\]}
  }
  foreach direction {inputs outputs} {
    set ports {}
    foreach port [all_$direction] {
      set kept 1
      foreach pattern $skip {
        if {[string match $pattern [get_full_name $port]]} {
          set kept 0
        }
      }
      if {$kept} {
        lappend ports $port
      }
    }
    set $direction $ports
  }
  puts [format "%s: minimum input delay %.1f ps, output delay %.1f ps on %d inputs and %d outputs" $clock \
    $input_delay $output_delay [llength $inputs] [llength $outputs]]
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -min -add_delay $input_delay $inputs
  set_output_delay {*}$reference -min -add_delay $output_delay $outputs
  uplevel 1 $script
  set_input_delay {*}$reference -min -add_delay 0 $inputs
  set_output_delay {*}$reference -min -add_delay 0 $outputs
}

# FRAGMENT INPUTS THROUGH THE SLICE VIEW
# The slice's timing view gives each input pin one setup value, whatever the slew at the pin. In run F18 the top
# read frag3_depth[129] at +37.0 ps through the view and flat timing at -35.6 ps, 72.6 ps apart, 18.4 ps of it from
# the two references. Setup repair and Vt swaps at the top therefore count the fragment inputs 70 ps later than
# their 400 ps budget, and a margin of 0 sets the budget back.
proc fragment_margin {margin} {
  set inputs [get_ports -filter "direction == input" frag*]
  set_input_delay {*}[at_mean_arrival core_clk] -max [expr {400 + $margin}] $inputs
}

# FUNC HOLD
# Flat timing of run M1 read hold from the slices' outputs into u_bounds up to 28 ps worse at FF than the top did
# with the slices' views. The slices' early arcs are therefore taken 10 points faster here. Shift paths (QN to SI)
# are repaired with the func paths, so scan_en is free for hold.
proc repair_func_hold {hold_margin setup_margin buffer_percent} {
  set_timing_derate -early -cell_delay 0.85 [get_cells u_slice*]
  unset_case_analysis [get_ports scan_en]
  with_flat_port_reference core_clk {
    repair_hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $buffer_percent
  }
  set_case_analysis 0 [get_ports scan_en]
  set_timing_derate -early -cell_delay 0.95 [get_cells u_slice*]
}

# Only the nets that changed since the state was taken lose their wires. Global routing gives every net new guides,
# and the detailed router keeps the wires that it finds and routes the rest. Incremental global routing of the
# changed nets alone took over 25 minutes of maze routing without an end (run T15).
# A pin of a net that kept its wire can be left without an access point next to a new cell, and the router then
# stops (DRT-1231, u_xlat.op_mask[2] SE in run T16). A second detailed_route in the same session then left 3,657
# violations that no iteration cleared, so the pin's net is listed, and flow/top_eco_route.sh runs the session
# again with that net's wire removed too. The handled stop is logged as a reroute line, not as an error.
proc route_changed_nets {nets_before label} {
  set block [ord::get_db_block]
  set reports $::build/reports
  set changed [changed_nets $nets_before]
  puts "$label: [llength $changed] changed nets, [destroy_wires $changed] wires removed"
  puts "reroute: [llength [unrouted_nets]] nets without wires"

  # The kept wires already hold their tracks, so the 25% reserve of the flow counts them twice where the ECO's
  # buffers crowd the port rows (GRT-0116 in run F5). The reserve is lowered only while overflow is left with it,
  # which the router reports as GRT-0115. Its congestion report is no guide: run P6b found one written where the
  # router reported no overflow.
  foreach adjustment {0.25 0.15 0.05} {
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $adjustment
    tee -variable output -quiet [list global_route -allow_congestion -congestion_iterations 30 -verbose \
      -congestion_report_file $reports/eco_congestion.rpt]
    puts -nonewline $output
    if {![string match *GRT-0018* $output]} {
      error "reroute: no global routing result in the router's output"
    }
    if {![string match {*GRT-0115*} $output]} {
      break
    }
    if {$adjustment == 0.05} {
      error "reroute: overflow left with a layer reserve of $adjustment"
    }
    puts "reroute: overflow left with a layer reserve of $adjustment, routed again with less"
  }

  set retry_list $::build/eco_route_nets.txt
  if {[file exists $retry_list]} {
    set stream [open $retry_list]
    set listed [split [string trim [read $stream]] \n]
    close $stream
    puts "reroute: [destroy_wires $listed] more wires removed for pins without access"
  }
  set failed [catch {tee -variable output -quiet \
    [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]} message]
  set found [regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output -> pin]
  if {$failed && $found} {
    regsub -all {\[ERROR DRT-1231\]} $output {reroute: stopped with DRT-1231:} output
  }
  puts -nonewline $output
  if {$failed && $found} {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "reroute: no pin $pin in the database"
    }
    set stream [open $retry_list a]
    puts $stream [[$iterm getNet] getName]
    close $stream
    puts "reroute: [[$iterm getNet] getName] is listed for the next session"
    exit 3
  } elseif {$failed} {
    error $message
  }
}

# The router reads the slice without its M6 obstruction (see load.tcl). After routing, the master gets it back from
# the slice's LEF, so that the database's slice is the slice's LEF.
proc slice_m6_rects {} {
  set stream [open $::env(SLICE_DIR)/dtu_slice.lef]
  set text [read $stream]
  close $stream
  if {![regexp {\n  OBS\n(?:.*\n)*?    LAYER M6 ;\n((?:     RECT [^\n]*\n)+)} $text -> rects]} {
    error "no M6 obstruction in $::env(SLICE_DIR)/dtu_slice.lef"
  }
  return [string map {; ""} $rects]
}

proc restore_slice_m6 {} {
  set master [[ord::get_db] findMaster dtu_slice]
  set m6 [[ord::get_db_tech] findLayer M6]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {- x1 y1 x2 y2} [slice_m6_rects] {
    odb::dbBox_create $master $m6 {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
}

