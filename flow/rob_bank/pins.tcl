set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] eq "clk"} continue
  lappend signals [$bterm getName]
}

# Every signal port goes on the north edge, which faces the band at the top.
# The clock pin is held at the middle of the edge, under the column's tap.
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names $signals -region top:*
