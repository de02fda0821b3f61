# The top's SPEF ends a net that crosses into a bank at the bank pin, and
# OpenSTA takes a net's parasitics from its top-level net, so the top's wire
# on that net would go untimed. The copy written here names the cell pin
# inside the bank in place of the bank pin, leaving out only the stub between
# them. port_pins gives, for each bank port, the cell pins on its net inside
# the bank; a port with more than one is left as a pin. Returns a dict of the
# stitched bank/port names and of the ports left as pins.
proc stitch_top_spef {top_spef stitched_spef banks port_pins} {
  set handle [open $top_spef]
  set text [read $handle]
  close $handle

  # The extraction names the banks through its name map. The flow's wire
  # estimates have no name map and name them in full.
  set instance_ids {}
  foreach {line id bank} [regexp -all -inline -line {^\*(\d+) (u_bank\d+)$} $text] {
    dict set instance_ids "*$id" $bank
  }
  set divider |
  if {![dict size $instance_ids]} {
    foreach bank $banks {
      dict set instance_ids $bank $bank
    }
    regexp -line {^\*DIVIDER (\S)} $text -> divider
  }
  if {[lsort [dict values $instance_ids]] ne $banks} {
    error "the top's SPEF names the banks [dict values $instance_ids], not $banks"
  }
  set alternatives [lmap key [dict keys $instance_ids] {
    expr {[string index $key 0] eq "*" ? "\\*[string range $key 1 end]" : "\\m$key"}
  }]

  set pieces {}
  set last 0
  set stitched {}
  set kept {}
  foreach {whole id port} [regexp -all -inline -indices "([join $alternatives |]):(\\S+)" $text] {
    set bank [dict get $instance_ids [string range $text {*}$id]]
    set port_name [string range $text {*}$port]
    if {![dict exists $port_pins $port_name] || [llength [dict get $port_pins $port_name]] != 1 ||
        ![regexp {^(.*)/([^/]+)$} [lindex [dict get $port_pins $port_name] 0] -> cell pin]} {
      dict set kept $port_name 1
      continue
    }
    lappend pieces [string range $text $last [expr {[lindex $whole 0] - 1}]] \
      "$bank$divider[regsub -all {[^A-Za-z0-9_]} $cell {\\&}]:$pin"
    set last [expr {[lindex $whole 1] + 1}]
    dict set stitched $bank/$port_name 1
  }
  lappend pieces [string range $text $last end]
  unset text
  set handle [open $stitched_spef w]
  puts -nonewline $handle [join $pieces ""]
  close $handle
  return [dict create stitched $stitched kept [lsort [dict keys $kept]]]
}
