# Midway between the early and the late clock arrival at a pin, at one corner, in ps.
proc clock_arrival_at {pin corner {clock core_clk}} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $found $clock $corner]} {
    error "no $clock arrival at $pin at $corner"
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

proc mean_arrival_at {pins corner {clock core_clk}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival_at $pin $corner $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Before routing the edited nets are estimated again. After it, a new net has no parasitics until the next
# extraction, which takes a short net as no wire.
proc update_arrivals {} {
  if {$::clock_parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  worst_slack -max
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins of the registers behind a net, through buffers and clock gates.
proc registers_behind {net} {
  set pins {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[registers_behind $output]
      }
    }
  }
  return $pins
}

proc slice_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match dtu_slice* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc slices_behind {net} {
  set found {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[string match dtu_slice* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    } elseif {[is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm [expr {[is_buffer $inst] ? "Y" : "GCLK"}]] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[slices_behind $output]
      }
    }
  }
  return $found
}

# Takes a buffer out of the tree: its loads move to its input net.
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [loads_of $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Buffers of the tree's cell ahead of one load pin, each placed at the pin.
proc insert_clock_buffer {pin name} {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  $net setSigType CLOCK
  return $net
}

# SLICE CLOCK PINS
# The tree builder clusters the slice clock pins with the top's sinks. In run T15 it fed u_slice3 from a leaf buffer
# at the south-east, and after routing the four slices arrived up to 80 ps apart, which left the fragment inputs of
# u_slice3 83 ps short of hold. The four pins are therefore taken off the built tree and fed by a tree of their own
# from the root net: one buffer midway between the pins in the band, one for each slice column, each driving the two
# pins of its column.
proc clock_root_net {} {
  set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  while {[llength [loads_of $net]] == 1} {
    set inst [[lindex [loads_of $net] 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc place_clock_buffer {name feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Buffers left driving nothing go, up the tree from each net that lost its load.
proc remove_idle_buffers {nets root} {
  set block [ord::get_db_block]
  foreach name [lsort -unique [lmap net $nets {$net getName}]] {
    set net [$block findNet $name]
    while {$net ne "NULL" && $net ne $root && ![llength [loads_of $net]]} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set next [[[$driver getInst] findITerm A] getNet]
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      set net $next
    }
  }
}

proc hang_slices {} {
  set block [ord::get_db_block]
  set root [clock_root_net]
  set pins {}
  foreach slice [slice_names] {
    set pin [[$block findInst $slice] findITerm core_clk]
    lappend pins [list {*}[center_of $pin] $pin]
  }
  set pins [lsort -integer -index 0 $pins]
  set sum_x 0
  set sum_y 0
  foreach entry $pins {
    lassign $entry x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_y [expr {$sum_y / [llength $pins]}]
  set trunk [place_clock_buffer clkbuf_slices $root [expr {$sum_x / [llength $pins]}] $middle_y]

  # Two columns of two pins each, west to east.
  set old_nets {}
  foreach column {0 1} {
    set pair [lrange $pins [expr {2 * $column}] [expr {2 * $column + 1}]]
    set column_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
    set branch [place_clock_buffer clkbuf_slices_$column $trunk $column_x $middle_y]
    foreach entry $pair {
      set pin [lindex $entry 2]
      lappend old_nets [$pin getNet]
      $pin disconnect
      $pin connect $branch
    }
  }

  remove_idle_buffers $old_nets $root
}

# TOP CLOCK GATES
# The tree builder clusters the top's clock gates with one another by their insertion delay more than by their
# place. In a scratch build (run G4) one leaf buffer at the south edge fed gates up to 290 um apart, and the gate of
# u_l2_wr.g_join[0] at the band was reached over 240 um of trunk. Global routing read that trunk 100 ps slower than
# the placement estimate, and 420 registers behind two gates missed hold by up to 119 ps. A gate whose feed from the
# root runs more than 40 um out of its way is taken off the tree and fed from the root net by repeaters every 60 um
# and a chain of 16 delay buffers at the gate, which balance_top_registers then shortens to the slices' target.
proc distance_between {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc hang_gates {} {
  set block [ord::get_db_block]
  set root [clock_root_net]
  set root_at [center_of [driver_of $root]]
  set detour_limit [expr {40 * [$block getDbUnitsPerMicron]}]
  set spacing [expr {60 * [$block getDbUnitsPerMicron]}]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [clock_source $net 1] ne "core_clk"} {
      continue
    }
    set here [center_of $clock_pin]
    set length 0
    while {$net ne $root} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set at [center_of $driver]
      incr length [distance_between $here $at]
      set here $at
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $root} {
      continue
    }
    incr length [distance_between $here $root_at]
    set direct [distance_between [center_of $clock_pin] $root_at]
    if {$length - $direct > $detour_limit} {
      lappend gates [list $inst [expr {double($length) / [$block getDbUnitsPerMicron]}] [expr {double($direct) / [$block getDbUnitsPerMicron]}]]
    }
  }

  set old_nets {}
  set index 0
  foreach entry $gates {
    lassign $entry inst length direct
    set clock_pin [$inst findITerm CLK]
    lassign [center_of $clock_pin] x y
    lappend old_nets [$clock_pin getNet]
    $clock_pin disconnect
    lassign $root_at root_x root_y
    set segments [expr {max(1, int(ceil(double([distance_between [list $x $y] $root_at]) / $spacing)))}]
    set feed $root
    for {set step 1} {$step <= $segments} {incr step} {
      set step_x [expr {$root_x + ($x - $root_x) * $step / $segments}]
      set step_y [expr {$root_y + ($y - $root_y) * $step / $segments}]
      set feed [place_clock_buffer clkbuf_gate_${index}_$step $feed $step_x $step_y]
    }
    for {set step 0} {$step < 16} {incr step} {
      set feed [place_clock_buffer clkdelay_gate_${index}_$step $feed $x $y]
    }
    $clock_pin connect $feed
    puts [format "clock gates: %s fed from the root, its feed ran %.1f um against %.1f um direct" [$inst getName] \
      $length $direct]
    incr index
  }

  remove_idle_buffers $old_nets $root
  puts "clock gates: [llength $gates] gates hung on the root"
}

# LEAF BUFFERS AT THEIR REGISTERS
# The tree builder spreads the leaf buffers of the small reg_clk tree on the grid of its H-tree, not at their
# registers, and left four of them 87 to 110 um from their farthest register. In run F3 the leaf of
# u_regs.host_wdata[9] stood 93 um from it, and sign-off read 75.5 ps of clock slew at typical on 22 pins, against
# 60 ps. A leaf buffer whose farthest register is more than 45 um away moves to the middle of its registers' span.
proc place_leaf_buffers {} {
  set block [ord::get_db_block]
  set limit [expr {45 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [loads_of $output]
    set registers 0
    foreach sink $sinks {
      if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers || $registers != [llength $sinks]} {
      continue
    }
    set here [center_of [$inst findITerm Y]]
    set xs [lmap sink $sinks {lindex [center_of $sink] 0}]
    set ys [lmap sink $sinks {lindex [center_of $sink] 1}]
    set farthest [tcl::mathfunc::max {*}[lmap sink $sinks {distance_between $here [center_of $sink]}]]
    if {$farthest <= $limit} {
      continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setLocation $x $y
    puts [format "leaf buffers: %s moved to %.1f %.1f, its farthest register was %.1f um away" [$inst getName] \
      [microns $x] [microns $y] [microns $farthest]]
    incr moved
  }
  puts "leaf buffers: $moved moved"
}

# Delay buffers ahead of the slices' trunk buffer, while the slices' registers stay ahead of the top's.
proc delay_slices {} {
  set latency [slice_latency SS]
  set top [mean_clock_arrival core_clk SS]
  set count 0
  update_arrivals
  while {$count < 20} {
    set net [insert_clock_buffer clkbuf_slices/A clkdelay_slices_$count]
    update_arrivals
    set after [expr {[mean_arrival_at [slice_clock_pins] SS] + $latency}]
    if {$after > $top} {
      remove_clock_buffer [[driver_of $net] getInst]
      update_arrivals
      break
    }
    incr count
  }
  puts [format "slice clock: %d delay buffers, slice registers at %.1f ps against the top's %.1f ps at SS" $count \
    [expr {[mean_arrival_at [slice_clock_pins] SS] + $latency}] $top]
}

# TOP REGISTERS AGAINST THE SLICES
# The tree builder balances the top's registers to the slowest register of the slice, as its views give it, and its
# delay chains overshoot as well. The top's registers arrived 100 ps after the slices' at SS and 60 ps after at FF
# (run T13), which cost hold from the slices into the top and setup the other way. The mean arrival at the slice's
# registers, measured on the routed slice from its clock pin, is the target. Chains of single-load buffers that feed
# no slice are shortened, from the root down, while the registers behind them are late by more than half a buffer
# at both corners.
proc slice_latency {corner} {
  return [lindex [slice_latency_file $corner] 0]
}

# Registers of one slice that the mean arrival counts.
proc slice_registers {} {
  return [lindex [slice_latency_file SS] 1]
}

proc slice_latency_file {corner} {
  set stream [open $::env(SLICE_DIR)/dtu_slice_$corner.latency]
  set fields [string trim [read $stream]]
  close $stream
  if {[llength $fields] != 2 || ![string is double [lindex $fields 0]] || ![string is integer [lindex $fields 1]]} {
    error "unexpected contents of dtu_slice_$corner.latency: $fields"
  }
  return $fields
}

proc slice_clock_pins {} {
  return [lmap slice [slice_names] {string cat $slice/core_clk}]
}

proc slice_target {corner {clock core_clk}} {
  return [expr {[mean_arrival_at [slice_clock_pins] $corner $clock] + [slice_latency $corner]}]
}

# Chains of buffers, each the one load of the one before, that feed no slice, listed from the root down.
proc delay_chains {} {
  set block [ord::get_db_block]
  set chains {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
        continue
      }
      set chain [list $inst]
      set output [[$inst findITerm Y] getNet]
      while {[llength [loads_of $output]] == 1} {
        set next [[lindex [loads_of $output] 0] getInst]
        if {![is_buffer $next]} {
          break
        }
        lappend chain $next
        set output [[$next findITerm Y] getNet]
      }
      if {[llength $chain] > 1 && ![llength [slices_behind $output]]} {
        lappend chains [list $chain $output]
      }
      lappend queue $output
    }
  }
  return $chains
}

proc balance_top_registers {} {
  update_arrivals
  foreach corner {SS FF} {
    set target($corner) [slice_target $corner]
  }
  puts [format "top tree: slice registers at %.1f ps (SS) and %.1f ps (FF)" $target(SS) $target(FF)]
  foreach entry [delay_chains] {
    lassign $entry chain output
    set registers [registers_behind $output]
    if {![llength $registers]} {
      continue
    }
    set removed 0
    while {[llength $chain] > 1} {
      # The buffer nearest the one before it goes, which adds the least wire.
      set pick 1
      set nearest ""
      for {set index 1} {$index < [llength $chain]} {incr index} {
        lassign [[lindex $chain $index] getLocation] x y
        lassign [[lindex $chain [expr {$index - 1}]] getLocation] before_x before_y
        set distance [expr {abs($x - $before_x) + abs($y - $before_y)}]
        if {$nearest eq "" || $distance <= $nearest} {
          set nearest $distance
          set pick $index
        }
      }
      set last [lindex $chain $pick]
      set name [$last getName]
      set late_ss [expr {[mean_arrival_at $registers SS] - $target(SS)}]
      set late_ff [expr {[mean_arrival_at $registers FF] - $target(FF)}]
      set step_ss [expr {[clock_arrival_at $name/Y SS] - [clock_arrival_at $name/A SS]}]
      set step_ff [expr {[clock_arrival_at $name/Y FF] - [clock_arrival_at $name/A FF]}]
      if {$late_ss < $step_ss / 2 || $late_ff < $step_ff / 2} {
        break
      }
      remove_clock_buffer $last
      set chain [lreplace $chain $pick $pick]
      update_arrivals
      incr removed
    }
    puts [format "top tree: chain to %s, %d registers, %d buffers removed, now %+.1f ps (SS) and %+.1f ps (FF)" \
      [[lindex $chain end] getName] [llength $registers] $removed \
      [expr {[mean_arrival_at $registers SS] - $target(SS)}] [expr {[mean_arrival_at $registers FF] - $target(FF)}]]
  }
}
