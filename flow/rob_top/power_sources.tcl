# Writes [power] sources for the M9 straps under a 16 um tap on a 45 um grid,
# centred on the die, three points along each strap under each tap.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pitch 45.0
set half 8.0
set xs {}
for {set x [expr {$width / 2.0}]} {$x > $half} {set x [expr {$x - $pitch}]} { set xs [linsert $xs 0 $x] }
for {set x [expr {$width / 2.0 + $pitch}]} {$x < $width - $half} {set x [expr {$x + $pitch}]} { lappend xs $x }
set ys {}
for {set y [expr {$height / 2.0}]} {$y > $half} {set y [expr {$y - $pitch}]} { set ys [linsert $ys 0 $y] }
for {set y [expr {$height / 2.0 + $pitch}]} {$y < $height - $half} {set y [expr {$y + $pitch}]} { lappend ys $y }
set out [open $::env(SOURCE_TOML) w]
puts $out "# taps at x [join [lmap x $xs {format %.1f $x}] {, }] and y [join [lmap y $ys {format %.1f $y}] {, }] um"
puts $out "\[power\]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set points {}
  foreach x $xs {
    foreach y $ys {
      foreach strap $straps {
        lassign $strap sx low high
        if {abs($sx - $x) > $half} continue
        foreach py [list [expr {$y - $half}] $y [expr {$y + $half}]] {
          set py [expr {min(max($py, $low + 0.8), $high - 0.8)}]
          lappend points [format {["M9", %.3f, %.3f]} $sx $py]
        }
      }
    }
  }
  puts "$name: [llength $straps] M9 straps, [llength $points] points"
  puts $out "sources.$name = \[[join $points {, }]\]"
}
close $out
exit
