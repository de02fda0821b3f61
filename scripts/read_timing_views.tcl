set design $::env(READ_DESIGN)
set corner $::env(READ_CORNER)
set mode $::env(READ_MODE)
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set failures 0

proc judge {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

# A read passes only if the tool neither stops nor warns.
proc read_quietly {label script} {
  sta::redirect_string_begin
  set stopped [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set complaints [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
  if {$stopped} {
    lappend complaints $message
  }
  judge [expr {[llength $complaints] == 0}] \
    "$label read without warnings[expr {[llength $complaints] ? ": [llength $complaints], first [lindex $complaints 0]" : ""}]"
  return [expr {!$stopped}]
}

proc first {items} {
  return [expr {[llength $items] ? [lrange $items 0 4] : "none"}]
}

# A port's net hangs on its term, not on its pin.
proc net_of {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "$name is not a pin of the netlist"
  }
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc loads {net} {
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

proc bits {port} {
  if {![$port is_bus]} {
    return [list $port]
  }
  set found {}
  set members [$port member_iterator]
  while {[$members has_next]} {
    lappend found [$members next]
  }
  $members finish
  return $found
}

if {[catch {
  puts "$design views at $corner in mode $mode"

  # CELL LIBRARIES
  # The kit's own libraries warn of timing groups on output ports (STA-1212),
  # which concerns none of the views, so only their failures count.
  set kit_corner [string toupper $corner]
  suppress_msg 1212
  foreach vt {R L SL} {
    foreach name [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SEQ_${vt}VT_${kit_corner}_nldm_220123.lib \
                    SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  unsuppress_msg 1212
  foreach lib $::env(READ_LIBS) {
    read_quietly "library $lib" { read_liberty $lib }
  }

  # NETLIST
  if {![read_quietly "netlist $::env(READ_NETLIST)" {
    read_verilog $::env(READ_NETLIST)
    link_design $design
  }]} {
    error "$design could not be linked"
  }
  set leaves 0
  set unknown {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    incr leaves
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      dict incr unknown [get_property $cell ref_name]
    }
  }
  judge [expr {$leaves > 0 && [dict size $unknown] == 0}] \
    "every one of $leaves instances has a timing model, cells without: [first [dict keys $unknown]]"

  # PARASITICS
  read_quietly "parasitics $::env(READ_SPEF)" { read_spef $::env(READ_SPEF) }

  # A driver without parasitics counts only if its net reaches a load. Those
  # without one (unused outputs, the tree's dummy loads) are not in the SPEF.
  # The loads of a partly annotated driver are listed below it, indented.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [split [sta::redirect_string_end] "\n"]
  if {![regexp {^Found (\d+) unannotated drivers} [lindex $report 0] -> unannotated]
      || [lsearch -regexp $report {^Found \d+ partially unannotated drivers}] < 0} {
    error "report_parasitic_annotation gave no count: [lindex $report 0]"
  }
  regexp {^Found (\d+) partially} [lindex $report [lsearch -regexp $report {^Found \d+ partially}]] -> partial
  set dangling 0
  set missing {}
  foreach line [lrange $report 1 end] {
    if {$line eq "" || [string match "Found *" $line] || [regexp {^  \S+$} $line]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      error "unparsed line of report_parasitic_annotation: $line"
    }
    if {[loads [net_of $name]]} {
      lappend missing $name
    } else {
      incr dangling
    }
  }
  if {[llength $missing] + $dangling != $unannotated + $partial} {
    error "report_parasitic_annotation counts [expr {$unannotated + $partial}] drivers but lists [expr {[llength $missing] + $dangling}]"
  }
  judge [expr {[llength $missing] == 0 && $partial == 0}] \
    "every net with a load is annotated: [llength $missing] drivers without parasitics ([first $missing]), $partial in part, $dangling unloaded drivers left out"

  # CONSTRAINTS
  # The constraints must read from their own folder alone. A file sourced
  # from elsewhere is still read, so that the rest of the read is reported.
  set sdc_folder [file dirname [file normalize $::env(READ_SDC)]]
  set sourced_outside {}
  rename source source_file
  proc source {args} {
    set file [file normalize [lindex $args end]]
    if {[string first "$::sdc_folder/" $file] != 0} {
      lappend ::sourced_outside $file
    }
    uplevel 1 [list source_file {*}$args]
  }
  read_quietly "constraints $::env(READ_SDC)" { source $::env(READ_SDC) }
  rename source {}
  rename source_file source
  judge [expr {[llength $sourced_outside] == 0}] \
    "constraints source no file outside $sdc_folder: [llength $sourced_outside] sourced ([first $sourced_outside])"
  set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
  judge [expr {[llength $clocks] > 0}] "clocks defined: $clocks"

  # write_view_sdc.tcl recorded the worst setup and hold slack, and the slack
  # at every port, with the project's own constraints on the same layout. The
  # view must time the layout the same, and so constrain the same ports.
  if {[info exists ::env(READ_SLACK)]} {
    set stream [open $::env(READ_SLACK)]
    set expected {}
    set worst {}
    foreach line [split [string trim [read $stream]] "\n"] {
      if {[regexp {^design (\S+) (\S+) (\S+)$} $line -> name setup hold]} {
        set worst [list $setup $hold]
      } elseif {[regexp {^port (\S+) (\S+) (\S+)$} $line -> name setup hold]} {
        dict set expected $name [list $setup $hold]
      } else {
        error "unparsed line of $::env(READ_SLACK): $line"
      }
    }
    close $stream
    if {[llength $worst] != 2} {
      error "no design line in $::env(READ_SLACK)"
    }
    set now [list [sta::worst_slack -max] [sta::worst_slack -min]]
    judge [expr {abs([lindex $now 0] - [lindex $worst 0]) <= 0.1 && abs([lindex $now 1] - [lindex $worst 1]) <= 0.1}] \
      [format "worst slack within 0.1 ps of the project's constraints: setup %.2f ps against %.2f, hold %.2f ps against %.2f" \
         [lindex $now 0] [lindex $worst 0] [lindex $now 1] [lindex $worst 1]]
    set ports 0
    set timed 0
    set timed_before 0
    set differ {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      incr ports
      if {![dict exists $expected $name]} {
        lappend differ $name:new
        continue
      }
      set now [list [get_property $port slack_max] [get_property $port slack_min]]
      set before [dict get $expected $name]
      dict unset expected $name
      if {$now ne {INF INF}} {
        incr timed
      }
      if {$before ne {INF INF}} {
        incr timed_before
      }
      foreach check {setup hold} value $now reference $before {
        if {$value eq "INF" || $reference eq "INF"} {
          set same [expr {$value eq $reference}]
        } else {
          set same [expr {abs($value - $reference) <= 0.1}]
        }
        if {!$same} {
          lappend differ $name:$check:$reference:$value
        }
      }
    }
    foreach name [dict keys $expected] {
      lappend differ $name:gone
    }
    judge [expr {[llength $differ] == 0 && $ports > 0}] \
      "slack at every port within 0.1 ps of the project's constraints: $ports ports, $timed timed by the view and\
       $timed_before by the project's constraints, [llength $differ] differ ([first $differ])"
  }

  # The model's pins against the netlist's ports. An input without an arc
  # must drive nothing.
  if {[read_quietly "timing model $::env(READ_MODEL)" { read_liberty $::env(READ_MODEL) }]} {
    set model [lindex [get_lib_cells ${design}_$corner/$design] 0]
    set timed {}
    foreach arcs [$model timing_arc_sets] {
      foreach end [list [$arcs from] [$arcs to]] {
        if {$end ne "NULL"} {
          dict set timed [$end name] 1
        }
      }
    }
    set pins {}
    set untimed {}
    set ports [$model liberty_port_iterator]
    while {[$ports has_next]} {
      foreach bit [bits [$ports next]] {
        lappend pins [$bit name]
        if {![dict exists $timed [$bit name]] && [$bit name] ni {VDD VSS}} {
          lappend untimed [$bit name]
        }
      }
    }
    $ports finish
    set netlist [lmap port [get_ports *] {get_full_name $port}]
    set only_model {}
    foreach pin $pins {
      if {$pin ni $netlist} {
        lappend only_model $pin
      }
    }
    set only_netlist {}
    foreach port $netlist {
      if {$port ni $pins} {
        lappend only_netlist $port
      }
    }
    judge [expr {[llength $only_netlist] == 0 && [lsort $only_model] eq {VDD VSS}}] \
      "netlist ports match the model's pins but its supplies: only in the netlist [first $only_netlist], only in the model [first [lsort $only_model]]"
    set driving {}
    foreach name $untimed {
      set port [get_ports -quiet $name]
      if {$port eq "" || [get_property $port direction] ne "input"} {
        lappend driving $name
        continue
      }
      if {[loads [net_of $name]]} {
        lappend driving $name
      }
    }
    judge [expr {[llength $driving] == 0}] \
      "pins without an arc in the model drive nothing: [llength $untimed] without an arc ([first $untimed]), used of them: [first $driving]"
  }

  # Worst slack, for information. signoff and flat timing judge it.
  puts [format "timing %s %s: setup %.1f ps, hold %.1f ps (not judged here)" $mode $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
} message]} {
  judge 0 "views of $design at $corner in mode $mode could not be read: $message"
}

puts "[expr {$failures ? "FAIL" : "PASS"}] $design views at $corner in mode $mode: $failures failed"
exit [expr {$failures ? 1 : 0}]
