# ============================================================================
# power_sources.tcl : bump source points for sign-off's IR drop check
# ============================================================================

# Bumps stand 40 um apart on each rail, with VSS offset by half a pitch in
# both directions. Each bump feeds every M9 strap of its rail under its 16 um
# pad, at three points 6 um apart, each only where the strap runs: the east
# edge's extra VDD strap is shorter than the die.
set bump_pitch 40.0
set pad_size   16.0
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($micron)}]
set die_height [expr {[$die yMax] / double($micron)}]

set sources [open $reports/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach net {VDD VSS} start {10.0 30.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                           [expr {[$box yMin] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  set points {}
  for {set y $start} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $start} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $pad_size / 2.0} continue
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y > 0 && $point_y < $die_height && $point_y >= $low && $point_y <= $high} {
            set point [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            if {$point ni $points} { lappend points $point }
          }
        }
      }
    }
  }
  puts $sources "$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [llength $points] source points"
}
close $sources
