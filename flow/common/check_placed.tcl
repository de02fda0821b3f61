# ORFS sources a hook inside a procedure, so shared state is global.
set ::failures {}

proc fail {message} {
  lappend ::failures $message
  puts "CHECK FAIL: $message"
}

# DESIGN
# As a flow hook the check takes the design in memory. Run alone, it reads
# CHECK_ODB and the flow's constraints saved beside it.
if {[ord::get_db_block] eq "NULL"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  lassign [find_sdc_file $::env(CHECK_ODB)] stage flow_sdc
  load_design [file tail $::env(CHECK_ODB)] [file tail $flow_sdc]
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# UNCONSTRAINED ENDPOINTS
# Timed with the flow's own constraints, in which scan_en is free.
# Inputs without a delay are allowed, since the asynchronous resets have none.
foreach group [sta::check_timing_cmd 0 1 1 1 1 1 1] {
  fail "[lindex $group 0] [join [lrange $group 1 5] {, }]"
}

# CONSTRAINT NAMES
# Each file in CHECK_SDC is read again with the object queries watched. A
# query that returns nothing is a constraint that matches nothing.
set sdc_files {}
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_files $::env(CHECK_SDC)
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::checked_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
foreach sdc $sdc_files {
  set ::unmatched {}
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: $message"
  }
  foreach query $::unmatched {
    fail "$sdc: $query matches nothing"
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}

# MACROS
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at ($x, $y)"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLY PINS
# Cells added since the grid was built are first joined by the global
# connection rules, as every later stage does. A pin that no rule reaches
# stays open and fails.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [$iterm getSigType] net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are not connected"
}

# VERDICT
if {[llength $::failures]} {
  puts "CHECK FAILED: [llength $::failures] problems"
  exit 1
}
puts "CHECK PASSED: timing endpoints, constraint names ([llength $sdc_files] files), [llength $macros] macros and supply pins"
