# ECO, second session: detailed routing of the nets that the repair session
# (eco_hold.tcl in the bank, eco_repair.tcl at the top) left unrouted, fill,
# and extraction of the result.
#
# An incremental detailed route can stop with DRT-1231 (a pin without access
# point) in a later search-and-repair pass, on a net that still had its wires
# when the session began. The make macro in eco_route.mk then adds the pin
# to ECO_EXTRA_PINS, and the next session removes the wires of that pin's net
# as well before it routes. With ECO_DESTROY_ALL set, every signal wire is
# removed and the router works from the global route's guides, which stay in
# the database; that is a whole detailed route of the repaired placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_OUTPUT)_placed.odb $::env(ECO_OUTPUT)_placed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# The net of a pin named in a DRT-1231 message; the router prints the
# hierarchy with '/' and escapes brackets.
proc pin_net {block pin} {
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set term [string range $pin [expr {$split + 1}] end]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

proc boxes_overlap {boxes} {
  set first [lindex $boxes 0]
  foreach box [lrange $boxes 1 end] {
    if {[$box xMin] > [$first xMax] || [$box xMax] < [$first xMin] ||
        [$box yMin] > [$first yMax] || [$box yMax] < [$first yMin]} {
      return 0
    }
  }
  return 1
}

set destroyed 0
if {[info exists ::env(ECO_DESTROY_ALL)] && $::env(ECO_DESTROY_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr destroyed [destroy_wire $net]
    }
  }
  utl::info FLW 962 "wires of every signal net removed ($destroyed nets)"
} elseif {[file exists $::env(ECO_EXTRA_PINS)]} {
  set handle [open $::env(ECO_EXTRA_PINS)]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
  foreach pin $pins {
    set net [pin_net $block $pin]
    if {$net eq "NULL"} {
      utl::error FLW 963 "pin $pin from $::env(ECO_EXTRA_PINS) has no net here"
    }
    incr destroyed [destroy_wire $net]
  }
  utl::info FLW 964 "wires of the nets of [llength $pins] more pins removed ($destroyed had wires)"
}

# A net without wire whose pins overlap needs none.
proc open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    set boxes [pin_boxes $net]
    if {[llength $boxes] >= 2 && ![boxes_overlap $boxes]} {
      lappend open [$net getName]
    }
  }
  return $open
}

# The flow's own detailed route settings (detail_route.tcl)
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# A repair that changed nothing leaves every net routed, and the router is
# not started.
set open [open_nets $block]
if {[llength $open]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_maze.log -verbose 1 {*}$route_args
} else {
  utl::info FLW 972 "every net is routed, so the detailed route is skipped"
}

# UNROUTED NETS
# A net that the router leaves without wire is accepted only where its pins
# overlap, so that they are joined without one. Any other stops the round,
# with the database written for a look.
set unrouted {}
set joined {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set boxes [pin_boxes $net]
  if {[llength $boxes] < 2} {
    continue
  }
  if {[boxes_overlap $boxes]} {
    lappend joined [$net getName]
  } else {
    lappend unrouted [$net getName]
  }
}
utl::info FLW 968 "[llength $joined] nets without wire have overlapping pins: [lrange $joined 0 9]"
if {[llength $unrouted]} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_unrouted.odb
  foreach name [lrange $unrouted 0 49] {
    set net [$block findNet $name]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    puts "unrouted $name: $pins"
  }
  utl::error FLW 967 "[llength $unrouted] nets are left unrouted after the ECO"
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

# RESULT
# Timing after the ECO, on the wires as routed now
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
