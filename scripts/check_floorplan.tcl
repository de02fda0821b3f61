set failures 0
set items 0

proc report {verdict item detail} {
  global failures items
  incr items
  if {$verdict ne "PASS"} {
    incr failures
  }
  puts [format "%-4s %-22s %s" $verdict $item $detail]
}

proc judge {ok item detail} {
  report [expr {$ok ? "PASS" : "FAIL"}] $item $detail
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc finish {} {
  global failures items
  if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures of $items items"
    exit 1
  }
  puts "FLOORPLAN CHECK PASSED: $items items"
  exit 0
}

# TARGETS
# Sizes in um, utilization in percent.
set targets {
  rob_bank {
    aspect {1.9 2.1}
    start_utilization {52.0 56.0}
    max_routing_layer M6
    max_supply_layer M6
    pin_edge north
    sram_channel 8.0
    chains {0 clk 1 clk 2 clk 3 clk}
  }
  rob_top {
    aspect {2.5 3.5}
    max_row_utilization 70.0
    max_routing_layer M7
    max_supply_layer M9
    west_layers {M4 M6}
    max_channel 12.0
    clock_offset 5.0
    chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk 8 core_clk 9 apb_clk}
  }
}

# INPUTS
# Each settings file holds "NAME: value" lines as printed by the flow's print-NAME targets,
# and a later file overrides an earlier one.
foreach name {CHECK_ODB CHECK_SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    report FAIL inputs "$name is not set"
    finish
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  report FAIL inputs "no database $::env(CHECK_ODB)"
  finish
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set level [$block getName]
if {![dict exists $targets $level]} {
  report FAIL inputs "no targets for a design named $level"
  finish
}
set target [dict get $targets $level]

set settings {}
foreach file $::env(CHECK_SETTINGS) {
  if {![file exists $file]} {
    report FAIL inputs "no settings file $file"
    finish
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^([A-Z0-9_]+):\s*(.*)$} $line -> key value]} {
      dict set settings $key [string trim $value]
    } elseif {[string trim $line] ne ""} {
      report FAIL inputs "unread line in $file: $line"
    }
  }
  close $handle
}
foreach key {IO_PLACER_H IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS} {
  if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
    report FAIL inputs "setting $key is missing"
    finish
  }
}
puts "design $level, database $::env(CHECK_ODB)"

proc layer_number {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# GEOMETRY
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE
lassign [dict get $target aspect] low high
set aspect [expr {$die_width / $die_height}]
judge [expr {$aspect >= $low && $aspect <= $high}] outline \
  [format "%.2f x %.2f um, aspect %.2f:1 (target %s to %s)" $die_width $die_height $aspect $low $high]

# UTILIZATION
proc cell_area {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

if {$level eq "rob_bank"} {
  # Starting utilization is the synthesized netlist, SRAMs included, over the placed core.
  if {![info exists ::env(CHECK_SYNTH_ODB)] || ![file exists $::env(CHECK_SYNTH_ODB)]} {
    report FAIL utilization "no synthesized database (CHECK_SYNTH_ODB) to take the starting area from"
  } else {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $::env(CHECK_SYNTH_ODB)
    set synth_area [cell_area [[[$synth_db getChip] getBlock] getInsts]]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set start [expr {100.0 * $synth_area / $core_area}]
    lassign [dict get $target start_utilization] low high
    judge [expr {$start >= $low && $start <= $high}] utilization \
      [format "starting %.1f%% (%.0f of %.0f um2; target %s to %s%%), placed %.1f%%" $start $synth_area \
        $core_area $low $high [expr {100.0 * ([cell_area $cells] + [cell_area $macros]) / $core_area}]]
  }
} else {
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  set used [expr {100.0 * [cell_area $cells] / $rows}]
  set limit [dict get $target max_row_utilization]
  judge [expr {$used <= $limit}] utilization \
    [format "top cells fill %.1f%% of the band and channel rows (%.0f um2; at most %s%%)" $used $rows $limit]
}

# KEEP-OUTS
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[um [$box xMin]] - $halo_x}]
  set y0 [expr {[um [$box yMin]] - $halo_y}]
  set x1 [expr {[um [$box xMax]] + $halo_x}]
  set y1 [expr {[um [$box yMax]] + $halo_y}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[um [$cell xMin]] < $x1 - 1e-3 && [um [$cell xMax]] > $x0 + 1e-3 &&
        [um [$cell yMin]] < $y1 - 1e-3 && [um [$cell yMax]] > $y0 + 1e-3} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
