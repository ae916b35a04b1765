source flow/load.tcl
source flow/checks.tcl
open_stage floorplan

# Fill data bits behind a macro's write data, through at most two register stages.
proc fill_bits {macro} {
  set pins [get_pins [get_full_name $macro]/wdata_in*]
  set bits {}
  foreach hop {1 2} {
    set next {}
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        if {[regexp {^mem_rd_data\[(\d+)\]$} [get_full_name $start] -> bit]} {
          lappend bits $bit
        }
      } else {
        lappend next {*}[get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "direction == input"]
      }
    }
    set pins $next
    if {[llength $bits] || ![llength $pins]} {
      break
    }
  }
  return $bits
}

# BANK ORDER
set banks {}
foreach macro [get_cells -hier -filter "ref_name == fakeregfile_128x64"] {
  set bits [fill_bits $macro]
  if {![llength $bits]} {
    error "no fill data reaches [get_full_name $macro]"
  }
  set bank [expr {int([tcl::mathop::+ {*}$bits] / [llength $bits] / 64)}]
  lappend banks [list $bank [sta::sta_to_db_inst $macro]]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 4 || [lsort -unique [lmap entry $banks {lindex $entry 0}]] ne {0 1 2 3}} {
  error "tile-cache banks by fill data: $banks"
}

# PLACEMENT
# Banks 0 and 1 stand on the west edge and banks 2 and 3 on the east edge, stacked from the south, so the logic and
# the pin edge keep the middle. Every pin edge faces the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach entry $banks {
  lassign $entry bank inst
  set name [$inst getName]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set y [expr {double([$core yMin]) / $dbu + ($bank % 2) * $height}]
  if {$bank < 2} {
    set x [expr {double([$core xMin]) / $dbu}]
    set orientation MY
  } else {
    set x [expr {double([$core xMax]) / $dbu - $width}]
    set orientation R0
  }
  set x [expr {$bank < 2 ? 0.054 * ceil($x / 0.054) : 0.054 * floor($x / 0.054)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "bank %d %s at %.3f %.3f %s" $bank $name $x $y $orientation]
}

check_macros {R0 MY}

save_stage macros
