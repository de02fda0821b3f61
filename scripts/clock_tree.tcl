suppress_msg 1212 198

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

proc judge {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

proc summary {label values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [format "%-22s count %6d  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" \
    $label $count $low $mean $high [expr {$high - $low}]]
}

set root [file normalize [file dirname [info script]]/..]
set bank_dir [env_or FLAT_BANK_DIR $root/build/signoff/rob_bank]
set top_dir [env_or FLAT_TOP_DIR $root/build/signoff/rob_top]
set corner [env_or FLAT_CORNER SS]
set latency_limit [env_or CLOCK_MAX_LATENCY_PS 595]
set spread_limit [env_or CLOCK_MAX_SPREAD_PS 100]
set failures 0

if {[catch {
  if {$corner ni {SS FF}} {
    error "FLAT_CORNER must be SS or FF, not '$corner'"
  }

  # LIBRARIES
  set lib_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  foreach vt {R L SL} {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
      read_liberty [need_file $lib_dir/asap7sc7p5t_$name]
    }
  }
  read_liberty [need_file $lib_dir/fakeregfile_32x46.lib]

  # NETLISTS AND PARASITICS
  read_verilog [need_file $bank_dir/layout/final.v]
  read_verilog [need_file $top_dir/layout/final.v]
  link_design rob_top
  set banks [lsort [lmap cell [get_cells -filter "ref_name == rob_bank" *] {get_full_name $cell}]]
  judge [expr {[llength $banks] == 8}] "bank instances linked: [llength $banks]"

  # Cells without a timing model must be physical only (taps, fill, decap),
  # since a black box would cut the paths through it.
  set black_boxes {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] in {"" NULL} && [get_property $cell is_hierarchical] == 0} {
      dict incr black_boxes [get_property $cell ref_name]
    }
  }
  set unknown [lsearch -all -inline -not -regexp [dict keys $black_boxes] {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$}]
  judge [expr {[llength $unknown] == 0}] "cells without a timing model are physical only: [dict size $black_boxes] kinds, unknown: [expr {[llength $unknown] ? $unknown : "none"}]"
  set bank_spef [need_file $bank_dir/parasitics/$corner.spef]
  set top_spef [need_file $top_dir/parasitics/$corner.spef]
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
  read_spef $top_spef

  # CONSTRAINTS
  # The functional mode, since the scan enable held high stops the clock
  # gates in the timer.
  set ::clock_tree_built 1
  source [need_file $root/constraints/rob_top.func.sdc]
  set_propagated_clock [all_clocks]
  read_spef $top_spef

  # SINKS
  # Every register clock pin of core_clk and both clock pins of every SRAM,
  # by level and kind.
  set sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne "fakeregfile_32x46"} {
      lappend sinks $pin register
    }
  }
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46" *] {
    foreach name {rclk wclk} {
      set pin [get_pins -of_objects $sram -filter "name == $name"]
      if {[llength $pin] != 1} {
        error "[get_full_name $sram] has no pin $name"
      }
      lappend sinks $pin "sram $name"
    }
  }

  # LATENCIES
  # The late arrival of the rising edge at each sink, counted from the
  # core_clk port, with the derates of the constraints.
  set groups {}
  set all {}
  set unclocked {}
  set worst_pin ""
  set worst 0
  foreach {pin kind} $sinks {
    set name [get_full_name $pin]
    set level [expr {[regexp {^u_bank\d+/} $name] ? "bank" : "top"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    dict lappend groups "$level $kind" $arrival
    lappend all $arrival
    if {$worst_pin eq "" || $arrival > $worst} {
      set worst $arrival
      set worst_pin $name
    }
  }

  puts "clock insertion of core_clk at $corner"
  puts "bank: $bank_dir"
  puts "top: $top_dir"
  foreach key [lsort [dict keys $groups]] {
    puts [summary $key [dict get $groups $key]]
  }
  if {![llength $all]} {
    error "no sink has a clock arrival"
  }
  puts [summary "every sink" $all]

  judge [expr {[llength $unclocked] == 0}] "sinks without a core_clk arrival: [llength $unclocked] [lrange $unclocked 0 4]"
  judge [expr {[dict exists $groups {bank register}] && [dict exists $groups {top register}] && \
               [dict exists $groups {bank sram rclk}] && [dict exists $groups {bank sram wclk}]}] \
    "sinks found at both levels: [llength $all] ([join [lmap key [lsort [dict keys $groups]] {format "%s %d" $key [llength [dict get $groups $key]]}] {, }])"
  set high [tcl::mathfunc::max {*}$all]
  set low [tcl::mathfunc::min {*}$all]
  judge [expr {$high <= $latency_limit}] [format "insertion %s max %.1f ps at %s (at most %s)" $corner $high $worst_pin $latency_limit]
  judge [expr {$high - $low <= $spread_limit}] [format "skew %s %.1f ps, from %.1f to %.1f (at most %s)" \
    $corner [expr {$high - $low}] $low $high $spread_limit]
} message]} {
  puts "FAIL clock tree check could not run: $message"
  exit 1
}

if {$failures} {
  puts "CLOCK TREE FAIL $corner: $failures item(s)"
  exit 1
}
puts "CLOCK TREE PASS $corner"
exit 0
