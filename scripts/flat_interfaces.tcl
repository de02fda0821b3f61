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

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The worst of the paths that sta::find_timing_paths returns for one side,
# one from each path group.
proc worst_path {side args} {
  set worst ""
  foreach end [sta::find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Figures of one flat path through a bank class: the boundary cell, the bank
# alone's slack through it, the top's margin in the budget and the residual.
# The boundary cell is the last one of the bank on an input path and the
# first on an output path, since a scan path can leave and enter one bank.
# Empty when the path can't be compared, after judging why. The pin arrival
# queries below delete the path, so everything taken from it is read first.
proc bank_figures {end name check side sign direction patterns} {
  global bank_boundary bank_reference bank_classes reference
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set points [lmap point [get_property $end points] {
    list [get_full_name [get_property $point pin]] [get_property $point arrival]
  }]
  if {$direction eq "in"} {
    set points [lreverse $points]
  }
  set boundary_pin ""
  foreach point $points {
    lassign $point pin arrival
    if {[regexp {^(u_bank\d+)/(.*)$} $pin -> bank inner] && [dict exists $bank_boundary $inner] &&
        [matches_any [dict get $bank_boundary $inner port] $patterns]} {
      set boundary_pin $pin
      set flat_arrival $arrival
      break
    }
  }
  if {$boundary_pin eq ""} {
    judge 0 "$name $check: no cell of the path has bank-alone figures"
    return
  }
  set alone [dict get $bank_boundary $inner]

  # The path's edge at the boundary is the one whose arrival it carries.
  set edge rise
  if {abs([get_property [get_pins $boundary_pin] arrival_${side}_fall] - $flat_arrival) <
      abs([get_property [get_pins $boundary_pin] arrival_${side}_rise] - $flat_arrival)} {
    set edge fall
  }
  set alone_arrival [dict get $alone arrival_${side}_$edge]
  set alone_slack [dict get $alone slack_${side}_$edge]
  if {![finite $alone_arrival] || ![finite $alone_slack]} {
    judge 0 "$name $check: the bank alone times no path through $inner"
    return
  }
  set flat_reference [dict get $reference $bank]
  if {$direction eq "in"} {
    set margin [expr {$sign * (($alone_arrival - $bank_reference) - ($flat_arrival - $flat_reference))}]
  } else {
    set flat_required [expr {$flat_arrival + $sign * $slack}]
    set alone_required [expr {$alone_arrival + $sign * $alone_slack}]
    set margin [expr {$sign * (($flat_required - $flat_reference) - ($alone_required - $bank_reference))}]
  }
  if {![dict exists $bank_classes $name $check]} {
    judge 0 "$name $check: no bank-alone figure for the class"
    return
  }

  # The bank alone sees none of the top's part of the clock tree. The 5%
  # derates on that part, late at one end of the path and early at the
  # other, explain a residual of up to 10% of it.
  dict create slack $slack startpoint $start endpoint $finish \
    boundary_pin $boundary_pin edge $edge boundary $alone_slack margin $margin \
    residual [expr {$slack - $alone_slack - $margin}] \
    allowed [expr {0.1 * ($flat_reference - $bank_reference)}] \
    class_alone [dict get $bank_classes $name $check slack]
}

set started [clock seconds]
set root [file normalize [file dirname [info script]]/..]
set bank_dir [env_or FLAT_BANK_DIR $root/build/signoff/rob_bank]
set top_dir [env_or FLAT_TOP_DIR $root/build/signoff/rob_top]
set mode [env_or FLAT_MODE func]
set corner [env_or FLAT_CORNER SS]
set out_dir [env_or FLAT_INTERFACES_OUT $root/build/checks/flat_interfaces]
set failures 0
set flags 0
set rows {}
set instance_rows {}

if {[catch {
  if {$corner ni {SS FF}} {
    error "FLAT_CORNER must be SS or FF, not '$corner'"
  }
  set sdc [need_file $root/constraints/rob_top.$mode.sdc]
  source [need_file [env_or FLAT_INTERFACES_CLASSES $root/scripts/flat_interfaces_classes.tcl]]
  source [need_file $root/scripts/stitch_spef.tcl]
  source [need_file $out_dir/bank_${mode}_${corner}.tcl]
  foreach name {bank_reference bank_classes bank_boundary} {
    if {![info exists $name]} {
      error "the bank-alone figures of $mode $corner hold no $name"
    }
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

  # NETLISTS
  read_verilog [need_file $bank_dir/layout/final.v]
  read_verilog [need_file $top_dir/layout/final.v]
  link_design rob_top
  set banks [lsort [lmap cell [get_cells -filter "ref_name == rob_bank" *] {get_full_name $cell}]]
  judge [expr {[llength $banks] == 8}] "bank instances linked: [llength $banks] ($banks)"

  # PARASITICS
  # With the top's wire on the nets into the banks (stitch_spef.tcl).
  set bank_spef [need_file $bank_dir/parasitics/$corner.spef]
  set top_spef [need_file $top_dir/parasitics/$corner.spef]
  set stitched_spef $out_dir/top_${mode}_${corner}.spef
  set stitch [stitch_top_spef $top_spef $stitched_spef $banks $bank_port_pins]
  set stitched [dict get $stitch stitched]
  set kept [dict get $stitch kept]
  set unstitched {}
  foreach bank $banks {
    dict for {inner values} $bank_boundary {
      if {![dict exists $stitched $bank/[dict get $values port]]} {
        lappend unstitched $bank/[dict get $values port]
      }
    }
  }
  judge [expr {[llength $unstitched] == 0}] "bank pins of every class joined to the top's nets: [dict size $stitched],\
    missing [llength $unstitched] [lrange $unstitched 0 4], left as pins: $kept"

  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
  read_spef $stitched_spef

  # CONSTRAINTS
  set ::clock_tree_built 1
  source $sdc
  # The SRAM's own derate comes from the bank's constraints.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
  # OpenSTA passes no rising edge through an ICG whose test enable is held
  # at 1, so the test enables are made don't-care in the shift mode.
  if {$mode eq "shift"} {
    set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "name == SE"]
  }
  set_propagated_clock [all_clocks]
  # The port loads of the SDC are timed only once the parasitics are read again.
  read_spef $stitched_spef
  file delete $stitched_spef

  puts "flat interfaces: mode $mode, corner $corner, core_clk [get_property [get_clocks core_clk] period] ps"
  puts "bank: $bank_dir"
  puts "top: $top_dir"

  # TOP PORT CLASSES
  set owner {}
  foreach class $interface_classes {
    lassign $class name level direction patterns
    if {$level ne "top"} {
      continue
    }
    foreach port [get_ports -quiet $patterns] {
      dict lappend owner [get_full_name $port] $name
    }
  }
  set missing {}
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {![matches_any $port_name $unclassified_top_ports] && ![dict exists $owner $port_name]} {
      lappend missing $port_name
    }
  }
  judge [expr {[llength $missing] == 0}] "top ports in no class: [llength $missing] [lrange $missing 0 9]"

  # CLOCK REFERENCE
  # The budgets of each bank instance count from the mean clock arrival at
  # its own registers, midway between early and late, as its constraints
  # measure it alone.
  set midway {}
  set late {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "core_clk"} {
      continue
    }
    dict for {pin corners} $pins {
      if {[regexp {^(u_bank\d+)/} [get_full_name $pin] -> bank]} {
        dict lappend midway $bank [sta::time_sta_ui [lindex $corners 1]]
        dict lappend late $bank [get_property $pin arrival_max_rise]
      }
    }
  }
  set reference {}
  foreach bank $banks {
    if {![dict exists $midway $bank]} {
      error "no register of $bank reached by core_clk"
    }
    set values [dict get $midway $bank]
    dict set reference $bank [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set late_mean [expr {[tcl::mathop::+ {*}[dict get $late $bank]] / [llength $values]}]
    puts [format "reference %s: mean clock arrival at %d registers %.1f ps (late %.1f), alone %.1f ps, top share %.1f ps" \
      $bank [llength $values] [dict get $reference $bank] $late_mean $bank_reference \
      [expr {[dict get $reference $bank] - $bank_reference}]]
  }

  # CLASSES
  # A bank class is compared with the bank alone at its boundary cell, each
  # view counted from its own reference. The margin is the top's room in the
  # budget on that path, and the residual is the rest of the difference.
  foreach class $interface_classes {
    lassign $class name level direction patterns
    if {$level eq "top"} {
      set pins [get_ports -quiet $patterns]
      set what "[llength $pins] ports"
      set select [expr {$direction eq "in" ? "-from" : "-to"}]
    } else {
      set pins {}
      foreach bank $banks {
        foreach pattern $patterns {
          lappend pins {*}[get_pins -quiet $bank/$pattern]
        }
      }
      set what "[llength $pins] pins of the bank instances"
      set select -through
    }
    if {![llength $pins]} {
      judge 0 "$name: [join $patterns] matches nothing at the $level level"
      continue
    }
    foreach pin $pins {
      if {[get_property $pin direction] ne "${direction}put"} {
        judge 0 "$name: [get_full_name $pin] is an [get_property $pin direction], not an ${direction}put"
      }
    }

    foreach {side check sign} {max setup 1 min hold -1} {
      set end [worst_path $side $select $pins]
      if {$end eq ""} {
        judge 0 "$name $check: no path through $what"
        continue
      }
      set slack [get_property $end slack]
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set row [dict create class $name check $check flat $slack startpoint $start endpoint $finish]
      judge [expr {$slack >= 0}] [format "%s %s %s %s: flat %.1f ps from %s to %s" \
        $name $check $mode $corner $slack $start $finish]

      if {$level eq "bank"} {
        set figures [bank_figures $end $name $check $side $sign $direction $patterns]
        if {$figures eq ""} {
          continue
        }
        judge [expr {[dict get $figures margin] >= 0}] [format "%s %s %s %s: margin %.1f ps in the top's budget" \
          $name $check $mode $corner [dict get $figures margin]]
        set notes {}
        if {abs([dict get $figures residual]) > [dict get $figures allowed]} {
          lappend notes [format "flat and bank alone differ by %.1f ps beyond the margin, more than %.1f" \
            [dict get $figures residual] [dict get $figures allowed]]
        }
        if {[dict get $figures class_alone] < 0} {
          lappend notes "the bank misses its own budget"
        }
        foreach note $notes {
          puts "FLAG $name $check $mode $corner: $note"
          incr flags
        }
        puts [format "  %s %s: boundary %s (%s), bank alone at the boundary %.1f ps, class %.1f ps, margin %.1f ps, residual %.1f ps (allowed %.1f)" \
          $name $check [dict get $figures boundary_pin] [dict get $figures edge] [dict get $figures boundary] \
          [dict get $figures class_alone] [dict get $figures margin] [dict get $figures residual] [dict get $figures allowed]]
        dict set row alone [dict get $figures class_alone]
        foreach key {boundary margin residual} {
          dict set row $key [dict get $figures $key]
        }
        dict set row flag [expr {[llength $notes] ? "yes" : ""}]

        # Each instance on its own worst path of the class, so that the
        # budgets are seen to hold at every position and not only on the
        # path that is worst flat.
        foreach bank $banks {
          set bank_pins {}
          foreach pattern $patterns {
            lappend bank_pins {*}[get_pins -quiet $bank/$pattern]
          }
          set bank_end [worst_path $side -through $bank_pins]
          if {$bank_end eq ""} {
            judge 0 "$name $check: no path through the pins of $bank"
            continue
          }
          set bank_figures [bank_figures $bank_end $name $check $side $sign $direction $patterns]
          if {$bank_figures eq ""} {
            continue
          }
          judge [expr {[dict get $bank_figures margin] >= 0}] [format "%s %s %s %s %s: margin %.1f ps in the top's budget" \
            $name $check $mode $corner $bank [dict get $bank_figures margin]]
          lappend instance_rows [list $name $check $bank [dict get $bank_figures slack] [dict get $bank_figures margin] \
            [dict get $bank_figures startpoint] [dict get $bank_figures endpoint]]
        }
      }
      lappend rows $row
    }
  }
} message]} {
  file delete -force $out_dir/top_${mode}_${corner}.spef
  puts "FAIL flat interfaces could not run: $message"
  exit 1
}

# REPORT
proc ps {row key} {
  if {![dict exists $row $key]} {
    return -
  }
  format %.1f [dict get $row $key]
}

set report [open $out_dir/${mode}_${corner}.txt w]
puts $report "Flat timing by interface class, $mode mode, $corner corner, slack in ps"
puts $report "views: $bank_dir, $top_dir"
puts $report [format "bank registers' mean clock arrival: alone %.1f, flat %.1f to %.1f" $bank_reference \
  [tcl::mathfunc::min {*}[dict values $reference]] [tcl::mathfunc::max {*}[dict values $reference]]]
puts $report "flat: worst flat path of the class; alone: worst bank-alone slack at the class's ports;"
puts $report "boundary: bank alone through the flat path's boundary cell; margin: the top's room in the budget on"
puts $report "that path, failed below 0; residual: flat less boundary less margin, flagged beyond 10% of the top's"
puts $report "part of the tree"
puts $report ""
set layout "%-16s %-5s %7s %7s %7s %7s %8s %-4s  %s -> %s"
puts $report [format $layout class check flat alone boundary margin residual flag startpoint endpoint]
foreach row $rows {
  puts $report [format $layout [dict get $row class] [dict get $row check] [ps $row flat] [ps $row alone] \
    [ps $row boundary] [ps $row margin] [ps $row residual] \
    [expr {[dict exists $row flag] ? [dict get $row flag] : ""}] \
    [dict get $row startpoint] [dict get $row endpoint]]
}
puts $report ""
puts $report "[llength $rows] class checks, $failures failed, $flags flagged"
close $report

# Per instance: the worst flat path of each bank class at each bank, with
# the top's margin on it.
set report [open $out_dir/${mode}_${corner}_instances.txt w]
puts $report "Flat timing by bank class and instance, $mode mode, $corner corner, slack and margin in ps"
puts $report ""
set layout "%-16s %-5s %-8s %7s %7s  %s -> %s"
puts $report [format $layout class check instance flat margin startpoint endpoint]
foreach row $instance_rows {
  lassign $row name check bank slack margin start finish
  puts $report [format $layout $name $check $bank [format %.1f $slack] [format %.1f $margin] $start $finish]
}
puts $report ""
puts $report "[llength $instance_rows] instance checks"
close $report

puts "report: $out_dir/${mode}_${corner}.txt"
puts "ran in [expr {[clock seconds] - $started}] s"
if {$failures} {
  puts "FLAT INTERFACES FAIL $mode $corner: $failures item(s), $flags flagged"
  exit 1
}
puts "FLAT INTERFACES PASS $mode $corner: $flags flagged"
exit 0
