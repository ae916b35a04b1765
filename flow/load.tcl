set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
proc liberty_files {corner} {
  set lib $::platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {$::level eq "dtu_slice"} {
    lappend files $lib/fakeregfile_128x64.lib
  } else {
    lappend files $lib/fakeram_256x64.lib $lib/fakeram7_256x256.lib $::env(SLICE_DIR)/dtu_slice_${corner}.lib
  }
  return $files
}

proc read_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$::level eq "dtu_slice"} {
    read_lef $::platform/lef/fakeregfile_128x64.lef
  } else {
    read_lef $::platform/lef/fakeram_256x64.lef
    read_lef $::platform/lef/fakeram7_256x256.lef
    read_lef [slice_lef_for_top]
  }
}

# The global router takes the layer above a block's highest obstruction as blocked too, which leaves the top no M7
# over the slices. The top therefore reads the slice's LEF without its M6 obstruction, and the macro stage puts an
# M6 obstruction of its own over each slice.
proc slice_lef_for_top {} {
  set stream [open $::env(SLICE_DIR)/dtu_slice.lef]
  set text [read $stream]
  close $stream
  if {![regsub {(\n  OBS\n(?:.*\n)*?)    LAYER M6 ;\n(?:     RECT [^\n]*\n)+} $text {\1} text]} {
    error "no M6 obstruction in $::env(SLICE_DIR)/dtu_slice.lef"
  }
  set path $::build/dtu_slice_top.lef
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
  return $path
}

proc read_liberties {} {
  source $::platform/liberty_suppressions.tcl
  set corners $::env(FLOW_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Reads the libraries, a stage's database and the func constraints.
proc open_stage {name} {
  read_db $::build/$name.odb
  read_liberties
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}

# The top's port cells stand FIRM next to their pins, one site apart, where the legalizer cannot move them. The repair
# at global routing of run P5 sized input587 up to BUFx16f over its neighbour, and the fill stage stopped. Marking
# them dont_touch instead stops timing-driven placement, which buffers their pins (RSZ-3006, run C23). So the
# legalizer takes them with the other cells, and they are fixed again after it.
proc legalize_with_port_cells {} {
  set port_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend port_cells $inst
    }
  }
  detailed_placement
  foreach inst $port_cells {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# Clock port behind a net, through buffers, inverters and, unless ungated is set, clock gates.
proc clock_source {net {ungated 0}} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {$ungated && [$inst findITerm CLK] ne "NULL"} {
        return ""
      }
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# HOLD REPAIR
# The kit's delay cells HB1xp67 to HB4xp67 give up to twice the delay per area of BUFx2 at FF. DONT_USE bars them
# with every other fractional-drive cell, so they are freed for hold repair alone. Their weak output makes them much
# slower at SS than the repair reckons: an HB4xp67 on frag_valid took 144 ps and left the port clock gate's enable
# 140 ps short. Any delay cell that the repair put within its setup margin is therefore swapped for BUFx2, and hold
# is repaired again with buffers alone.
proc repair_hold {args} {
  set filter "ref_name =~ HB*xp67_ASAP7_75t_*"
  set before [dict create]
  foreach cell [get_cells -quiet -filter $filter] {
    dict set before [get_full_name $cell] 1
  }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells

  set index [lsearch $args -setup_margin]
  set setup_margin [expr {$index < 0 ? 0 : [lindex $args $index+1]}]
  set swapped 0
  foreach cell [get_cells -quiet -filter $filter] {
    if {[dict exists $before [get_full_name $cell]]} {
      continue
    }
    if {[get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max] < $setup_margin} {
      replace_cell $cell BUFx2_ASAP7_75t_R
      incr swapped
    }
  }
  puts "hold: $swapped delay cells within $setup_margin ps of setup swapped for BUFx2"
  if {$swapped} {
    repair_timing -hold {*}$args
  }
}

# SCAN CHAINS
proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc stage1 {inst} {
  return [regexp {\.stage1(\\?\[\d+\\?\])?\$} [$inst getName]]
}

# Manhattan length from register to register along a chain, in um
proc chain_wire {chain} {
  set length 0.0
  set from [center [lindex $chain 0]]
  foreach inst [lrange $chain 1 end] {
    set to [center $inst]
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set from $to
  }
  return $length
}

# One line a chain (number clock length cell wire first last registers), into scan_chains.txt, which the scan shift
# run compares with the netlist.
proc write_chain_report {report} {
  set stream [open $::build/scan_chains.txt w]
  puts $stream [format "%-6s %-8s %7s %-9s %11s  %s" chain clock length "end cell" "wire (um)" "first and last register"]
  foreach line $report {
    lassign $line number clock length cell wire first last
    puts $stream [format "%-6s %-8s %7d %-9s %11.0f  %s .. %s" $number $clock $length $cell $wire $first $last]
  }
  foreach line $report {
    lassign $line number clock length cell wire first last chain
    puts $stream "\nchain $number: scan_in\[$number\]"
    foreach inst $chain {
      puts $stream "  [$inst getName]"
    }
    puts $stream "  $cell to scan_out\[$number\]"
  }
  close $stream
  puts [exec head -n [expr {[llength $report] + 1}] $::build/scan_chains.txt]
}

# REPORTS
proc report_to {file command} {
  sta::redirect_file_begin $file
  uplevel 1 $command
  sta::redirect_file_end
  set stream [open $file]
  puts [string trim [read $stream]]
  close $stream
}

# Worst endpoint of each corner, then the worst slack and TNS over all loaded corners.
proc report_slacks {} {
  foreach corner $::env(FLOW_CORNERS) {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format end -group_path_count 1
    }
  }
  foreach side {max min} {
    report_worst_slack -$side
    report_tns -$side
  }
}
