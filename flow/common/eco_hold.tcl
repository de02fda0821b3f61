source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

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

global_route -start_incremental

# SLEW AND CAPACITANCE
# At the top, the global route's own repair left slew misses on long nets
# to pairs of bank pins, so they are repaired here on extracted wires, with a
# margin for the wire that the router adds to the new buffers.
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

# The wires of every net on a new, resized or moved cell are removed, so
# that the router connects the changed pins afresh.
set changed 0
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "$changed cells new, resized or moved; [dict size $dirty] nets to route again"
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
if {![design_is_routed]} {
  utl::error FLW 952 "nets are left unrouted after the hold repair"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

# RESULT
# Timing after the repair, on the wires as routed now
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "After the hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
