# Hold buffers of the routed bank by the endpoints that they delay, and the
# hold slack at the SRAM inputs. Run by `make hold-buffers`.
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
set bank_dir [env_or HOLD_BANK_DIR $root/build/signoff/rob_bank]
set corner [env_or HOLD_CORNER FF]
set prefix [env_or HOLD_PREFIX hold]

if {[catch {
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
  read_db [need_file $bank_dir/layout/final.odb]
  set block [ord::get_db_block]

  # HOLD BUFFERS
  # repair_timing names each buffer that it inserts for hold after its prefix.
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} {
      dict set buffers [$inst getName] $inst
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  if {[dict size $buffers] == 0} {
    error "no instance named ${prefix}N in $bank_dir/layout/final.odb"
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # Endpoints of one buffer: the pins and ports at the end of its chain of
  # hold buffers.
  proc endpoints {inst buffers} {
    set found {}
    set todo [list [output_net $inst]]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[dict exists $buffers [$sink getName]]} {
          lappend todo [output_net $sink]
        } else {
          lappend found [list pin [[$sink getMaster] getName] [[$iterm getMTerm] getName]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName] [$bterm getIoType]]
      }
    }
    return $found
  }

  # Start of one buffer's chain: a port, or the pin that drives it.
  proc chain_start {inst buffers} {
    while 1 {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL"} {
        return none
      }
      if {[llength [$net getBTerms]]} {
        return port
      }
      set driver none
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "none" || ![dict exists $buffers [$driver getName]]} {
        return cell
      }
      set inst $driver
    }
  }

  set classes {sram scan port other}
  foreach class $classes {
    set count($class) 0
  }
  set mixed 0
  dict for {name inst} $buffers {
    set kinds {}
    foreach end [endpoints $inst $buffers] {
      lassign $end kind master term
      if {$kind eq "port"} {
        lappend kinds port
      } elseif {$master eq "fakeregfile_32x46"} {
        lappend kinds sram
      } elseif {$term eq "SI"} {
        lappend kinds scan
      } else {
        lappend kinds other
      }
    }
    if {[chain_start $inst $buffers] eq "port"} {
      lappend kinds port
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 0} {
      error "hold buffer $name drives no endpoint"
    }
    if {[llength $kinds] > 1} {
      incr mixed
    }
    foreach class $classes {
      if {$class in $kinds} {
        incr count($class)
        break
      }
    }
  }
  puts "hold buffers of rob_bank: [dict size $buffers] of $cells cells without macros, taps, fill and decap ([format %.1f [expr {100.0 * [dict size $buffers] / $cells}]]%)"
  puts "  (each counted once, in the first class of sram, scan, port, other that it reaches; $mixed reach more than one)"
  foreach class $classes label {"SRAM inputs" "scan inputs (SI)" "port registers and ports" "other register inputs"} {
    puts [format "  %-28s %5d" $label $count($class)]
  }

  # SRAM HOLD
  read_spef [need_file $bank_dir/parasitics/$corner.spef]
  set ::clock_tree_built 1
  source [need_file $root/constraints/rob_bank.func.sdc]
  set_propagated_clock [all_clocks]
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_32x46" *] -filter "direction == input"]
  set data_pins {}
  foreach pin $sram_pins {
    if {![regexp {/[rw]clk$} [get_full_name $pin]]} {
      lappend data_pins $pin
    }
  }
  if {[llength $data_pins] == 0} {
    error "no SRAM input pins found"
  }
  # CLOCK ARRIVALS
  set sram_clocks {}
  foreach pin $sram_pins {
    if {[regexp {/[rw]clk$} [get_full_name $pin]]} {
      lappend sram_clocks [get_property $pin arrival_max_rise]
    }
  }
  set flop_clocks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_32x46"} {
      lappend flop_clocks [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $sram_clocks] == 0 || [llength $flop_clocks] == 0} {
    error "no SRAM or flop clock pins found"
  }
  foreach name {sram_clocks flop_clocks} label {"SRAM clock pins" "flop clock pins"} {
    set values [lsort -real [set $name]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "%s at %s: %d, arrival %.1f to %.1f ps, mean %.1f ps" $label $corner [llength $values] \
      [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
  }

  set worst [lindex [sta::find_timing_paths -path_delay min -to $data_pins -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    error "no hold path ends at an SRAM input"
  }
  puts [format "SRAM input hold at %s: worst slack %.1f ps at %s, over %d SRAM input pins" $corner \
    [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]] [llength $data_pins]]
  set worst [lindex [sta::find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  puts [format "all hold endpoints at %s: worst slack %.1f ps at %s" $corner [expr {[$worst slack] * 1e12}] \
    [get_full_name [$worst pin]]]
} message]} {
  puts "FAIL hold buffers: $message"
  exit 1
}
exit 0