judge [expr {$halo_x > 0 && $halo_y > 0 && [llength $intruders] == 0}] keep-outs \
  [format "%s x %s um around %d macros, %d cells inside%s" $halo_x $halo_y [llength $macros] \
    [llength $intruders] [expr {[llength $intruders] ? ": [lrange $intruders 0 2]" : ""}]]

# PINS
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc edge_of {shape die} {
  lassign $shape layer x0 y0 x1 y1
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  return inside
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports $bterm
  }
}

if {$level eq "rob_bank"} {
  set layer [dict get $settings IO_PLACER_V]
  set pin_edge [dict get $target pin_edge]
  set wrong {}
  foreach bterm $signal_ports {
    set shapes [pin_shapes $bterm]
    if {[llength $shapes] == 0} {
      lappend wrong "[$bterm getName] unplaced"
    }
    foreach shape $shapes {
      if {[edge_of $shape $die] ne $pin_edge || [lindex $shape 0] ne $layer} {
        lappend wrong "[$bterm getName] [edge_of $shape $die] [lindex $shape 0]"
      }
    }
  }
  set usable [expr {[layer_number $layer] > 0 && [layer_number $layer] <= [layer_number [dict get $target max_routing_layer]]}]
  judge [expr {$usable && [llength $wrong] == 0}] "pin sides and layers" \
    [format "%d signal pins on the %s edge on %s (IO_PLACER_V, at most %s), %d elsewhere%s" \
      [expr {[llength $signal_ports] - [llength $wrong]}] $pin_edge $layer [dict get $target max_routing_layer] \
      [llength $wrong] [expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]]
} else {
  # The band lies between the south row's top edge and the north row's bottom edge.
  set south {}
  set north {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[um [$box yMin]] < $die_height / 2} {
      lappend south [um [$box yMax]]
    } else {
      lappend north [um [$box yMin]]
    }
  }
  set band_low [expr {[llength $south] ? [tcl::mathfunc::max {*}$south] : 0.0}]
  set band_high [expr {[llength $north] ? [tcl::mathfunc::min {*}$north] : $die_height}]
  puts [format "band from %.2f to %.2f um, %.2f um high" $band_low $band_high [expr {$band_high - $band_low}]]

  set planned [dict get $target west_layers]
  set layers [dict get $settings IO_PLACER_H]
  set outside_plan {}
  foreach layer $layers {
    if {$layer ni $planned} {
      lappend outside_plan $layer
    }
  }
  judge [expr {[llength $outside_plan] == 0 && [llength $layers] == [llength $planned]}] "pin layer setting" \
    "IO_PLACER_H is {$layers}, the plan places edge pins on {$planned}"

  set wrong {}
  set counts [dict create west 0 east 0]
  set clock_y ""
  foreach bterm $signal_ports {
    set name [$bterm getName]
    set side [expr {[regexp {^(fill[01]_|miss_)} $name] ? "east" : "west"}]
    set shapes [pin_shapes $bterm]
    if {[llength $shapes] == 0} {
      lappend wrong "$name unplaced"
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set y [expr {[um [expr {($y0 + $y1) / 2}]]}]
      if {[edge_of $shape $die] ne $side || $layer ni $layers || $layer ni $planned ||
          $y < $band_low || $y > $band_high} {
        lappend wrong [format "%s %s %s y=%.2f" $name [edge_of $shape $die] $layer $y]
      }
      if {$name eq "core_clk"} {
        set clock_y $y
      }
    }
    dict incr counts $side
  }
  judge [expr {[llength $wrong] == 0}] "pin sides and layers" \
    [format "%d west and %d east pins in the band on {%s}, %d misplaced%s" [dict get $counts west] \
      [dict get $counts east] $planned [llength $wrong] [expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]]

  set middle [expr {($band_low + $band_high) / 2}]
  set offset [dict get $target clock_offset]
  judge [expr {$clock_y ne "" && abs($clock_y - $middle) <= $offset}] "clock entry" \
    [format "core_clk at y=%s, band middle %.2f (within %s um)" $clock_y $middle $offset]

  # Top cells only in the band and in the channels between bank columns
  set stray {}
  foreach inst $cells {
    set box [$inst getBBox]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {$y0 >= $band_low - 1e-3 && $y1 <= $band_high + 1e-3} {
      continue
    }
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set in_channel 0
    foreach left $macros {
      foreach right $macros {
        set a [$left getBBox]
        set b [$right getBBox]
        if {[$a xMax] < [$b xMin] && $x0 >= [um [$a xMax]] - 1e-3 && $x1 <= [um [$b xMin]] + 1e-3} {
          set in_channel 1
        }
      }
    }
    if {!$in_channel} {
      lappend stray [format "%s at (%.1f, %.1f)" [$inst getName] $x0 $y0]
    }
  }
  judge [expr {[llength $stray] == 0}] "cells in band" \
    [format "%d top cells, %d outside the band and channels%s" [llength $cells] [llength $stray] \
      [expr {[llength $stray] ? ": [lrange $stray 0 2]" : ""}]]
}

