set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 at about 20. Estimating with M5 keeps the builder from adding
# levels to drive wire resistance that is not there.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives macro clock pins a tree of their own and balances it
# apart from the registers. The clock pins of the masters in
# CLOCK_DETACH_MASTERS are taken off the clock here and hung on the register
# tree once it is built (post_cts.tcl).
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set clock_nets [$net getName] 1
  }
}

set ::detached_clock_pins {}
set patterns {}
if {[info exists ::env(CLOCK_DETACH_MASTERS)]} {
  set patterns $::env(CLOCK_DETACH_MASTERS)
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set match 0
  foreach pattern $patterns {
    if {[string match $pattern [$master getName]]} {
      set match 1
    }
  }
  if {!$match} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![dict exists $clock_nets [$net getName]]} continue
    lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "took [llength $::detached_clock_pins] macro clock pins off the clock for the tree build"
