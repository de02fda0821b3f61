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

set root [file normalize [file dirname [info script]]/..]
set bank_dir [env_or FLAT_BANK_DIR $root/build/signoff/rob_bank]
set top_dir [env_or FLAT_TOP_DIR $root/build/signoff/rob_top]
set mode [env_or FLAT_MODE func]
set corner [env_or FLAT_CORNER SS]
set extra_sdc [env_or FLAT_EXTRA_SDC ""]
set interfaces_dir [env_or FLAT_INTERFACES_OUT $root/build/checks/flat_interfaces]
set work_dir [env_or FLAT_TIMING_OUT $root/build/checks/flat_timing]
set failures 0

proc judge {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

if {[catch {
  if {$corner ni {SS FF}} {
    error "FLAT_CORNER must be SS or FF, not '$corner'"
  }
  set sdc [need_file $root/constraints/rob_top.$mode.sdc]

  # LIBRARIES
  # The SRAM has one typical view, which serves both corners.
  set lib_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  foreach vt {R L SL} {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
      read_liberty [need_file $lib_dir/asap7sc7p5t_$name]
    }
  }
  read_liberty [need_file $lib_dir/fakeregfile_32x46.lib]

  # NETLISTS
  # The bank's netlist defines rob_bank, so each u_bankN links to it whole.
  read_verilog [need_file $bank_dir/layout/final.v]
  read_verilog [need_file $top_dir/layout/final.v]
  link_design rob_top
  set banks [lsort [lmap cell [get_cells -filter "ref_name == rob_bank" *] {get_full_name $cell}]]
  judge [expr {[llength $banks] == 8}] "bank instances linked: [llength $banks] ($banks)"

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

  # PARASITICS
  # The top's wire on the nets into the banks is timed through a copy of its
  # SPEF that ends them at the cell pins inside the bank (stitch_spef.tcl),
  # with the cell pins of each bank port as flat-interfaces found them.
  set bank_spef [need_file $bank_dir/parasitics/$corner.spef]
  source [need_file $root/scripts/stitch_spef.tcl]
  source [need_file $interfaces_dir/bank_${mode}_${corner}.tcl]
  if {![info exists bank_port_pins] || ![dict size $bank_port_pins]} {
    error "the bank-alone figures of $mode $corner hold no bank_port_pins"
  }
  set top_spef $work_dir/top_${mode}_${corner}.spef
  set stitch [stitch_top_spef [need_file $top_dir/parasitics/$corner.spef] $top_spef $banks $bank_port_pins]
  set joined [dict size [dict get $stitch stitched]]
  judge [expr {$joined > 0}] "bank pins joined to the top's nets: $joined, ports left as pins: [llength [dict get $stitch kept]]"
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
  read_spef $top_spef

  # CONSTRAINTS
  set ::clock_tree_built 1
  source $sdc
  # The SRAM's own derate comes from the bank's constraints.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
  foreach file $extra_sdc {
    source [need_file $file]
  }
  # OpenSTA passes no rising edge through an ICG whose test enable is held
  # at 1, which would leave every register behind a clock gate untimed in
  # the shift mode. The test enables are made don't-care instead, which lets
  # the clock through as the open gate does.
  if {$mode eq "shift"} {
    set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"]
  }
  set_propagated_clock [all_clocks]

  # The port loads of the SDC are timed only once the parasitics are read again.
  read_spef $top_spef

  puts "flat timing: mode $mode, corner $corner, core_clk [get_property [get_clocks core_clk] period] ps"
  puts "bank: $bank_dir"
  puts "top: $top_dir"

  # The port budgets count from the register clock pin nearest the mean
  # arrival over all registers, the banks' flops included, so flat timing
  # may choose a later pin than signoff does on the top with the bank views.
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      set pin $::clock_arrival::chosen($key)
      puts [format "budget reference %s: %s, arrival %.1f ps" [lindex [split $key ,] 0] \
        [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }

  # CLOCKED REGISTERS
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
    }
  }
  judge [expr {[llength $unclocked] == 0}] \
    "register clock pins without a clock arrival: [llength $unclocked] [lrange $unclocked 0 4]"

  # SLACK
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no timed path (worst slack $value)"
    }
  }
  judge [expr {$setup_wns >= 0}] [format "setup %s %s WNS %.1f ps TNS %.1f ps" $mode $corner $setup_wns $setup_tns]
  judge [expr {$hold_wns >= 0}] [format "hold %s %s WNS %.1f ps TNS %.1f ps" $mode $corner $hold_wns $hold_tns]

  # WORST PATHS
  foreach {side label} {max setup min hold} {
    set worst [lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      error "no $label path found"
    }
    puts [format "worst %s path %s %s: slack %.1f ps from %s to %s" $label $mode $corner \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1
} message]} {
  file delete -force $work_dir/top_${mode}_${corner}.spef
  puts "FAIL flat timing could not run: $message"
  exit 1
}
file delete -force $work_dir/top_${mode}_${corner}.spef

if {$failures} {
  puts "FLAT TIMING FAIL $mode $corner: $failures item(s)"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
exit 0