# MACRO ORIENTATION AND CHANNELS
if {$level eq "rob_bank"} {
  set srams [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
  set ys [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
  set wrong {}
  foreach inst $macros {
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    if {$orientation ni {R0 MY}} {
      lappend wrong "[$inst getName] $orientation"
      continue
    }

    # Free width on the pin side, up to the next macro or the core edge
    if {$orientation eq "R0"} {
      set gap [expr {[$box xMin] - [$core xMin]}]
      foreach other $macros {
        set edge [[$other getBBox] xMax]
        if {$other ne $inst && $edge <= [$box xMin]} {
          set gap [expr {min($gap, [$box xMin] - $edge)}]
        }
      }
    } else {
      set gap [expr {[$core xMax] - [$box xMax]}]
      foreach other $macros {
        set edge [[$other getBBox] xMin]
        if {$other ne $inst && $edge >= [$box xMax]} {
          set gap [expr {min($gap, $edge - [$box xMax])}]
        }
      }
    }
    if {[um $gap] < [dict get $target sram_channel]} {
      lappend wrong [format "%s pin edge faces %.2f um" [$inst getName] [um $gap]]
    }
  }
  set flush [expr {[llength $ys] == 1 && abs([um [lindex $ys 0]] - [um [$core yMin]]) < 0.3}]
  judge [expr {[llength $macros] == 7 && $flush && [llength $wrong] == 0}] "sram row" \
    [format "%d %s in one row flush with the south edge: %s, R0 or MY with at least %s um at the pin edge%s" \
      [llength $macros] $srams [expr {$flush ? "yes" : "no"}] [dict get $target sram_channel] \
      [expr {[llength $wrong] ? ", misplaced: $wrong" : ""}]]
} else {
  set wrong {}
  set rows [dict create south {} north {}]
  foreach inst $macros {
    set box [$inst getBBox]
    set row [expr {[um [$box yMin]] < $die_height / 2 ? "south" : "north"}]
    set expected [expr {$row eq "south" ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient] in the $row row"
    }
    dict lappend rows $row [list [$box xMin] [$box xMax]]
  }
  judge [expr {[llength $macros] == 8 && [llength [dict get $rows south]] == 4 && [llength $wrong] == 0}] \
    "bank orientation" [format "%d banks, south row R0 and north row MX%s" [llength $macros] \
      [expr {[llength $wrong] ? ", wrong: $wrong" : ""}]]

  set widths {}
  dict for {row spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lappend widths [um [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
    }
  }
  set limit [dict get $target max_channel]
  set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : -1}]
  set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : -1}]
  judge [expr {[llength $widths] == 6 && $narrowest > 0 && $widest <= $limit}] channels \
    [format "%d channels from %.2f to %.2f um (at most %s um)" [llength $widths] $narrowest $widest $limit]
}

# ROUTING LAYERS
set max_layer [dict get $target max_routing_layer]
set min_setting [dict get $settings MIN_ROUTING_LAYER]
set max_setting [dict get $settings MAX_ROUTING_LAYER]
set supply_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
set supply_limit [layer_number [dict get $target max_supply_layer]]
judge [expr {[layer_number $min_setting] >= 1 && [layer_number $max_setting] == [layer_number $max_layer] &&
             $supply_top > 0 && $supply_top <= $supply_limit}] "routing layers" \
  [format "signals %s to %s (target up to %s), supply grid up to M%d (at most %s)" $min_setting $max_setting \
    $max_layer $supply_top [dict get $target max_supply_layer]]

