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

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc summary {values} {
  set values [lsort -real $values]
  format "count %5d  min %6.1f  mean %6.1f  max %6.1f ps" [llength $values] [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

set started [clock seconds]
set root [file normalize [file dirname [info script]]/..]
set bank_dir [env_or FLAT_BANK_DIR $root/build/signoff/rob_bank]
set mode [env_or FLAT_MODE func]
set corner [env_or FLAT_CORNER SS]
set out_dir [env_or FLAT_INTERFACES_OUT $root/build/checks/flat_interfaces]
set failures 0

if {[catch {
  if {$corner ni {SS FF}} {
    error "FLAT_CORNER must be SS or FF, not '$corner'"
  }
  set sdc [need_file [env_or FLAT_BANK_SDC $root/constraints/rob_bank.$mode.sdc]]
  source [need_file [env_or FLAT_INTERFACES_CLASSES $root/scripts/flat_interfaces_classes.tcl]]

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

  # NETLIST AND PARASITICS
  read_verilog [need_file $bank_dir/layout/final.v]
  link_design rob_bank
  set spef [need_file $bank_dir/parasitics/$corner.spef]
  read_spef $spef

  # CONSTRAINTS
  # The bank's own constraints, so every port carries the budget as built.
  set ::clock_tree_built 1
  source $sdc
  # OpenSTA passes no rising edge through an ICG whose test enable is held
  # at 1, so the test enables are made don't-care in the shift mode.
  if {$mode eq "shift"} {
    set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
  }
  set_propagated_clock [all_clocks]
  # The port loads of the SDC are timed only once the parasitics are read again.
  read_spef $spef

  puts "bank alone: mode $mode, corner $corner, clk [get_property [get_clocks core_clk] period] ps"
  puts "bank: $bank_dir"

  # PORT CLASSES
  set owner {}
  set bank_classes {}
  foreach class $interface_classes {
    lassign $class name level direction patterns
    if {$level ne "bank"} {
      continue
    }
    lappend bank_classes $name
    set ports [get_ports -quiet $patterns]
    judge [expr {[llength $ports] > 0}] "$name: [join $patterns] matches [llength $ports] bank ports"
    dict set class_ports $name $ports
    dict set class_direction $name $direction
    foreach port $ports {
      set port_name [get_full_name $port]
      if {[get_property $port direction] ne "${direction}put"} {
        judge 0 "$name: $port_name is an [get_property $port direction], not an ${direction}put"
      }
      dict lappend owner $port_name $name
    }
  }
  set missing {}
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set skip 0
    foreach pattern $unclassified_bank_ports {
      if {[string match $pattern $port_name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    if {![dict exists $owner $port_name]} {
      lappend missing $port_name
    } elseif {[llength [dict get $owner $port_name]] > 1} {
      judge 0 "bank port $port_name is in several classes: [dict get $owner $port_name]"
    }
  }
  judge [expr {[llength $missing] == 0}] "bank ports in no class: [llength $missing] [lrange $missing 0 9]"

  # CLOCK REFERENCE
  # Budgets count from the mean of each register's arrival midway between
  # early and late, as the constraints measure it.
  set midway {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "core_clk"} {
      continue
    }
    dict for {pin corners} $pins {
      lappend midway [sta::time_sta_ui [lindex $corners 1]]
    }
  }
  if {![llength $midway]} {
    error "no register reached by core_clk"
  }
  set reference [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]
  puts [format "reference: mean clock arrival at %d registers %.1f ps" [llength $midway] $reference]

  # Late arrivals at the registers and SRAM clock pins, for the clock split.
  set late {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend late [get_property $pin arrival_max_rise]
  }
  puts "insertion register   [summary $late]"
  foreach name {rclk wclk} {
    set late {}
    foreach sram [get_cells -filter "ref_name == fakeregfile_32x46" *] {
      lappend late [get_property [get_pins -of_objects $sram -filter "name == $name"] arrival_max_rise]
    }
    puts "insertion sram $name  [summary $late]"
  }

  # WORST PORT OF EACH CLASS
  file mkdir $out_dir
  set data [open $out_dir/bank_${mode}_${corner}.tcl w]
  puts $data [list set bank_reference $reference]
  foreach name $bank_classes {
    set direction [dict get $class_direction $name]
    foreach {side check} {max setup min hold} {
      set worst ""
      foreach port [dict get $class_ports $name] {
        set slack [get_property $port slack_$side]
        if {[finite $slack] && ($worst eq "" || $slack < $worst_slack)} {
          set worst $port
          set worst_slack $slack
        }
      }
      if {$worst eq ""} {
        judge 0 "$name $check: no constrained path at the bank's ports"
        continue
      }
      set from_or_to [expr {$direction eq "in" ? "-from" : "-to"}]
      set end [lindex [sta::find_timing_paths $from_or_to $worst -path_delay $side -group_path_count 1] 0]
      if {$end eq ""} {
        judge 0 "$name $check: no path found at [get_full_name $worst]"
        continue
      }
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      judge 1 [format "%s %s: bank alone %.1f ps from %s to %s" $name $check $worst_slack $start $finish]
      puts $data [list dict set bank_classes $name $check [list slack $worst_slack startpoint $start endpoint $finish]]
    }
  }

  # BOUNDARY PINS
  # For each input, the cells that its net drives inside the bank, with their
  # own arrival and slack. For each output, the cell that drives its net, with
  # its arrival and the slack at the port.
  set boundary 0
  foreach name $bank_classes {
    set direction [dict get $class_direction $name]
    foreach port [dict get $class_ports $name] {
      set port_name [get_full_name $port]
      set net [get_nets -quiet $port_name]
      if {[llength $net] != 1} {
        error "no net named after port $port_name"
      }
      foreach pin [get_pins -of_objects $net] {
        set pin_direction [get_property $pin direction]
        if {($direction eq "in") != ($pin_direction eq "input")} {
          continue
        }
        set values [list port $port_name]
        foreach side {max min} {
          foreach edge {rise fall} {
            lappend values arrival_${side}_$edge [get_property $pin arrival_${side}_$edge]
            set slack_object [expr {$direction eq "in" ? $pin : $port}]
            lappend values slack_${side}_$edge [get_property $slack_object slack_${side}_$edge]
          }
        }
        puts $data [list dict set bank_boundary [get_full_name $pin] $values]
        incr boundary
      }
    }
  }

  # CELL PINS OF EVERY PORT
  # The flat run puts the cell pin in place of a port that reaches a single
  # cell pin, so that the top's wire on that net is timed.
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set net [get_nets -quiet $port_name]
    if {[llength $net] == 1} {
      puts $data [list dict set bank_port_pins $port_name [lmap pin [get_pins -of_objects $net] {get_full_name $pin}]]
    }
  }
  close $data
  judge [expr {$boundary > 0}] "boundary pins written: $boundary"
} message]} {
  puts "FAIL bank alone could not run: $message"
  exit 1
}

puts "ran in [expr {[clock seconds] - $started}] s"
if {$failures} {
  puts "BANK ALONE FAIL $mode $corner: $failures item(s)"
  exit 1
}
puts "BANK ALONE PASS $mode $corner"
exit 0
