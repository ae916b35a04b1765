set root [file normalize [file dirname [info script]]/..]
set report $root/build/reports/cell_count.txt
set lines {}
set problems {}

proc say {line} {
  puts $line
  lappend ::lines $line
}

# KINDS
# First match wins. Clock-tree buffers and inverters are also found by their clock output net; hold<N>, input<N>,
# place<N> and the like are OpenROAD's names; eco_hold_<N> are the slice ECO's hold buffers (the top ECO's
# regclk_delay_<N> and gatedelay_<N>_* drive clock nets). Tie cells are named after their load by repair_tie_fanout
# (u_slice1_11252), so they are found by master and counted as logic.
set kinds {"clock tree" hold ECO port "design-rule repair" "setup repair" logic other}
proc kind {inst master} {
  set name [$inst getName]
  if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return "clock tree"
      }
    }
  }
  foreach {kind pattern} {
    "clock tree" {^(clkbuf|clkload|delaybuf|clkdelay|regclk|gatedelay)}
    hold {^hold\d+$}
    ECO {^eco}
    port {^(input|output)\d+$}
    "design-rule repair" {^(place|load_slew|wire|max_cap|max_length|fanout)\d+$}
    "setup repair" {^(rebuffer|split|clone)\d*$}
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  if {[regexp {^_\d+_$|[.$]} $name] || [string match TIE* [$master getName]]} {
    return logic
  }
  return other
}

# COUNT
# Fill, decap, tap cells, end caps and macros (the slices among them) are left out, as in sign-off's placed_cells.
proc count {level path} {
  set db [odb::dbDatabase_create]
  if {![file isfile $path]} {
    error "no database $path"
  } elseif {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    error "$path cannot be read ($message)"
  }
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  foreach kind [concat $::kinds total] {
    set cells($kind) 0
    set area($kind) 0.0
  }
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match PHY_* [$inst getName]]
        || [regexp {^(FILLER|DECAP|TAP)} [$master getName]]} {
      continue
    }
    set kind [kind $inst $master]
    foreach key [list $kind total] {
      incr cells($key)
      set area($key) [expr {$area($key) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {$kind eq "other"} {
      lappend others "[$inst getName] ([$master getName])"
    }
  }
  say "$level: $path"
  say [format "%-20s %8s %10s" kind cells um2]
  foreach kind [concat $::kinds total] {
    say [format "%-20s %8d %10.1f" $kind $cells($kind) $area($kind)]
  }
  if {[llength $others]} {
    say "$level: [llength $others] cells of no kind, the first: [join [lrange $others 0 4] {, }]"
  }
  if {$cells(total) == 0} {
    error "no placed cells in $path"
  }
  return $cells(total)
}

# The max of the level's placed_cells goal in its sign-off limits.
proc goal {level} {
  set file $::root/signoff/$level.limits.toml
  set code {import sys, tomllib
print(*[g["max"] for g in tomllib.load(open(sys.argv[1], "rb")).get("goal", [])
        if g.get("figure") == "placed_cells" and "max" in g])}
  if {[catch {exec python3 -c $code $file} found] || [llength $found] != 1 || ![string is double -strict $found]} {
    error "no single placed_cells max in $file"
  }
  return $found
}

# VERDICT
foreach {level variable} {dtu_slice CELL_COUNT_SLICE dtu_top CELL_COUNT_TOP} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : "$root/build/$level/eco.odb"}]
  if {[catch {set total($level) [count $level $path]} message]} {
    lappend problems "$level: $message"
  }
  if {[catch {set goal_max($level) [goal $level]} message]} {
    lappend problems "$level: $message"
  }
}
if {[llength $problems] == 0} {
  set flat [expr {4 * $total(dtu_slice) + $total(dtu_top)}]
  set limit [expr {int(4 * $goal_max(dtu_slice) + $goal_max(dtu_top))}]
  say "flat: 4 x $total(dtu_slice) + $total(dtu_top) = $flat cells,\
    limit 4 x $goal_max(dtu_slice) + $goal_max(dtu_top) = $limit"
  if {$flat > $limit} {
    lappend problems "flat $flat cells over the limit of $limit"
  }
}
if {[llength $problems]} {
  say "CELL COUNT FAIL: [join $problems {; }]"
} else {
  say "CELL COUNT PASS: flat $flat cells, limit $limit"
}
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
exit [expr {[llength $problems] > 0}]
