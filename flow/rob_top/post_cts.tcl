set block [ord::get_db_block]

# BANK INSERTION
# The bank's Liberty view gives its clock pin to flop latency as clock tree
# path arcs. The top's registers are balanced to the middle of that range.
set handle [open $::env(BANK_SLOW_LIB)]
set liberty [read $handle]
close $handle
set insertion {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $liberty -> value]} {
    utl::error FLW 943 "no ${kind}_clock_tree_path arc in $::env(BANK_SLOW_LIB)"
  }
  lappend insertion $value
}
set ::bank_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
utl::info FLW 944 [format "bank clock pin to flop %.1f to %.1f ps at the slow corner, balanced to %.1f" \
  {*}$insertion $::bank_insertion]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late arrival at the slow corner of each column's registers, and of its
# bank flops through the bank pins.
proc column_arrivals {} {
  set registers {0 {} 1 {} 2 {} 3 {}}
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $::register_column [$inst getName]]} {
      dict lappend registers [dict get $::register_column [$inst getName]] [get_property $pin arrival_max_rise]
    }
  }
  set result {}
  foreach column {0 1 2 3} {
    set banks {}
    foreach name [dict get $::column_banks $column] {
      lappend banks [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $::bank_insertion}]
    }
    lappend result $column [list [mean [dict get $registers $column]] [mean $banks]]
  }
  return $result
}

set ::register_column {}
set ::column_banks {0 {} 1 {} 2 {} 3 {}}
foreach column {0 1 2 3} {
  set tap [$block findNet clock_tap_${column}_net]
  foreach iterm [$tap getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rob_bank"} {
      dict lappend ::column_banks $column [[$iterm getInst] getName]
    }
  }
}
foreach item $::column_registers {
  lassign $item name column
  dict set ::register_column $name $column
}

# DELAY BRANCHES
# Each branch is lengthened one buffer at a time at its tap end, while the
# column's registers stay more than half a buffer ahead of its bank flops.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
foreach column {0 1 2 3} {
  set tap [$block findNet clock_tap_${column}_net]
  set first [$block findInst clock_delay_${column}_0]
  lassign [$first getLocation] x y
  lassign [dict get [column_arrivals] $column] registers banks
  set gap [expr {$banks - $registers}]
  set step 0
  set count 1
  while {$count < 12 && $gap > 0 && ($step == 0 || $gap > 0.5 * $step)} {
    set delay [odb::dbInst_create $block $buffer_master clock_delay_${column}_$count]
    set net [odb::dbNet_create $block clock_delay_${column}_${count}_net]
    $net setSigType CLOCK
    [$first findITerm A] connect $net
    [$delay findITerm A] connect $tap
    [$delay findITerm Y] connect $net
    $delay setLocation [expr {$x + $count * [$buffer_master getWidth]}] $y
    $delay setPlacementStatus PLACED
    set first $delay
    incr count
    estimate_parasitics -placement
    lassign [dict get [column_arrivals] $column] registers banks
    set step [expr {$gap - ($banks - $registers)}]
    set gap [expr {$banks - $registers}]
    if {$step <= 0} {
      utl::error FLW 945 "a delay buffer in column $column did not delay its registers"
    }
  }
  utl::info FLW 946 [format "column %d: %d delay buffers, registers %.1f ps, bank flops %.1f ps" \
    $column $count $registers $banks]
}
detailed_placement

source [file join [file dirname [info script]] .. common post_cts.tcl]

# The repair's buffers join the supply nets here, since the flow connects them only at the end.
global_connect

# CLOCK ARRIVALS
foreach {column arrivals} [column_arrivals] {
  utl::info FLW 947 [format "column %d after repair: registers %.1f ps, bank flops %.1f ps" $column {*}$arrivals]
}
