# Top ECO, first session: repairs on the extracted routed top, placement of
# the new and resized cells, and global routing of the changed nets. The
# result (ECO_OUTPUT_placed.odb) is routed by eco_route.tcl in a session of
# its own, which can be run again with more nets to route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The repairs keep to the flow's list of cells not to use. Without it, the
# first ECO of the fourth run used HB1xp67 as a wire buffer, which drove its
# routed wire with 823 ps of slew.
set_dont_use $::env(DONT_USE_CELLS)

# New cells are named after the round (eco, eco2, ...), so that a later
# round does not reuse an earlier round's names.
regsub {^[0-9_]+} $::env(ECO_OUTPUT) {} round

# INCREMENTAL GLOBAL ROUTE
# Started before the parasitics are set. Started after them (the order of
# the sixth run's first round), it left the second round with an
# inconsistent parasitics state (EST-0104) at its first repair.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source $::env(ECO_NETS_SCRIPT)
set connections [eco_connections $block]

global_route -start_incremental

# PARASITICS
# The routed top is extracted in an OpenROAD run of its own (extract.tcl),
# because extraction drops the router's patches. The placement estimate is
# made first, so that the nets that the repairs create or change get an
# estimate of their wire; the extracted values then replace it on every other
# net. Without it, new nets had no wire at all.
source $::env(PLATFORM_DIR)/setRC.tcl
proc set_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
set_parasitics

puts "Before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Puts a buffer halfway between a driver and the centre of the given loads,
# which are iterms of one net.
proc buffer_loads {master name driver loads} {
  set xs {}
  set ys {}
  set pins {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  }
  lassign [$driver getAvgXY] found x y
  set x [ord::dbu_to_microns [expr {($x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]]
  set y [ord::dbu_to_microns [expr {($y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]]
  insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
    -buffer_name ${name}_buffer -net_name ${name}_net
  return [[lindex $loads 0] getNet]
}

# Puts a buffer at an output pin, in front of every input that its net
# drives, so that the pin drives only the buffer. Returns 0 if the net drives
# no cell input.
proc buffer_at_pin {iterm master name} {
  set pins {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
  if {[llength $pins] == 0} {
    return 0
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $master -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_buffer -net_name ${name}_net
  return 1
}

# ECO CLOCK BUFFERS AT BANKS
# The clock pin step below once took the banks' clock pins for register
# pins. Every round then put one more buffer in front of some of them: in the
# sixth run's fifth round u_bank2's clock passed five, and the banks' flops
# spread over 138 ps at SS. Each ECO clock buffer that feeds only bank clock
# pins, directly or through other such buffers, is taken out, which gives the
# banks the tree that CTS built.
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^eco[0-9]*_clock_[0-9]+_buffer} [$inst getName]]} {
    dict set candidates [$inst getName] $inst
  }
}
set changed_any 1
while {$changed_any} {
  set changed_any 0
  dict for {name inst} $candidates {
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {![[$load_inst getMaster] isBlock] && ![dict exists $candidates [$load_inst getName]]} {
        set candidates [dict remove $candidates $name]
        set changed_any 1
        break
      }
    }
  }
}
set bank_clock_pins {}
dict for {name inst} $candidates {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend bank_clock_pins $load
      }
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
utl::info FLW 971 "[dict size $candidates] ECO clock buffers in front of bank clock pins taken out"

# repair_design stopped with EST-0104 after these edits, so the parasitics
# are set again as above.
if {[dict size $candidates] > 0} {
  set_parasitics
}

# CLOCK PIN SLEW
# signoff holds register clock pins to 60 ps at the typical corner. The two
# pins over it in the fourth run hung 100 um from their leaf buffer, where
# the wire sets the slew, so the slow corner read nearly the same (91 ps
# against 85). Pins over ECO_CLOCK_SLEW at the slow corner get a buffer of
# the tree's kind between them and their driver.
set far {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    dict lappend far [[$iterm getNet] getName] $iterm
  }
}
set count 0
dict for {name loads} $far {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set new [buffer_loads $::env(CTS_BUF_LIST) ${round}_clock_$count $driver $loads]
  $new setSigType CLOCK
  incr count
}
utl::info FLW 964 "$count clock nets with register pins over $::env(ECO_CLOCK_SLEW) ps buffered"

