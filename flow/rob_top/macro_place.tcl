source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# BANKS BY QUERY
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rob_bank"} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      utl::error FLW 101 "bank instance [$inst getName] has no index"
    }
    lappend banks [list $index $inst]
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 102 "expected 8 rob_bank instances, found [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]

set master [[lindex $banks 0 1] getMaster]
set geometry [top_geometry [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]

# PLACEMENT
# place_macro snaps each copy to the track grid of its pin layer, which keeps the mirrored row on track.
foreach bank $banks slot [dict get $geometry slots] {
  lassign $bank index inst
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "bank %d %s at (%.3f, %.3f) %s" $index [$inst getName] $x $y $orientation]
}
