set block [ord::get_db_block]

# CENTRE REGION
# The allocation stage, the acquire tracker, the return arbiter and the fill
# conflict stage's registers each talk to all eight banks. Left free, the
# placer pulled the allocation stage west to its port buffer and the fill
# registers east to theirs, so the far column's banks lay about 320 um away.
# They are held to a box at the band's centre, about 260 um from the outer
# bank pins on either side. The region is inclusive, so other cells may
# share the box.
set south {}
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend south [$box yMax]
  } else {
    lappend north [$box yMin]
  }
}
set keepout [ord::microns_to_dbu $::env(TOP_KEEPOUT)]
set low [expr {[tcl::mathfunc::max {*}$south] + $keepout}]
set high [expr {[tcl::mathfunc::min {*}$north] - $keepout}]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half_width [ord::microns_to_dbu [expr {$::env(TOP_CENTRE_WIDTH) / 2.0}]]

set region [odb::dbRegion_create $block centre_units]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre - $half_width}] $low [expr {$centre + $half_width}] $high

set patterns {u_alloc_stage/* u_acquire_tracker/* u_return_arbiter/* u_fill_crossbar/issue_* u_fill_crossbar/priority_channel*}
set members 0
set area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      $region addInst $inst
      incr members
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      break
    }
  }
}
set box_area [expr {2 * [ord::dbu_to_microns $half_width] * [ord::dbu_to_microns [expr {$high - $low}]]}]
utl::info FLW 973 [format "centre region %.1f um wide at x %.1f: %d cells, %.0f um2, %.0f%% of the box" \
  $::env(TOP_CENTRE_WIDTH) [ord::dbu_to_microns $centre] $members $area [expr {100.0 * $area / $box_area}]]