# Returns the one cell input that the net of an output pin drives if that
# cell is a buffer within 10 um of the pin, and an empty string otherwise.
proc buffer_at {iterm} {
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
    return ""
  }
  lassign [$iterm getAvgXY] found x y
  lassign [$load getAvgXY] found load_x load_y
  if {abs($x - $load_x) + abs($y - $load_y) > [ord::microns_to_dbu 10]} {
    return ""
  }
  return $load
}

# STACKED BANK BUFFERS
# The fourth round of the sixth run put a second buffer in front of seven that
# the third round had placed at the same bank pins, which added about 22 ps
# to the worst path (u_bank4/queue_wave1[2]). The first of two such buffers
# is taken out, and the net from the pin is routed again.
set stacked {}
set rewired {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set first [buffer_at $iterm]
    if {$first eq ""} {
      continue
    }
    set first_out [[$first getInst] findITerm Y]
    if {$first_out eq "NULL" || [$first_out getNet] eq "NULL" || [llength [[$first_out getNet] getBTerms]] > 0} {
      continue
    }
    if {[buffer_at $first_out] eq ""} {
      continue
    }
    lappend stacked [[$first getInst] getName]
    lappend rewired $iterm
  }
}
# The buffers are taken out by hand: remove_buffers stopped here with
# GRT-0703 on the incremental global route.
foreach iterm $rewired {
  set first [buffer_at $iterm]
  set first_inst [$first getInst]
  set inner [[$first_inst findITerm Y] getNet]
  set second [buffer_at [$first_inst findITerm Y]]
  set net [$iterm getNet]
  $second disconnect
  $second connect $net
  odb::dbInst_destroy $first_inst
  odb::dbNet_destroy $inner
}
utl::info FLW 970 "[llength $stacked] stacked buffers at bank outputs taken out"
# As after the clock buffers' removal: without it, repair_design below
# stopped with EST-0104 once two stacked buffers had been taken out.
if {[llength $stacked] > 0} {
  set_parasitics
}

# BANK OUTPUTS ON LATE PATHS
# A bank's output drives its routed wire through the bank's own output cell.
# In the sixth run the worst path left u_bank4 at queue_wave1[3] 464.5 ps
# after the clock, into 22.9 fF of wire to the first buffer, where the bank's
# slow view gives 388 ps into 1.44 fF; the repairs left that net alone in both
# rounds. Each bank output whose setup slack is under the margin gets a
# buffer at its pin, so that the bank drives only the buffer's input.
set late {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [buffer_at $iterm] ne ""} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN)} {
      lappend late $iterm
    }
  }
}
set count 0
foreach iterm $late {
  if {[buffer_at_pin $iterm $::env(ECO_BANK_BUFFER) ${round}_bank_$count]} {
    incr count
  }
}
utl::info FLW 966 "$count bank outputs under the setup margin buffered at their pins"

# SLEW AND CAPACITANCE
# The global route's estimates read slew on long nets to pairs of bank pins
# lower than extraction does, so they are repaired here on extracted wires,
# with a margin for the wire that the router adds to the new buffers.
repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN) -verbose

# DRIVERS OVER THE SLEW LIMIT
# repair_design leaves some long nets over the limit: in the sixth run's
# third round, 13 nets from OA21x2 cells of the fill crossbar (the only size
# of that function), each to one bank pin about 130 um away over 39 fF of
# wire, up to 337 ps against signoff's 320, with 88 ps or more of setup
# slack. A buffer halfway on such a wire, tried in the fifth run, routed
# with up to 1,087 ps at its input. Here each output over ECO_DRIVER_SLEW at
# the slow corner gets a strong buffer at its own pin, which leaves the wire
# where it runs and drives it from the buffer.
set slow {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > $::env(ECO_DRIVER_SLEW)} {
      lappend slow $iterm
    }
  }
}
set count 0
foreach iterm $slow {
  if {[buffer_at_pin $iterm $::env(ECO_DRIVER_BUFFER) ${round}_drive_$count]} {
    incr count
  }
}
utl::info FLW 967 "$count outputs over $::env(ECO_DRIVER_SLEW) ps of slew buffered at their pins"

# SETUP, THEN HOLD
# New nets have no extracted wire, so setup is repaired with a margin for it.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Every cell that existed before is locked for the legalization, so that only
# new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set dirty [eco_dirty_nets $block $before $connections]
foreach iterm [concat $rewired $bank_clock_pins] {
  set net [$iterm getNet]
  dict set dirty [$net getName] $net
}
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "[dict size $dirty] nets to route again"
global_route -end_incremental

puts "After the repair, changed nets on global-route estimates"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_placed.sdc
