source flow/load.tcl
open_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]

# CHAINS OF THIS LEVEL
# Chain number and the clock port of its registers. The top's chains 0 to 15 run through the slices' own scan ports.
if {$level eq "dtu_slice"} {
  set chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
} else {
  set chains {16 core_clk 17 core_clk 18 reg_clk}
}

# REGISTERS BY DOMAIN
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "[$inst getName] has no clock port behind its clock pin"
  }
  dict lappend flops $clock $inst
}
dict for {clock insts} $flops {
  puts "scan: [llength $insts] registers on $clock"
}
foreach clock [dict keys $flops] {
  if {$clock ni [dict values $chains]} {
    error "registers on $clock have no chain"
  }
}

# ORDER BY LOCATION
# The scan pins are on the north edge at both levels. The registers of a domain are cut into stripes of equal count
# from west to east, one a chain. A chain runs south through the west half of its stripe in bands of 5.4 um and
# comes back north through the east half, in a serpentine within each band, so that it starts and ends near its pins.
set die_top [microns [[$block getDieArea] yMax]]

proc by_x {insts} {
  set keyed [lmap inst $insts {list [lindex [center $inst] 0] $inst}]
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

proc snake {insts direction} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {int(($::die_top - $y) / 5.4)}]
    lappend keyed [list [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}] $inst]
  }
  # lsort is stable: by position along the band, then by band.
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# Clock gate in front of a register, or the clock port for an ungated one.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set source [$driver getInst]
      }
    }
    if {[$source findITerm CLK] ne "NULL"} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# At the top, registers behind one clock gate stay together, in the order of the first of them along the
# serpentine. Each gate gets a subtree of its own, and there a chain that hops between subtrees at every register
# collected their skew as thousands of hold misses on SI. The slice keeps the plain serpentine, which routes with
# less wire.
proc by_gate {chain} {
  if {$::level eq "dtu_slice"} {
    return $chain
  }
  set rank [dict create]
  set keyed {}
  foreach inst $chain {
    set gate [clock_gate $inst]
    if {![dict exists $rank $gate]} {
      dict set rank $gate [dict size $rank]
    }
    lappend keyed [list [dict get $rank $gate] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

set order [dict create]
foreach clock [lsort -unique [dict values $chains]] {
  set numbers [dict keys [dict filter $chains value $clock]]
  set sorted [by_x [dict get $flops $clock]]
  set total [llength $sorted]
  set count [llength $numbers]
  set first 0
  foreach number $numbers {
    set index [lsearch $numbers $number]
    set last [expr {($index + 1) * $total / $count}]
    set stripe [lrange $sorted $first [expr {$last - 1}]]
    set first $last
    set half [expr {[llength $stripe] / 2}]
    set chain [by_gate [concat [snake [lrange $stripe 0 [expr {$half - 1}]] 1] [snake [lrange $stripe $half end] -1]]]

    # The chain must not end on a synchroniser's first stage, which would put scan_out on a crossing. The last
    # other register moves to the end instead.
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [stage1 [lindex $chain $end]]} {
      incr end -1
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    dict set order $number $chain
  }
}

# STITCH
# SDFH has only QN, so every register inverts the stream once. The cell at scan_out, a buffer from the RTL's tie,
# becomes an inverter on a chain of odd length, so that each chain gives out what it takes in.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_cell {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$name has no driving cell"
}

set report {}
set ties {}
dict for {number chain} $order {
  set previous [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set cell [output_cell "scan_out\[$number\]"]
  set input [$cell findITerm A]
  if {$input eq "NULL"} {
    error "scan_out\[$number\] is driven by [[$cell getMaster] getName], not by a buffer"
  }
  lappend ties [$input getNet]
  $input disconnect
  set inverted [expr {[llength $chain] % 2}]
  set vt [lindex [split [[$cell getMaster] getName] _] end]
  set master [$db findMaster [expr {$inverted ? "INVx2_ASAP7_75t_$vt" : "BUFx2_ASAP7_75t_$vt"}]]
  $cell swapMaster $master
  [$cell findITerm A] connect $previous
  lassign [center [lindex $chain end]] x y
  $cell setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]

  lappend report [list $number [dict get $chains $number] [llength $chain] [expr {$inverted ? "INVx2" : "BUFx2"}] \
    [chain_wire $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] $chain]
}

# The tie cell that held the scan outputs low goes once nothing else reads it, with any buffer in between.
foreach net [lsort -unique $ties] {
  while {$net ne "NULL"} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} {
      break
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# CHECKS
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [[$inst findITerm SI] getNet]
    if {$si eq [[$inst findITerm QN] getNet]} {
      error "[$inst getName] is in no chain"
    }
  }
}
set stitched [tcl::mathop::+ {*}[lmap line $report {lindex $line 2}]]
set registers [tcl::mathop::+ {*}[lmap insts [dict values $flops] {llength $insts}]]
if {$stitched != $registers} {
  error "$stitched of $registers registers stitched"
}

write_chain_report $report

save_stage stitch
