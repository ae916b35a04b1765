source flow/load.tcl
source flow/checks.tcl
open_stage scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry supply only, so they are filled with straps at the widest that needs no double cut. The bumps
# feed M9 and sit 40 um apart on each rail, so the current spreads over those two layers, and the M7 straps carry it
# no more than 4 um to the nearest M8 strap of their rail. M7 straps every 5.4 um (run T12) left too few M7 tracks
# for the fragment buses at the east end of u_slice3, and global routing failed there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
# The IR analysis feeds a slice's current into its M6 pins at the middle of the slice, so the drop there grows with
# the distance to the nearest M7 strap of each rail: 20.8 mV at 4.5 um and 12.7 mV at 1.2 um (run T16). A VSS and
# VDD pair therefore straddles the middle of each slice column, 0.592 um to either side, and the pitch is a tenth of
# the distance between the two columns.
set block [ord::get_db_block]
set middles {}
foreach name {u_slice0 u_slice3} {
  set box [[$block findInst $name] getBBox]
  lappend middles [expr {([$box xMin] + [$box xMax]) / 2}]
}
lassign $middles west_middle east_middle
set m7_pitch [expr {round(($east_middle - $west_middle) / 10.0) / 1000.0}]
set m7_offset [expr {fmod([microns $west_middle] - 0.592 - [microns [[$block getCoreArea] xMin]], $m7_pitch)}]
puts [format "M7 straps: pitch %.3f um, offset %.3f um" $m7_pitch $m7_offset]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 2.2 -pitch 8 -offset 1
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 2.2 -pitch 8 -offset 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts between M6 and M7 at the default pitch break V6 spacing, and between M8 and M9 the via rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# A slice brings its supply on its M6 straps, which the top's M7 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dtu_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# MACROS
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x256} -halo {1 1 1 1}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supply

# L2 PORT REGISTERS
# Global placement put port registers of the L2 channels next to the logic that feeds them, up to 200 um from their
# pins, and the output path of l2_wr_addr[37] then took 555 ps of its 420 ps budget (run T11). Every register within
# two gates of an L2 pin is therefore placed in the rows nearest its pin and fixed before global placement. A register
# that several pins reach belongs to the pin that reaches the fewest.
proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
set reached [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match l2_* $port]} continue
  dict set reached $port {}
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
          if {[is_register $inst]} {
            dict lappend reached $port $inst
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  } else {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[is_register $driver]} {
        dict lappend reached $port $driver
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
}
set owner [dict create]
foreach port [lsort -command {apply {{a b} {
    expr {[llength [dict get $::reached $a]] - [llength [dict get $::reached $b]]}}}} [dict keys $reached]] {
  foreach inst [dict get $reached $port] {
    if {![dict exists $owner $inst]} {
      set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      dict set owner $inst [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set registers [dict size $owner]

# FRAGMENT AND PASS PORT BUFFERS
# They stand in the port rows under the slices, each below its own pin, so the bus runs straight up from the buffer
# on M7.
set buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(frag|pass)\d} [$bterm getName]]} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "port [$bterm getName] has no buffer"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  dict set owner $driver [expr {([$box xMin] + [$box xMax]) / 2}]
  incr buffers
}

# Rows are filled from the south edge up, each cell going to the row and free site nearest its pin, past the tap
# cells already placed. A free site is left between cells for pin access.
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [$core yMin] + 20000} {
    lappend rows $row
  }
}
set cursor [dict create]
set taps [dict create]
foreach row $rows {
  dict set cursor $row [[$row getBBox] xMin]
  dict set taps $row {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row $rows {
    if {[[$row getBBox] yMin] == [$box yMin]} {
      dict lappend taps $row [list [$box xMin] [$box xMax]]
    }
  }
}
set site [[[lindex $rows 0] getSite] getWidth]
set worst 0
foreach inst [lsort -command {apply {{a b} {expr {[dict get $::owner $a] - [dict get $::owner $b]}}}}     [dict keys $owner]] {
  set target [dict get $owner $inst]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    # Pins at the ends of the row leave room for the end caps.
    set x [expr {max([dict get $cursor $row], min($target - $width / 2, [$box xMax] - 2 * $width))}]
    set x [expr {[$box xMin] + $site * int(ceil(double($x - [$box xMin]) / $site))}]
    foreach tap [lsort -integer -index 0 [dict get $taps $row]] {
      lassign $tap left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {[$box xMin] + $site * int(ceil(double($right - [$box xMin]) / $site))}]
      }
    }
    if {$x + $width > [$box xMax]} continue
    set cost [expr {abs($x + $width / 2 - $target) + ([$box yMin] - [$core yMin])}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $x]
    }
  }
  if {$best eq ""} {
    error "no row left for port cell [$inst getName]"
  }
  lassign $best cost row x
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict set cursor $row [expr {$x + $width + $site}]
  set worst [expr {max($worst, $cost)}]
}
puts [format "port cells: %d L2 registers and %d fragment and pass buffers fixed next to their pins, at most %.1f um away" \
  $registers $buffers [microns $worst]]

save_stage pdn
