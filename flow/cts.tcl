source flow/load.tcl
open_stage placed

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE)
# The platform's clock wire is 51 ohm/um. The tree is routed on M5 and up, so it is estimated as M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers that they talk
# to. Their clock pins are taken off the root for the build and hung on the register tree after it.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match dtu_slice* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] in {core_clk reg_clk}} {
      lappend macro_pins [list $iterm [[lindex [$net getBTerms] 0] getName]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_pins] macro clock pins taken off the root"

# TREE
# Without -dont_use_dummy_load the builder stops with CTS-0118: it finds no physical master for its dummy cell.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# HANG THE MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own at its clock pins, fed from the net that feeds the nearest leaf buffer of the
# ungated register tree, so that it is clocked with the leaf registers rather than a level later.
set leaf_inputs [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set port [clock_source $net 1]
  if {$port eq ""} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
      dict set leaf_inputs $port [$buffer getName] [list [[$buffer findITerm A] getNet] \
        [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]]
    }
  }
}

set macro_nets [dict create]
foreach entry $macro_pins {
  lassign $entry iterm port
  set role [expr {[[$iterm getMTerm] getName] eq "wclk" ? "write" : "read"}]
  dict lappend macro_nets [list [[$iterm getInst] getName] $port $role] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set write_buffers [dict create]
set index 0
dict for {key iterms} $macro_nets {
  lassign $key name port role
  set macro [[lindex $iterms 0] getInst]
  set pin [[lindex $iterms 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$macro getBBox]
  set outside [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2000 : [$box xMax] + 500}]

  set best ""
  set distance inf
  dict for {leaf entry} [dict get $leaf_inputs $port] {
    lassign $entry net leaf_x leaf_y
    set d [expr {abs($leaf_x - $outside) + abs($leaf_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_${index}_$port]
  set output [odb::dbNet_create $block clknet_macro_${index}_$port]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  $buffer setLocation $outside [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on [$buffer getName], fed from %s, %.1f um from the nearest leaf buffer" $name \
    [$best getName] [microns $distance]]
  if {$role eq "write"} {
    dict set write_buffers $buffer [list $name $port]
  }
  incr index
}

# WRITE CLOCKS
# The register files hold their write inputs for 50 ps after wclk. Clocked with the leaf registers, each write-data
# pin needed about three hold buffers (run F9). The write clock's buffer is therefore fed from the clock port's net
# ahead of the tree, beside the tree's first buffer. Fed from within the ungated tree, the buffers loaded its delay
# chain and moved the ungated port registers 5 ps later at SS, over the limit of port skew (run F10). The read
# clock stays with the leaves, where the read address from mem_wr_ready needs it.
set_propagated_clock [all_clocks]
dict for {buffer entry} $write_buffers {
  lassign $entry name port
  set root [[$block findBTerm $port] getNet]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set first [$iterm getInst]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $root
  $buffer setLocation {*}[$first getLocation]
}
estimate_parasitics -placement
dict for {buffer entry} $write_buffers {
  lassign $entry name port
  set pins [get_pins $name/w*_in*]
  puts [format "clock: wclk of %s from %s, write pins at %.1f ps hold and %.1f ps setup" $name $port \
    [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]] \
    [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# REPORTS
# Port budgets count from the built tree's mean arrival once the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set reports $::build/reports
file mkdir $reports
report_to $reports/cts_clock.txt {
  report_clock_latency
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_min_period
}
report_to $reports/cts_summary.txt {
  report_slacks
}

save_stage cts
