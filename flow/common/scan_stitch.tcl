set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "scan port $name does not exist"
  }
  return [$bterm getNet]
}

# The clock port that reaches a pin through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Row bands from north to south (down) or south to north (up), alternating
# direction along x within each band.
proc snake {flops band direction} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend keyed [list [expr {$y / $band}] $x $inst]
  }
  set order [expr {$direction eq "down" ? "-decreasing" : "-increasing"}]
  set keyed [lsort -integer -index 0 $order [lsort -integer -index 1 $keyed]]
  set result {}
  set current ""
  set row {}
  set flip 0
  foreach item [concat $keyed [list {end 0 ""}]] {
    lassign $item key x inst
    if {$key ne $current && $row ne ""} {
      if {$flip} {
        set row [lreverse $row]
      }
      lappend result {*}$row
      set row {}
      set flip [expr {!$flip}]
    }
    set current $key
    if {$inst ne ""} {
      lappend row $inst
    }
  }
  return $result
}

# CHAINS BY CLOCK
# SCAN_CHAINS holds one {clock_port scan_in_port scan_out_port} per chain.
if {![info exists ::env(SCAN_CHAINS)] || $::env(SCAN_CHAINS) eq ""} {
  utl::error FLW 912 "SCAN_CHAINS is not set"
}
set chains_of {}
foreach chain $::env(SCAN_CHAINS) {
  dict lappend chains_of [lindex $chain 0] $chain
}

# Synchronizer flops have an asynchronous clear, so the scan swap left them
# plain and no chain passes through them.
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of $root]} {
    utl::error FLW 913 "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend flops_of $root $inst
}

# ORDER BY LOCATION
# The flops of one clock are split into equal vertical strips, one for each
# of its chains from west to east. A chain runs down the west half of its
# strip and back up the east half in row bands of 4 um, so that it starts
# and ends near the scan ports on the north edge.
set band [ord::microns_to_dbu 4.0]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report_lines {}
set chain_index 0

dict for {clock chains} $chains_of {
  if {![dict exists $flops_of $clock]} {
    utl::error FLW 914 "clock $clock has chains but no scan flops"
  }
  set flops [dict get $flops_of $clock]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [center $inst] 0] $inst]
  }
  set by_x [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set count [llength $chains]
  set total [llength $by_x]

  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $chains $k] clock_port scan_in scan_out
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band down] \
                      [snake [lrange $strip $half end] $band up]]

    # Scan input port to the first flop
    set in_net [port_net $block $scan_in]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block $scan_in]
      [$block findBTerm $scan_in] connect $in_net
    }
    [[lindex $order 0] findITerm SI] connect $in_net

    # Flop to flop
    for {set i 1} {$i < [llength $order]} {incr i} {
      set previous [[lindex $order [expr {$i - 1}]] findITerm QN]
      set qn_net [$previous getNet]
      if {$qn_net eq "NULL"} {
        set qn_net [odb::dbNet_create $block "scan_net_${chain_index}_$i"]
        $previous connect $qn_net
      }
      [[lindex $order $i] findITerm SI] connect $qn_net
    }

    # Last flop to the scan output port, through a buffer so that the port
    # load stays off the functional net. The constant that held the port is
    # removed once nothing else uses it.
    set out_port [$block findBTerm $scan_out]
    if {$out_port eq "NULL"} {
      utl::error FLW 911 "scan port $scan_out does not exist"
    }
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      if {[llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
          if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        if {[llength [$old_net getITerms]] == 0} {
          odb::dbNet_destroy $old_net
        }
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$chain_index"]
    $out_port connect $out_net
    set tail_pin [[lindex $order end] findITerm QN]
    set tail_net [$tail_pin getNet]
    if {$tail_net eq "NULL"} {
      set tail_net [odb::dbNet_create $block "scan_net_${chain_index}_end"]
      $tail_pin connect $tail_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $out_net
    lassign [center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # SDFH has only QN, so a chain of odd length inverts.
    set length [llength $order]
    set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
    lappend report_lines "chain $chain_index clock $clock in $scan_in out $scan_out length $length $polarity"
    foreach inst $order {
      lappend report_lines "  [$inst getName]"
    }
    utl::info FLW 917 "scan chain $chain_index: $scan_in -> $scan_out, $length flops, $polarity"
    incr chain_index
  }
}

# STITCHING REPORT
if {[info exists ::env(SCAN_REPORT)]} {
  set stream [open $::env(SCAN_REPORT) w]
  puts $stream [join $report_lines "\n"]
  close $stream
}
