lassign $argv report chain_number netlist_in netlist_out
if {$netlist_out eq ""} {
  puts stderr "usage: tclsh cut_link.tcl REPORT CHAIN NETLIST_IN NETLIST_OUT"
  exit 2
}

# CHAIN MEMBERS
set members {}
set inside 0
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set inside [expr {$number == $chain_number}]
  } elseif {$inside && [regexp {^  (\S+)$} $line -> member]} {
    lappend members [string map {\\ {}} $member]
  }
}
close $stream
if {[llength $members] < 4} {
  puts stderr "chain $chain_number has [llength $members] flops in $report"
  exit 1
}

set stream [open $netlist_in]
set text [read $stream]
close $stream

# The scan input net of an instance, and the span of that connection.
proc si_connection {text name} {
  set escaped "\\$name "
  set start [string first $escaped $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    error "instance $name is not in the netlist"
  }
  set end [string first ";" $text $start]
  set body [string range $text $start $end]
  if {![regexp -indices {\.SI\(([^()]*)\)} $body -> span]} {
    error "instance $name has no SI connection"
  }
  lassign $span first last
  return [list [string trim [string range $body $first $last]] [expr {$start + $first}] [expr {$start + $last}]]
}

set middle [expr {[llength $members] / 2}]
set bypassed [lindex $members [expr {$middle - 1}]]
set cut [lindex $members $middle]
lassign [si_connection $text $bypassed] source
lassign [si_connection $text $cut] old first last
set text [string replace $text $first $last $source]

set stream [open $netlist_out w]
puts -nonewline $stream $text
close $stream
puts "chain $chain_number: $cut now takes SI from $source instead of $old, which skips $bypassed"
