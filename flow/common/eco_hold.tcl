source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# A new session starts with no barred cells, so the flow's list is set again.
# Without it every hold buffer here was HB4xp67, which the list bars.
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Hold is judged on extracted parasitics. The placement and global-route
# estimates that the earlier repairs used read hold at the fast corner about
# 7 ps better than extraction does. They are extracted in an OpenROAD run of
# its own (extract.tcl), because extraction drops the router's patches.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

puts "Before the hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# HOLD REPAIR
# Only hold is repaired, with the margin that flat timing at the level above
# needs. Every cell that exists now is locked for the legalization, so that
# only the new buffers move.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source $::env(ECO_NETS_SCRIPT)
set connections [eco_connections $block]

global_route -start_incremental

# CLOCK PIN SLEW
# signoff holds register clock pins to 60 ps at the typical corner. In the
# release 1.1 bank seven flops hung far enough from their leaf buffer that
# the routed wire took them to 64.6 ps. Pins over ECO_CLOCK_SLEW at the slow
# corner get a buffer of the tree's kind, midway between their driver and
# them.
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set far {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      dict lappend far [[$iterm getNet] getName] $iterm
    }
  }
  set count 0
  dict for {name loads} $far {
    set driver [[$block findNet $name] getFirstOutput]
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
    insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_${count}_buffer -net_name eco_clock_${count}_net
    [[lindex $loads 0] getNet] setSigType CLOCK
    incr count
  }
  utl::info FLW 978 "$count clock nets with register pins over $::env(ECO_CLOCK_SLEW) ps buffered"
}

# SLEW AND CAPACITANCE
# Slew and capacitance are repaired again on extracted wires, with a margin
# for the wire that the router adds to the new buffers. At the top the global
# route's own repair left slew misses on long nets to pairs of bank pins, and
# in the bank a NAND2x1 with seven loads reached 325 ps against the 320 ps
# limit once routed (release 1.1 bank, before this repair).
if {[info exists ::env(ECO_DESIGN_MARGIN)]} {
  repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN) -verbose
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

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
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "[dict size $dirty] nets to route again"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_placed.sdc
