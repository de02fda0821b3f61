set block [ord::get_db_block]

# The band lies between the south row's top edge and the north row's bottom edge.
set south {}
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend south [ord::dbu_to_microns [$box yMax]]
  } else {
    lappend north [ord::dbu_to_microns [$box yMin]]
  }
}
set band_low  [tcl::mathfunc::max {*}$south]
set band_high [tcl::mathfunc::min {*}$north]

# Keep pins off the band's outer tracks, next to the bank keep-outs.
set pin_low  [expr {$band_low + $::env(TOP_KEEPOUT)}]
set pin_high [expr {$band_high - $::env(TOP_KEEPOUT)}]
set middle   [expr {($band_low + $band_high) / 2.0}]

# SIDES
# Fill and miss face L2 on the east edge. Everything else faces the L1 and the register file.
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(fill[01]_|miss_)} $name]} {
    lappend east $name
  } elseif {$name ne "core_clk"} {
    lappend west $name
  }
}

# The clock enters at the band's mid-height, where the trunk starts, on the
# M6 track nearest to it. The pin is one track tall, because the deck's M6.W.3
# forbids an M6 shape whose height is an even multiple of the minimum width.
# The location is the pin's centre, so it sits half a pin length inside the edge.
set clock_layer [[ord::get_db_tech] findLayer M6]
set clock_track ""
foreach y [[$block findTrackGrid $clock_layer] getGridY] {
  set y [ord::dbu_to_microns $y]
  if {$clock_track eq "" || abs($y - $middle) < abs($clock_track - $middle)} {
    set clock_track $y
  }
}
set clock_pin_size [list 0.128 [ord::dbu_to_microns [$clock_layer getWidth]]]
place_pin -pin_name core_clk -layer M6 -location [list [expr {[lindex $clock_pin_size 0] / 2}] $clock_track] \
  -pin_size $clock_pin_size

set_io_pin_constraint -pin_names $west -region left:$pin_low-$pin_high
set_io_pin_constraint -pin_names $east -region right:$pin_low-$pin_high

# STRAP CLEARANCE
# The grid's M6 straps run to both die edges, and a pin on an M6 track beside
# one breaks its spacing. Every edge interval under an M6 strap, widened by
# 0.2 um, is kept free of pins on both edges.
set clearance [ord::microns_to_dbu 0.2]
set die [$block getDieArea]
set excluded 0

# The clock pin is placed above, so the placer is kept off it in the same way.
set low [format %.3f [expr {$clock_track - [lindex $clock_pin_size 1] / 2 - 0.2}]]
set high [format %.3f [expr {$clock_track + [lindex $clock_pin_size 1] / 2 + 0.2}]]
append ::env(PLACE_PINS_ARGS) " -exclude left:$low-$high"
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box xMin] > [$die xMin]} {
        continue
      }
      set low [ord::dbu_to_microns [expr {[$box yMin] - $clearance}]]
      set high [ord::dbu_to_microns [expr {[$box yMax] + $clearance}]]
      append ::env(PLACE_PINS_ARGS) " -exclude left:$low-$high -exclude right:$low-$high"
      incr excluded
    }
  }
}

puts [format "pins: %d west, %d east, band %.2f to %.2f um, %d M6 straps kept clear" [expr {[llength $west] + 1}] \
  [llength $east] $band_low $band_high $excluded]
