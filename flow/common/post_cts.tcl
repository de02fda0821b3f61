set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a clock net reaches the clock port through buffers alone.
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      return 0
    }
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# LEAF BUFFERS
# Every buffer of the new tree that drives register clock pins, with the net
# at its input. Branches behind a clock gate are left out, since a macro hung
# there would stop with the gate.
set leaves {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set input [[$buffer findITerm A] getNet]
    if {$input ne "NULL" && [ungated $input]} {
      dict set leaves [$buffer getName] [list [center [$buffer getBBox]] $input]
    }
  }
}

# MACRO CLOCK PINS
# Each macro gets a clock buffer of its own, fed from the net two levels
# above the leaf buffer nearest to its clock pins, which keeps the 25 fF of
# each macro clock pin off the register branches. The buffer skips one level
# of the tree, but its own load takes most of that back, so the macros arrive
# near the registers' mean rather than ahead of it.
if {[info exists ::detached_clock_pins] && [llength $::detached_clock_pins]} {
  if {![dict size $leaves]} {
    utl::error FLW 932 "the clock tree has no leaf buffers to hang the macro clock pins on"
  }
  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set pins_of {}
  foreach item $::detached_clock_pins {
    lassign $item inst_name pin_name
    dict lappend pins_of $inst_name $pin_name
  }
  set index 0
  dict for {inst_name pin_names} $pins_of {
    set inst [$block findInst $inst_name]
    set iterms [lmap name $pin_names {$inst findITerm $name}]
    lassign [center [[lindex $iterms 0] getBBox]] x y

    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign [lindex $leaf 0] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }

    # One level up from the leaf's input, where that is still a buffer
    set source [lindex [dict get $leaves $best] 1]
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm A] getNet]
      }
    }

    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 933 "$inst_name clock pins $pin_names on [$buffer getName] from [$source getName], near $best"
    incr index
  }
  detailed_placement
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# is known only now. SDC_FILE is unset at this stage, so the flow's
# constraints come in as REPAIR_SDC.
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Clock tree before repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Clock tree after repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
