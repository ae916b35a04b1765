source flow/load.tcl
source flow/eco_steps.tcl
set ::clock_tree_built 1
open_stage eco_route

set signal_layers $::env(SIGNAL_LAYERS)
set_routing_layers -signal $signal_layers -clock [regsub {^M\d} $signal_layers M4]
set reports $::build/reports
set block [ord::get_db_block]

# SIGNAL WIRES AGAINST SUPPLY SHAPES
# In run F16 the ECO's reroute ended at 0 violations by the router's own count, yet the router's check of the whole
# block found frag_tile[20] 18 nm under a VDD via on M4, on a patch that the router adds after its last iteration,
# and sign-off's routing check failed on it. Each signal net that the check finds against a supply shape therefore
# loses its wire and is routed again, with every other wire kept. Markers between signal nets alone are left to
# sign-off, which passed them on the same kind of layout in run F11.
for {set round 1} {$round <= 3} {incr round} {
  set report $reports/eco_drc_$round.rpt
  drt::check_drc -output_file $report -marker_name eco_drc_$round
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set supply 0
    set signal {}
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        error "net of marker not found: $source"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        set supply 1
      } else {
        lappend signal $net
      }
    }
    if {$supply} {
      puts "against supply: $sources"
      foreach net $signal {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  odb::dbMarkerCategory_destroy [$block findMarkerCategory eco_drc_$round]
  puts "round $round: [dict size $nets] signal nets against supply shapes"
  if {![dict size $nets] || $round == 3} break
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -droute_end_iter 64 -verbose 1
}

# DATABASE
# Written before extraction, which drops the router's patches.
save_stage eco_drc
extract_to $build/eco_drc.spef
