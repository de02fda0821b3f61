set block [ord::get_db_block]
set core [$block getCoreArea]

set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend named [list [$inst getName] $inst]
  }
}
set macros [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
if {[llength $macros] != 7} {
  utl::error FLW 921 "expected 7 SRAMs, found [llength $macros]"
}

# SRAM ROW
# The seven SRAMs stand in one row on the south edge of the core, centred.
# Their pins are on the west edge (M4), so pairs stand back to back and each
# channel between pairs serves the pins of two macros. The first macro faces
# the open area to the west.
#
#   west | S0 R0 | S1 MY | channel | S2 R0 | S3 MY | channel | S4 R0 | S5 MY | channel | S6 R0 | east
set width [[[lindex $macros 0] getMaster] getWidth]
set channel [ord::microns_to_dbu 9.0]
set row [expr {7 * $width + 3 * $channel}]
set x [expr {[$core xMin] + ([$core dx] - $row) / 2}]
set y [$core yMin]

set index 0
foreach inst $macros {
  if {$index % 2 == 0} {
    set orientation R0
  } else {
    set orientation MY
  }
  place_macro -macro_name [$inst getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  if {$index % 2 == 1} {
    set x [expr {$x + $channel}]
  }
  incr index
}
