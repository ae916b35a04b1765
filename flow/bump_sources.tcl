# Writes the supply feed points of the top for sign-off's static IR run into signoff/dtu_top.toml, between its two
# BUMPS marker lines. Run: make bump-sources (it reads the top's grid in pdn.odb).
read_db $::env(BUILD_DIR)/pdn.odb

# Each rail has a bump every 40 um in both directions, and the rails alternate along each row. A bump is fed to the
# grid as points on its rail's M9 straps under a 16 um pad.
set pitch 40.0
set pad 16.0
set first 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc straps {net} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $found
}

set lines {}
foreach net {VDD VSS} offset [list 0.0 [expr {$pitch / 2}]] {
  set points {}
  set bumps 0
  for {set y $first} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$first + $offset}]} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
      set under 0
      foreach strap [straps $net] {
        lassign [lmap value $strap {expr {double($value) / $dbu}}] x1 y1 x2 y2
        set middle [expr {($x1 + $x2) / 2}]
        if {abs($middle - $x) > $pad / 2} continue
        foreach step {-6 -2 2 6} {
          set point_y [expr {$y + $step}]
          if {$point_y > $y1 && $point_y < $y2} {
            lappend points [format {["M9", %.3f, %.3f]} $middle $point_y]
            incr under
          }
        }
      }
      if {!$under} {
        error "no $net strap under the bump at ($x, $y)"
      }
      incr bumps
    }
  }
  puts "$net: $bumps bumps, [llength $points] points"
  lappend lines "sources.$net = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    lappend lines "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  lappend lines "\]"
}

set path signoff/dtu_top.toml
set stream [open $path]
set text [read $stream]
close $stream
set begin "# BUMPS: written by flow/bump_sources.tcl from the top's grid\n"
set end "# END OF BUMPS\n"
set first_index [string first $begin $text]
set last_index [string first $end $text]
if {$first_index < 0 || $last_index < $first_index} {
  error "$path has no BUMPS marker lines"
}
set text [string cat [string range $text 0 [expr {$first_index + [string length $begin] - 1}]] \
  [join $lines "\n"] "\n" [string range $text $last_index end]]
set stream [open $path w]
puts -nonewline $stream $text
close $stream
