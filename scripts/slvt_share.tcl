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

set input [env_or SLVT_INPUT ""]
set limit [env_or SLVT_MAX_PCT 32]

if {[catch {
  if {$input eq ""} {
    error "SLVT_INPUT names no database or netlist"
  }
  need_file $input

  # DESIGN
  # A netlist is linked against the kit's cell abstracts of every flavour
  # and the macro abstracts in SLVT_LEFS.
  if {[string match *.odb $input]} {
    read_db $input
  } else {
    set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
    read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
      read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach lef [env_or SLVT_LEFS $platform/lef/fakeregfile_32x46.lef] {
      read_lef [need_file $lef]
    }
    read_verilog $input
    link_design [env_or SLVT_TOP rob_bank]
  }
  set block [ord::get_db_block]

  # COUNT
  # Standard cells by flavour, without macros, hardened blocks, taps and
  # fill, which have no logic function.
  set counts {}
  set skipped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr skipped
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
      error "cell [$inst getName] is a $master, whose threshold flavour is not known"
    }
    dict incr counts $flavour
  }
  set total 0
  dict for {flavour count} $counts {
    incr total $count
  }
  if {$total == 0} {
    error "$input holds no standard cell"
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set share [expr {100.0 * $slvt / $total}]

  puts "threshold flavours of [$block getName] in $input"
  foreach {flavour label} {R RVT L LVT SL SLVT SRAM SRAM} {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts [format "  %-5s %7d  %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
  }
  puts [format "  cells %7d, and %d macros, taps and fill not counted" $total $skipped]
  set ok [expr {$share <= $limit}]
  puts [format "%s SLVT share of [$block getName] %.1f%% (at most %s%%)" [expr {$ok ? "PASS" : "FAIL"}] $share $limit]
} message]} {
  puts "FAIL SLVT share could not be measured: $message"
  exit 1
}
exit [expr {$ok ? 0 : 1}]
