source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_slow.rpt

# TIMING
# Setup is worst at the slow corner, so the worst slack over both corners is the slow one.
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -scenes slow -path_delay max -group_path_count 3 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -scenes slow -path_delay max -group_path_count 60 -sort_by_slack -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# FUNCTIONAL VIEW
# The flow leaves scan_en free so that shift paths get hold repair, which times it against
# core_clk. It is held low in the functional mode and shifts at 10 ns in its own mode, so the
# slack is also given without it. This exception stays in this report session.
set functional $::env(REPORTS_DIR)/place_slow_functional.rpt
set_false_path -from [get_ports scan_en]
report_worst_slack -max -digits 1 > $functional
report_tns -max -digits 1 >> $functional
report_checks -scenes slow -path_delay max -group_path_count 3 -sort_by_slack \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $functional
report_checks -scenes slow -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 >> $functional

# CELLS AND UTILIZATION
set block [ord::get_db_block]
set cells 0
set area 0.0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set summary [format "top cells %d, cell area %.0f um2, row area %.0f um2, row utilization %.1f%%" \
  $cells $area $rows [expr {100.0 * $area / $rows}]]
append summary [format "\nflavors: LVT %d, RVT %d, SLVT %d (SLVT %.1f%%)" [dict get $flavors L] \
  [dict get $flavors R] [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / max($cells, 1)}]]
puts $summary
set handle [open $report a]
puts $handle $summary
close $handle

# UNIT PLACEMENT
# Centre and spread of the units that the floorplan puts at the middle of the band.
set units {u_alloc_stage u_acquire_tracker u_return_arbiter u_return_crossbar u_fill_crossbar u_core_registers}
set handle [open $report a]
foreach unit $units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "$unit/*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
  }
  if {[llength $xs] == 0} {
    set line "unit $unit: no cells"
  } else {
    set line [format "unit %-18s %5d cells, centre (%.0f, %.0f) um, x from %.0f to %.0f um" $unit [llength $xs] \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  puts $line
  puts $handle $line
}
close $handle

# PICTURE
# Cells, banks and pins without the power grid, at 0.25 um a pixel.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set die [$block getDieArea]
set view [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $view -resolution 0.25 $::env(REPORTS_DIR)/place.png
