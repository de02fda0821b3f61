source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_PIN_INPUT).odb $::env(CLOCK_PIN_INPUT).sdc
set block [ord::get_db_block]

# CLOCK PIN HEIGHT
# pins.tcl places core_clk as a 0.064 um tall M6 pin. The deck's M6.W.3
# forbids an M6 shape whose height is an even multiple of the 0.032 um
# minimum width, so the routed pin is cut to the one M6 track inside it,
# where the router's via already lands. The placement and wires are kept.
set layer [[ord::get_db_tech] findLayer M6]
set width [$layer getWidth]
set bterm [$block findBTerm core_clk]
set boxes {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    lappend boxes $bpin $box
  }
}
if {[llength $boxes] != 2} {
  utl::error FLW 981 "core_clk has [expr {[llength $boxes] / 2}] pin shapes, expected one"
}
lassign $boxes bpin box
if {[$box getTechLayer] ne $layer} {
  utl::error FLW 982 "core_clk is on [[$box getTechLayer] getName], expected M6"
}
set x_low [$box xMin]
set x_high [$box xMax]
set y_low [$box yMin]
set y_high [$box yMax]

if {$y_high - $y_low == $width} {
  utl::info FLW 983 "core_clk pin is already one track tall"
} else {
  # TRACK INSIDE THE PIN
  set grid [$block findTrackGrid $layer]
  set inside {}
  foreach y [$grid getGridY] {
    if {$y - $width / 2 >= $y_low && $y + $width / 2 <= $y_high} {
      lappend inside $y
    }
  }
  if {[llength $inside] != 1} {
    utl::error FLW 984 "core_clk pin holds [llength $inside] M6 tracks, expected one"
  }
  # CLOCK_PIN_TRACK_OFFSET moves the cut by whole tracks, for the bad case only.
  set offset 0
  if {[info exists ::env(CLOCK_PIN_TRACK_OFFSET)]} {
    set offset $::env(CLOCK_PIN_TRACK_OFFSET)
  }
  set pitch [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  set track [expr {[lindex $inside 0] + $offset * $pitch}]
  set new_low [expr {$track - $width / 2}]
  set new_high [expr {$track + $width / 2}]

  # WIRE AT THE PIN
  # Every M6 via enclosure and path point of the net at the pin must lie
  # within the new pin, so that the metal there stays one rectangle.
  set decoder [odb::dbWireDecoder]
  $decoder begin [[$bterm getNet] getWire]
  set touching 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      lassign [$decoder getPoint] x y
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set shapes {}
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] eq $layer} {
          lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && [$decoder getLayer] eq $layer} {
      lassign [$decoder getPoint] x y
      set shapes [list [list $x [expr {$y - $width / 2}] $x [expr {$y + $width / 2}]]]
    } else {
      continue
    }
    foreach shape $shapes {
      lassign $shape shape_x_low shape_y_low shape_x_high shape_y_high
      if {$shape_x_high < $x_low || $shape_x_low > $x_high || $shape_y_high < $y_low || $shape_y_low > $y_high} {
        continue
      }
      incr touching
      if {$shape_y_low < $new_low || $shape_y_high > $new_high} {
        utl::error FLW 985 "M6 metal of core_clk at ($shape_x_low $shape_y_low) ($shape_x_high $shape_y_high) leaves the one-track pin"
      }
    }
  }
  if {$touching == 0} {
    utl::error FLW 986 "no M6 metal of core_clk reaches its pin"
  }

  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x_low $new_low $x_high $new_high
  utl::info FLW 987 "core_clk pin cut from $y_low-$y_high to $new_low-$new_high on the M6 track at $track ($touching M6 shapes of the net at the pin)"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(CLOCK_PIN_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(CLOCK_PIN_OUTPUT).sdc
