set top_band_height [expr {[info exists ::env(TOP_BAND_HEIGHT)] ? $::env(TOP_BAND_HEIGHT) : 77.22}]
set top_channel     [expr {[info exists ::env(TOP_CHANNEL_WIDTH)] ? $::env(TOP_CHANNEL_WIDTH) : 10.8}]
set top_edge        [expr {[info exists ::env(TOP_KEEPOUT)] ? $::env(TOP_KEEPOUT) : 2.16}]

# Sizes snap to 0.432 um in x (site 0.054, M5 pitch 0.048) and to the 0.27 um row in y.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc top_geometry {bank_width bank_height} {
  global top_band_height top_channel top_edge

  set bank_width  [snap_up $bank_width 0.432]
  set bank_height [snap_up $bank_height 0.27]
  set pitch_x [expr {$bank_width + $top_channel}]
  set width   [expr {2 * $top_edge + 4 * $bank_width + 3 * $top_channel}]
  set height  [expr {2 * $top_edge + 2 * $bank_height + $top_band_height}]

  set band_low  [expr {$top_edge + $bank_height}]
  set band_high [expr {$band_low + $top_band_height}]

  # SLOTS
  # Column c holds bank c in the south row (R0) and bank c+4 in the north row (MX), so both
  # face the band. The return crossbar's distributed select joins its trunk in these pairs.
  set slots {}
  foreach row [list [list $top_edge R0] [list $band_high MX]] {
    lassign $row y orientation
    for {set column 0} {$column < 4} {incr column} {
      lappend slots [list [expr {$top_edge + $column * $pitch_x}] $y $orientation]
    }
  }

  return [dict create width $width height $height band_low $band_low band_high $band_high \
    slots $slots bank_width $bank_width bank_height $bank_height]
}

proc lef_macro_size {lef_file macro} {
  set handle [open $lef_file]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp "^\\s*MACRO\\s+$macro\\s*$" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      close $handle
      return [list $width $height]
    }
  }
  close $handle
  error "no SIZE of $macro in $lef_file"
}

# Run by tclsh from config.mk, the script prints the die area for a bank LEF, or with
# "core" the core area. The core stops one row short of the south and north edges,
# because the grid drops the rail that would lie on the die edge and cuts off the
# channel rows beneath it.
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign [lef_macro_size [lindex $argv 0] rob_bank] bank_width bank_height
  set geometry [top_geometry $bank_width $bank_height]
  set width [dict get $geometry width]
  set height [dict get $geometry height]
  if {[lindex $argv 1] eq "core"} {
    puts [format "0 0.270 %.3f %.3f" $width [expr {$height - 0.27}]]
  } else {
    puts [format "0 0 %.3f %.3f" $width $height]
  }
}