# SCAN CHAINS
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan elements that a net reaches through buffers and inverters: scan inputs of
# scan flops, scan inputs of bank instances and scan output ports.
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list bank $inst $index]
      } elseif {[is_repeater $master]} {
        set output [repeater_output $inst]
        if {$output ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock pin, through repeaters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[is_repeater [$inst getMaster]]} {
        set next [[repeater_input $inst] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    set net $next
  }
  return ""
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF|^DHL} $master]} {
    lappend plain_flops $inst
  }
}

set chained [dict create]
set bad_chains {}
set lengths {}
set planned_chains [dict get $target chains]
set scan_enable [$block findBTerm scan_en]
foreach {index clock} $planned_chains {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL"} {
    lappend bad_chains "chain $index has no scan_in port"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set clocks {}
  set banks {}
  set end ""
  for {set step 0} {$step < [llength $cells] + 64} {incr step} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set end "[llength $sinks] scan sinks after $length flops"
      break
    }
    set sink [lindex $sinks 0]
    set kind [lindex $sink 0]
    if {$kind eq "port"} {
      set end [lindex $sink 1]
      break
    } elseif {$kind eq "bank"} {
      lassign $sink kind inst sub
      lappend banks "[$inst getName]:$sub"
      set net [[$inst findITerm "scan_out\[$sub\]"] getNet]
    } else {
      set inst [lindex $sink 1]
      if {[dict exists $chained [$inst getName]]} {
        set end "loop at [$inst getName]"
        break
      }
      dict set chained [$inst getName] $index
      incr length
      lappend clocks [clock_port [$inst findITerm CLK]]
      set net [[$inst findITerm QN] getNet]
    }
  }
  set clocks [lsort -unique $clocks]
  lappend lengths $index $length

  # Chains 0 to 7 of the top pass through chains 0 to 3 of the bank with the same index.
  set expected_banks {}
  if {$level eq "rob_top" && $index < 8} {
    foreach macro $macros {
      if {[regexp {(\d+)\D*$} [$macro getName] -> bank] && $bank == $index} {
        set expected_banks [lmap sub {0 1 2 3} {string cat [$macro getName] ":" $sub}]
      }
    }
  }
  set problems {}
  if {$end ne "scan_out\[$index\]"} {
    lappend problems "ends at '$end'"
  }
  if {[llength $clocks] > 1 || ($length > 0 && $clocks ne $clock)} {
    lappend problems "clocks {$clocks}, planned $clock"
  }
  if {$banks ne $expected_banks} {
    lappend problems "passes banks {$banks}, planned {$expected_banks}"
  }
  if {$length == 0 && [llength $expected_banks] == 0} {
    lappend problems "holds no flop"
  }
  if {[llength $problems]} {
    lappend bad_chains "chain $index: [join $problems {, }]"
  }
}

set unchained {}
foreach inst $scan_flops {
  if {![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}

# Flops left plain must be synchronizer stages, which have an asynchronous clear.
set unswapped {}
foreach inst $plain_flops {
  if {![string match DFFASR* [[$inst getMaster] getName]]} {
    lappend unswapped [$inst getName]
  }
}

set loose_enables 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [[$iterm getInst] getMaster]]} {
        set driver [[repeater_input [$iterm getInst]] getNet]
      }
    }
    set net $driver
  }
  if {$net eq "NULL" || $scan_enable eq "NULL" || [$scan_enable getNet] ne $net} {
    incr loose_enables
  }
}

set settings_chains [llength [dict get $settings SCAN_CHAINS]]
set stitched [expr {$level eq "rob_top" ? 2 : 4}]
judge [expr {[llength $bad_chains] == 0 && [llength $unchained] == 0 && [llength $unswapped] == 0 &&
             $loose_enables == 0 && $settings_chains == $stitched}] "scan chains" \
  [format "lengths {%s}, %d scan flops, %d unchained, %d plain flops not synchronizers, %d scan enables not on scan_en, %d chains stitched by the flow%s" \
    $lengths [llength $scan_flops] [llength $unchained] [llength $unswapped] $loose_enables $settings_chains \
    [expr {[llength $bad_chains] ? "; [join $bad_chains {; }]" : ""}]]

finish
