source [file join [file dirname [info script]] .. common pre_cts.tcl]

set ::trunk_block [ord::get_db_block]
set block $::trunk_block
set ::buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# Places one trunk buffer and returns the net that it drives.
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::trunk_block $::buffer_master $name]
  set net [odb::dbNet_create $::trunk_block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [microns $x] [expr {[microns $y] - [$::buffer_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $net
  return $net
}

# BANKS AND BAND
# Column c holds bank c in the south row and bank c+4 in the north row.
set band_low {}
set band_high {}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_bank"} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  set box [$inst getBBox]
  dict lappend columns [expr {$index % 4}] $inst
  if {[$inst getOrient] eq "R0"} {
    lappend band_low [ord::dbu_to_microns [$box yMax]]
  } else {
    lappend band_high [ord::dbu_to_microns [$box yMin]]
  }
}
set middle [expr {([tcl::mathfunc::max {*}$band_low] + [tcl::mathfunc::min {*}$band_high]) / 2.0}]
set column_x {}
foreach column {0 1 2 3} {
  set box [[lindex [dict get $columns $column] 0] getBBox]
  lappend column_x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
}
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# SINKS
# Every load of core_clk leaves the port net. Top registers go to the column
# whose centre is nearest.
set clock_net [[$block findBTerm core_clk] getNet]
set register_pins {0 {} 1 {} 2 {} 3 {}}
set ::column_registers {}
set bank_pins {0 {} 1 {} 2 {} 3 {}}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "rob_bank"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict lappend bank_pins [expr {$index % 4}] $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set best 0
  foreach column {1 2 3} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
      set best $column
    }
  }
  dict lappend register_pins $best $iterm
  lappend ::column_registers [list [$inst getName] $best]
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# TRUNK
# From the west pin along the band's middle to its centre, with a repeater
# about every 90 um, then split in two and in two again so that every column
# tap is the same number of buffers and the same wire length from the centre.
set ::trunk_nets [list $clock_net]
set net [trunk_buffer clock_trunk_root 1.0 $middle $clock_net]
set centre [expr {$die_width / 2.0}]
set repeaters [expr {int(ceil($centre / 90.0)) - 1}]
for {set step 1} {$step <= $repeaters} {incr step} {
  set net [trunk_buffer clock_trunk_repeater_$step [expr {$centre * $step / ($repeaters + 1)}] $middle $net]
}
set centre_net [trunk_buffer clock_trunk_centre $centre $middle $net]
set west_net [trunk_buffer clock_trunk_west [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] $middle $centre_net]
set east_net [trunk_buffer clock_trunk_east [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}] $middle $centre_net]

# COLUMN TAPS
# Each tap drives its two bank clock pins directly and, through a delay
# branch, the column's own registers. The branch starts at one buffer and is
# lengthened after the tree is built (post_cts.tcl), once the registers'
# arrival can be set against the banks' flops.
set ::column_nets {}
foreach column {0 1 2 3} {
  set x [lindex $column_x $column]
  set tap_net [trunk_buffer clock_tap_$column $x $middle [expr {$column < 2 ? $west_net : $east_net}]]
  foreach iterm [dict get $bank_pins $column] {
    $iterm connect $tap_net
  }
  set delay [odb::dbInst_create $block $::buffer_master clock_delay_${column}_0]
  set column_net [odb::dbNet_create $block clock_column_$column]
  $column_net setSigType CLOCK
  [$delay findITerm A] connect $tap_net
  [$delay findITerm Y] connect $column_net
  $delay setLocation [microns [expr {$x + 2.0}]] [expr {[microns $middle] - [$::buffer_master getHeight] / 2}]
  $delay setPlacementStatus PLACED
  foreach iterm [dict get $register_pins $column] {
    $iterm connect $column_net
  }
  lappend ::column_nets $column_net
  utl::info FLW 941 [format "column %d tap at (%.1f, %.1f) um: %d bank clock pins, %d registers" $column $x $middle \
    [llength [dict get $bank_pins $column]] [llength [dict get $register_pins $column]]]
}

# TRUNK WIRES
# Double spacing on every trunk net, against crosstalk from the band's buses.
# A double-width wire that lands on a pin or via makes a shape that is not a
# rectangle, which M2 to M7 forbid, and the router left such shapes at the
# bank clock pins, so the width stays at the default.
create_ndr -name clock_trunk -spacing {*2}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 942 "clock trunk of [expr {[llength $::trunk_nets] - 1}] buffers, $repeaters repeaters between the root and the centre"
