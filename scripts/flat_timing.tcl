set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slice_dir $::env(SLICE_DIR)
set top_dir $::env(TOP_DIR)
set reports $::env(FLAT_REPORTS)
set name ${mode}_$corner

# LIBRARIES
suppress_msg 1212
set lib $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib/fakeram_256x64.lib
read_liberty $lib/fakeram7_256x256.lib
read_liberty $lib/fakeregfile_128x64.lib

# NETLISTS
# A module that no netlist defines would otherwise be linked as an empty black box.
set link_make_black_boxes 0
read_verilog $slice_dir/eco.v
if {$level eq "top"} {
  read_verilog $top_dir/eco.v
  link_design dtu_top
  set slices {}
  foreach cell [get_cells -filter "ref_name == dtu_slice" *] {
    lappend slices [get_full_name $cell]
  }
  set slices [lsort $slices]
  if {![llength $slices]} {
    error "dtu_top has no dtu_slice instance"
  }
} else {
  link_design dtu_slice
  set slices {}
}

# PARASITICS
proc read_parasitics {} {
  if {$::level eq "top"} {
    read_spef $::top_dir/eco.spef
    foreach slice $::slices {
      read_spef -path $slice $::slice_dir/eco.spef
    }
  } else {
    read_spef $::slice_dir/eco.spef
  }
}

read_parasitics

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers, which the SDC measures on the propagated tree.
# In the flat design that mean takes in the registers inside the slices as well.
set ::clock_tree_built 1
if {$level eq "top"} {
  read_sdc constraints/dtu_top.$mode.sdc
} else {
  read_sdc constraints/dtu_slice.$mode.sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The timer keeps the nets it reduced while the SDC measured arrivals, so a set_load in it takes effect only once
# the parasitics are read again.
read_parasitics

# ANNOTATION
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unexpected report_parasitic_annotation output: $annotation"
}
# A driver whose net has no load (an unused macro output or input port) has no wire to extract, so it is listed
# apart and not counted.
set loadless 0
if {$unannotated || $partial} {
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set stream [open $reports/${name}_unannotated.txt w]
  foreach line [split $listing "\n"] {
    set driver [string trim $line]
    if {$driver eq "" || [string match Found* $driver]} {
      puts $stream $line
      continue
    }
    if {[llength [get_pins -quiet $driver]]} {
      set net [get_nets -quiet -of_objects [get_pins $driver]]
    } elseif {[llength [get_ports -quiet $driver]]} {
      set net [get_nets -quiet $driver]
    } else {
      error "unannotated driver $driver not found"
    }
    set loads 0
    if {[llength $net]} {
      set loads [llength [get_pins -quiet -of_objects $net -filter direction==input]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter direction==output]]
    }
    if {$loads} {
      puts $stream $line
    } else {
      puts $stream "$line (no load)"
      incr loadless
    }
  }
  close $stream
  set unannotated [expr {$unannotated - $loadless}]
}

# SLACKS
proc slack_text {value} {
  if {$value > 1e20} {
    return "none"
  }
  return [format "%+.2f ps" $value]
}

set failures {}
set lines [list "$level $mode $corner" \
  "  drivers without parasitics: $unannotated, partly: $partial, without a load (not counted): $loadless"]
if {$unannotated || $partial} {
  lappend failures "nets without parasitics (${name}_unannotated.txt)"
}
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  lappend lines [format "  %-5s WNS %s  TNS %s" $check [slack_text $worst] [slack_text $total]]
  if {$worst > 1e20} {
    lappend failures "no $check check"
  } elseif {$worst < 0} {
    lappend failures "negative $check slack"
  }
}

# WORST PATHS
sta::redirect_file_begin $reports/${name}_worst_paths.txt
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 1 -format full_clock -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end

# PATHS ACROSS SLICE BOUNDARIES
# A later search frees the paths of the one before, so each is read out before the next.
proc worst_path {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# At the top a crossing path passes through a pin of a slice instance; the slice alone has its ports instead.
if {$level eq "top"} {
  set blocks $slices
} else {
  set blocks dtu_slice
}
sta::redirect_file_begin $reports/${name}_crossing_paths.txt
foreach block $blocks {
  if {$level eq "top"} {
    set crossing [list [list -through [get_pins $block/*]]]
  } else {
    set crossing [list [list -from [all_inputs]] [list -to [all_outputs]]]
  }
  foreach side {max min} check {setup hold} {
    puts "$block $check"
    set worst ""
    foreach selection $crossing {
      report_checks -path_delay $side {*}$selection -group_path_count 3 -format full_clock -fields {fanout cap slew} \
        -digits 1
      set path [worst_path $side {*}$selection]
      if {$path ne "" && ($worst eq "" || [lindex $path 0] < [lindex $worst 0])} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      lappend crossings [format "    %-9s %-5s none" $block $check]
      lappend failures "no $check path across $block"
      continue
    }
    lassign $worst slack from to
    lappend crossings [format "    %-9s %-5s %s  %s -> %s" $block $check [slack_text $slack] $from $to]
    if {$slack < 0} {
      lappend failures "negative $check slack across $block"
    }
  }
}
sta::redirect_file_end
lappend lines "  worst paths across each boundary:" {*}$crossings

# PORT GROUPS PER PLACEMENT
# The slice has one set of port budgets, so the worst slack through each group of its pins is read in every copy.
# mem_wr_ready is read on its own as well, because it reaches the tile-cache read address without a register in
# the slice.
proc port_group {port direction} {
  set base [regsub {\[.*} $port ""]
  switch -glob -- $base {
    core_clk { return "" }
    mem_wr_ready { return [list hub_in mem_wr_ready] }
    scan_* { return scan }
    frag_ready { return frag_ready }
    frag_* { return frag }
    pass_* { return pass }
  }
  return [expr {$direction eq "input" ? "hub_in" : "hub_out"}]
}

if {$level eq "top"} {
  set group_names {frag frag_ready pass hub_in hub_out scan mem_wr_ready}
  set table [list [format "  %-9s %-5s%s" placement check [join [lmap group $group_names {format " %12s" $group}] ""]]]
  foreach block $blocks {
    set members [dict create]
    foreach pin [get_pins $block/*] {
      set port [string range [get_full_name $pin] [string length $block/] end]
      foreach group [port_group $port [get_property $pin direction]] {
        dict lappend members $group $pin
      }
    }
    foreach side {max min} check {setup hold} {
      set row [format "  %-9s %-5s" $block $check]
      foreach group $group_names {
        if {![dict exists $members $group]} {
          error "no pins of group $group on $block"
        }
        set path [worst_path $side -through [dict get $members $group]]
        if {$path eq ""} {
          append row [format " %12s" none]
        } else {
          append row [format " %12.2f" [lindex $path 0]]
        }
      }
      lappend table $row
    }
  }
  set stream [open $reports/${name}_port_groups.txt w]
  puts $stream "$level $mode $corner: worst slack (ps) through each group of slice pins"
  puts $stream [join $table \n]
  close $stream
  lappend lines "  worst slack per slice pin group, ps:" {*}$table
}

# SUMMARY
if {[llength $failures]} {
  lappend lines "  result: FAIL, [join $failures {, }]"
} else {
  lappend lines "  result: pass"
}
set stream [open $reports/${name}_summary.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
