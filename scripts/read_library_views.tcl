set design $::env(READ_DESIGN)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set failures 0

proc judge {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

# A read passes only if the tool neither stops nor warns.
proc read_quietly {label script} {
  utl::teeStringBegin
  set stopped [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  set complaints [lsearch -all -inline -regexp [split $text "\n"] {^\[(WARNING|ERROR|CRITICAL)}]
  if {$stopped} {
    lappend complaints $message
  }
  judge [expr {[llength $complaints] == 0}] \
    "$label read without warnings[expr {[llength $complaints] ? ": [llength $complaints], first [lindex $complaints 0]" : ""}]"
  return [expr {!$stopped}]
}

# Bit names of a Liberty cell's ports, buses expanded
proc liberty_pins {cell} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend names [[$bits next] name]
      }
      $bits finish
    } else {
      lappend names [$port name]
    }
  }
  $ports finish
  return [lsort $names]
}

proc first {items} {
  return [expr {[llength $items] ? [lrange $items 0 4] : "none"}]
}

proc difference {left right} {
  set missing {}
  foreach name $left {
    if {[lsearch -sorted -exact $right $name] < 0} {
      lappend missing $name
    }
  }
  return $missing
}

# Nominal conditions of the kit's corners
set conditions {ss {0.63 100} tt {0.70 25} ff {0.77 0}}

if {[catch {
  # ABSTRACT
  set lef $::env(READ_LEF)
  read_quietly "technology LEF" { read_lef $platform/lef/asap7_tech_1x_201209.lef }
  if {![read_quietly "abstract $lef" { read_lef $lef }]} {
    error "$lef could not be read"
  }
  set master [[ord::get_db] findMaster $design]
  judge [expr {$master ne "NULL"}] "abstract defines macro $design"
  if {$master eq "NULL"} {
    error "no macro $design in $lef"
  }
  set micron [[ord::get_db] getDbuPerMicron]
  set width [expr {[$master getWidth] / double($micron)}]
  set height [expr {[$master getHeight] / double($micron)}]
  judge [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0}] \
    [format "macro %s is a block of %.2f by %.2f um" $design $width $height]

  set signals {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } else {
      lappend signals [$term getName]
    }
    if {[llength [$term getMPins]] == 0} {
      judge 0 "pin [$term getName] of the abstract has a shape"
    }
  }
  set signals [lsort $signals]
  judge [expr {[lsort $supplies] eq {VDD VSS}}] "abstract supply pins: [lsort $supplies]"

  # TIMING MODELS
  if {[llength $::env(READ_LIBS)] == 0} {
    error "no timing model to read"
  }
  foreach lib $::env(READ_LIBS) {
    if {![regexp {_(ss|tt|ff)\.lib$} $lib -> corner]} {
      error "$lib names no corner"
    }
    if {![read_quietly "timing model $lib" { read_liberty $lib }]} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet ${design}_$corner/$design] 0]
    judge [expr {$cell ne ""}] "library ${design}_$corner holds cell $design"
    if {$cell eq ""} {
      continue
    }

    # Corner of the model against the kit's
    set stream [open $lib]
    set header [read $stream 4000]
    close $stream
    lassign [dict get $conditions $corner] voltage temperature
    set found [expr {[regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> model_voltage]
                     && [regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> model_temperature]}]
    judge [expr {$found && abs($model_voltage - $voltage) < 1e-6 && abs($model_temperature - $temperature) < 1e-6}] \
      "model $corner at [expr {$found ? "$model_voltage V, $model_temperature C" : "no stated conditions"}], kit corner $voltage V, $temperature C"

    set arcs [llength [$cell timing_arc_sets]]
    judge [expr {$arcs > 0}] "model $corner has $arcs timing arc sets"

    # Pins of the model against the abstract. write_timing_model lists the
    # supplies as plain inputs without arcs.
    set pins [liberty_pins $cell]
    set all [lsort [concat $signals $supplies]]
    set only_lef [difference $all $pins]
    set only_lib [difference $pins $all]
    judge [expr {[llength $only_lef] == 0 && [llength $only_lib] == 0}] \
      "model $corner and abstract have the same [llength $pins] pins, only in the abstract: [first $only_lef], only in the model: [first $only_lib]"
  }
} message]} {
  judge 0 "library views of $design could not be read: $message"
}

puts "[expr {$failures ? "FAIL" : "PASS"}] library views of $design: $failures failed"
exit [expr {$failures ? 1 : 0}]
