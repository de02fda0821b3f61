# One corner is loaded per OpenROAD run. With several loaded, write_timing_model
# gives every view the slow corner's clock-to-output, which hides hold misses
# at the level above.
set corner $::env(VIEW_CORNER)
set libraries [dict get {
  ss WC_NLDM_LIB_FILES
  tt TC_NLDM_LIB_FILES
  ff BC_NLDM_LIB_FILES
} $corner]
set design $::env(DESIGN_NAME)
set out $::env(VIEW_DIR)
file mkdir $out

# LIBRARIES AND LAYOUT
foreach file [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The model is written from the functional constraints without their
# set_driving_cell, because write_timing_model adds the driver's delay to
# every arc and the level above models its own drivers. scan_en is left free
# as in the flow, so that the scan arcs are in the model too.
set stream [open $::env(FUNC_SDC)]
set text [read $stream]
close $stream
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength [split $text "\n"]] - 1} {
  utl::error FLW 941 "expected exactly one set_driving_cell line in $::env(FUNC_SDC)"
}
# A partition's data inputs are characterized at the edge that its pin
# limits allow (below), in the slow view that the level above closes setup
# on. The fast view keeps ideal edges, which read hold the hardest.
set pin_limits [expr {[info exists ::env(VIEW_PIN_LIMITS)] && $::env(VIEW_PIN_LIMITS)}]
# The band wire that the constraints load on the inputs stays out, because
# the model would count it into each pin's capacitance.
if {$pin_limits} {
  set kept [lsearch -all -inline -not -regexp $kept {^\s*set_load\s.*\[all_inputs}]
}
if {$pin_limits && $corner eq "ss"} {
  lappend kept "set_input_transition $::env(VIEW_INPUT_TRANSITION) \[all_inputs -no_clocks\]"
}
# The model's constraints stay beside the flow's results, out of the views
# folder, since they source the sign-off installation's sdc.tcl.
set view_sdc [file join $::env(RESULTS_DIR) $design.$corner.model.sdc]
set stream [open $view_sdc w]
puts $stream [join $kept "\n"]
close $stream

set ::clock_tree_built 1
set ::env(FUNC_SDC) $view_sdc
source $::env(VIEW_FLOW_SDC)
set_propagated_clock [all_clocks]

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

puts "View timing at $corner"
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# VIEWS
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# PIN LIMITS
# The model carries the partition's boundary budgets as pin limits, so that
# the level above repairs to them and signoff holds them there: the edge at
# each data input (VIEW_INPUT_TRANSITION, the edge of the driving cell and
# load that its constraints give at SS) and the load on each output (its
# set_load).
if {$pin_limits} {
  set loads [regexp -all -inline -line {^\s*set_load\s+([\d.]+)\s+\[all_outputs\]} $text]
  if {[llength $loads] != 2} {
    utl::error FLW 948 "expected exactly one set_load on all_outputs in $::env(FUNC_SDC)"
  }
  set limits [dict create input "max_transition : $::env(VIEW_INPUT_TRANSITION);" \
    output "max_capacitance : [lindex $loads 1];"]
  set model $out/${design}_$corner.lib
  set stream [open $model]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set pin ""
  set limited [dict create input 0 output 0]
  foreach line $lines {
    lappend kept $line
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      continue
    }
    if {$pin ni {"" clk VDD VSS} && [regexp {^(\s*)direction : (input|output);$} $line -> indent direction]} {
      lappend kept "$indent[dict get $limits $direction]"
      dict incr limited $direction
    }
    set pin ""
  }
  set stream [open $model w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  utl::info FLW 949 "pin limits on [dict get $limited input] inputs ([dict get $limits input])\
    and [dict get $limited output] outputs ([dict get $limits output])"
}

# BUDGET VIEW
# For the level above's own flow, a copy of the slow model whose arcs are the
# partition's port budgets rather than its own paths: each input must arrive
# by its budget after the mean clock arrival at the partition's registers,
# and each output is taken as valid only at the end of the partition's inside
# share, at the load that its constraints give. The real model would let the
# flow spend the partition's spare inside share. Sign-off reads the real one.
# Where the partition itself needs more than its share, the real arc is kept,
# because its constraints count the budgets from the reference register's
# late arrival, about 18 ps after the mean at SS, and can pass an output up
# to that much after its share.
if {[info exists ::env(VIEW_BUDGET_LIB)] && $::env(VIEW_BUDGET_LIB)} {
  set clock [get_clocks core_clk]
  set period [get_property $clock period]
  if {![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+([\d.]+)\s} $text -> uncertainty]} {
    utl::error FLW 974 "no setup uncertainty in $::env(FUNC_SDC)"
  }
  set reference [mean_clock_arrival core_clk]
  set input_budget {}
  foreach {line budget target} [regexp -all -inline -line {^\s*set_input_delay\s+\{\*\}\$outside\s+-max\s+([\d.]+)\s+(.+)$} $text] {
    foreach port [uplevel #0 [list subst $target]] {
      dict set input_budget [get_full_name $port] $budget
    }
  }
  set output_budgets [regexp -all -inline -line {^\s*set_output_delay\s+\{\*\}\$outside\s+-max\s+([\d.]+)\s} $text]
  if {![dict size $input_budget] || [llength $output_budgets] != 2} {
    utl::error FLW 975 "expected input budgets and one output budget against \$outside in $::env(FUNC_SDC)"
  }
  set output_valid [expr {$reference + $period - $uncertainty - [lindex $output_budgets 1]}]
  set output_load [lindex [dict get $limits output] 2]
  utl::info FLW 976 [format "budget view: mean clock arrival %.1f ps, outputs valid at %.1f ps into %s fF" \
    $reference $output_valid [string trimright $output_load {;}]]

  set stream [open $model]
  set lines [split [read $stream] "\n"]
  close $stream
  set written {}
  set pin ""
  set type ""
  set table ""
  set index {}
  set changed 0
  set over {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\) \{$} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> numbers]} {
      set index [lmap value [split $numbers ,] {string trim $value}]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent numbers]} {
      set values [lmap value [split $numbers ,] {string trim $value}]
      if {$type eq "setup_rising" && [dict exists $input_budget $pin]} {
        set setup [expr {$period - $uncertainty - [dict get $input_budget $pin] - $reference}]
        if {[tcl::mathfunc::max {*}$values] > $setup} {
          dict set over $pin 1
        }
        set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {max($value, $setup)}]}] ,]\");"
        incr changed
      } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set load [string trimright $output_load {;}]
        set at_load [lindex $values end]
        foreach low [lrange $index 0 end-1] high [lrange $index 1 end] \
            first [lrange $values 0 end-1] second [lrange $values 1 end] {
          if {$load >= $low && $load <= $high} {
            set at_load [expr {$first + ($second - $first) * ($load - $low) / ($high - $low)}]
            break
          }
        }
        if {$at_load > $output_valid} {
          dict set over $pin 1
        }
        set shift [expr {max(0.0, $output_valid - $at_load)}]
        set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]\");"
        incr changed
      }
    }
    lappend written $line
  }
  set budget_model $out/${design}_${corner}_budget.lib
  set stream [open $budget_model w]
  puts -nonewline $stream [join $written "\n"]
  close $stream
  utl::info FLW 977 "budget view $budget_model: $changed tables set to the budgets,\
    [dict size $over] pins kept at their own later arcs ([lrange [dict keys $over] 0 4])"
}
