source flow/load.tcl
open_stage cts

set block [ord::get_db_block]

# Register or scan input port behind a scan input, through the buffers that repair put on the way
proc scan_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# CHAINS AS STITCHED
set next [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set source [scan_source $net]
  if {[regexp {^scan_in\[(\d+)\]$} $source -> number]} {
    dict set heads $number [list $inst $net]
  } elseif {[string match SDFH* [[$source getMaster] getName]]} {
    dict set next $source $inst
  } else {
    error "the scan input of [$inst getName] comes from neither a register nor a scan input"
  }
}

set chains [dict create]
foreach number [lsort -integer [dict keys $heads]] {
  lassign [dict get $heads $number] register head_net
  set chain [list $register]
  while {[dict exists $next $register]} {
    set register [dict get $next $register]
    lappend chain $register
  }
  set cell [[driver_of [[$block findBTerm "scan_out\[$number\]"] getNet]] getInst]
  if {[scan_source [[$cell findITerm A] getNet]] ne $register} {
    error "chain $number does not end at scan_out\[$number\]"
  }
  dict set chains $number [list $head_net $cell $chain]
}

proc leaf_hops {chain} {
  set hops 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    incr hops [expr {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]}]
  }
  return $hops
}

# ORDER BY LEAF
# A hop between registers on different leaf nets sees their skew, which at FF takes most of the hold slack of a
# QN-to-SI path. Registers of one leaf net stay together, and the leaves follow each other in the order of their mean
# position along the stitched chain. The first and last register stay, since their scan ports are timed against
# their clocks, and the last one is never a synchroniser's first stage.
set report {}
dict for {number entry} $chains {
  lassign $entry head_net cell chain
  set members [dict create]
  set index 1
  foreach inst [lrange $chain 1 end-1] {
    dict lappend members [[$inst findITerm CLK] getNet] [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {leaf items} $members {
    set rank [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double([llength $items])}]
    lappend ranked [list $rank [lmap item $items {lindex $item 1}]]
  }

  # Within a leaf, each next register is the nearest one left.
  set order [lrange $chain 0 0]
  set here [center [lindex $chain 0]]
  foreach group [lsort -real -index 0 $ranked] {
    set left [lindex $group 1]
    while {[llength $left]} {
      set best 0
      set distance inf
      set index 0
      foreach inst $left {
        lassign [center $inst] x y
        set d [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$d < $distance} {
          set distance $d
          set best $index
        }
        incr index
      }
      set inst [lindex $left $best]
      lappend order $inst
      set here [center $inst]
      set left [lreplace $left $best $best]
    }
  }

  lappend order [lindex $chain end]

  # RESTITCH
  set previous $head_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set input [$cell findITerm A]
  $input disconnect
  $input connect $previous

  puts [format "chain %s: %d registers on %d leaf nets, %d hops between them (%d before), wire %.0f um (%.0f before)" \
    $number [llength $order] [dict size $members] [leaf_hops $order] [leaf_hops $chain] [chain_wire $order] \
    [chain_wire $chain]]
  set clock [clock_source [[[lindex $order 0] findITerm CLK] getNet]]
  set end_cell [expr {[string match INV* [[$cell getMaster] getName]] ? "INVx2" : "BUFx2"}]
  lappend report [list $number $clock [llength $order] $end_cell [chain_wire $order] [[lindex $order 0] getName] [[lindex $order end] getName] $order]
}

# UNLOADED REPAIR BUFFERS
# Buffers that repair put on the old scan hops now drive nothing.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [llength [$output getBTerms]] ||
        [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
}
puts "chains: $removed unloaded buffers removed"

write_chain_report $report

save_stage chains
