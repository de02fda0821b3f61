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

# Chains of a stitching report: {number clock in out length inverting members}.
proc read_chains {path} {
  set chains {}
  set stream [open [need_file $path]]
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[regexp {^chain (\d+) clock (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+) (inverting|non-inverting)$} \
           $line -> number clock in out length polarity]} {
      lappend chains [list $number $clock $in $out $length [expr {$polarity eq "inverting"}] {}]
    } elseif {[regexp {^  (\S+)$} $line -> member] && [llength $chains]} {
      set last [lindex $chains end]
      lset last 6 [concat [lindex $last 6] [list $member]]
      lset chains end $last
    } elseif {[string trim $line] ne ""} {
      close $stream
      error "$path line $line_number not understood: $line"
    }
  }
  close $stream
  foreach chain $chains {
    lassign $chain number clock in out length inverting members
    if {[llength $members] != $length} {
      error "$path: chain $number lists [llength $members] flops for length $length"
    }
  }
  if {![llength $chains]} {
    error "$path holds no chain"
  }
  return $chains
}

set here [file normalize [file dirname [info script]]]
set root [file normalize $here/../..]
set flow_home [env_or FLOW_HOME /opt/orfs/flow]
set level [env_or SCAN_LEVEL rob_bank]
set out [file normalize [env_or SCAN_OUT $root/build/checks/scan_shift/$level]]
set bank_netlist [env_or SCAN_BANK_NETLIST $root/build/signoff/rob_bank/layout/final.v]
set top_netlist [env_or SCAN_TOP_NETLIST $root/build/signoff/rob_top/layout/final.v]
set bank_report [env_or SCAN_BANK_REPORT $root/build/rob_bank/reports/asap7/rob_bank/base/scan_chains.rpt]
set top_report [env_or SCAN_TOP_REPORT $root/build/rob_top/reports/asap7/rob_top/base/scan_chains.rpt]

if {[catch {
  file mkdir $out

  # CHAINS
  # At the top, chain k runs from scan_in[k] through the bank's four chains of
  # u_bank<k> to scan_out[k], so its length and polarity add up from the
  # bank's report. The top's own chains follow its report.
  set bank_chains [lsort -integer -index 0 [read_chains $bank_report]]
  if {[llength $bank_chains] != 4} {
    error "the bank report has [llength $bank_chains] chains, not 4"
  }
  set rows {}
  if {$level eq "rob_bank"} {
    foreach chain $bank_chains {
      lassign $chain number clock in out_index length inverting
      lappend rows [list $number $in $out_index $length $inverting 0]
    }
    set ports 4
    set netlists [list [need_file $bank_netlist]]
  } elseif {$level eq "rob_top"} {
    set through_length 0
    set through_inverting 0
    foreach chain $bank_chains {
      incr through_length [lindex $chain 4]
      set through_inverting [expr {$through_inverting ^ [lindex $chain 5]}]
    }
    for {set k 0} {$k < 8} {incr k} {
      lappend rows [list $k $k $k $through_length $through_inverting 0]
    }
    foreach chain [read_chains $top_report] {
      lassign $chain number clock in out_index length inverting
      if {$clock ni {core_clk apb_clk}} {
        error "top chain $number is on an unknown clock $clock"
      }
      lappend rows [list $in $in $out_index $length $inverting [expr {$clock eq "apb_clk"}]]
    }
    set ports 10
    set netlists [list [need_file $bank_netlist] [need_file $top_netlist]]
  } else {
    error "SCAN_LEVEL must be rob_bank or rob_top, not '$level'"
  }
  set rows [lsort -integer -index 0 $rows]
  set inputs [lsort -integer [lmap row $rows {lindex $row 1}]]
  set expected {}
  for {set k 0} {$k < $ports} {incr k} {
    lappend expected $k
  }
  if {$inputs ne $expected} {
    error "the chains start at scan_in $inputs, not at each of 0 to [expr {$ports - 1}] once"
  }

  set stream [open $out/chains.svh w]
  puts $stream "localparam int CHAINS = [llength $rows];"
  puts $stream "localparam int PORTS = $ports;"
  foreach {name index type} {CHAIN_NUMBER 0 int CHAIN_IN 1 int CHAIN_OUT 2 int CHAIN_LENGTH 3 int \
                             CHAIN_INVERTING 4 bit CHAIN_CLOCK 5 bit} {
    puts $stream "localparam $type $name \[CHAINS\] = '{[join [lmap row $rows {lindex $row $index}] {, }]};"
  }
  close $stream
  foreach row $rows {
    lassign $row number in out_index length inverting clock
    puts "chain $number: scan_in\[$in\] to scan_out\[$out_index\], length $length, [expr {$inverting ? "inverting" : "non-inverting"}]"
  }

  # CELL MODELS
  # Functional models of every cell of the kit from its Liberty. The clock
  # gate, which read_liberty leaves out, and the SRAM have models of their
  # own, and cells without function (taps, fill) get empty modules.
  set cells $out/cells.v
  if {![file exists $cells]} {
    set lib_dir $flow_home/platforms/asap7/lib/NLDM
    set libs {}
    foreach vt {R L SL} {
      foreach name [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                      OA_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib \
                      SIMPLE_${vt}VT_TT_nldm_211120.lib.gz] {
        lappend libs [need_file $lib_dir/asap7sc7p5t_$name]
      }
    }
    set script "[join [lmap lib $libs {format {read_liberty -ignore_miss_func %s} $lib}] {; }]; write_verilog -noattr $cells.new"
    exec yosys -q -l $out/cells.log -p $script
    file rename -force $cells.new $cells
  }
  set physical {}
  foreach netlist $netlists {
    set stream [open $netlist]
    set text [read $stream]
    close $stream
    foreach {match cell} [regexp -all -inline -line {^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s} $text] {
      dict set physical $cell 1
    }
  }
  set stream [open $out/physical.v w]
  foreach cell [dict keys $physical] {
    puts $stream "module $cell;\nendmodule"
  }
  close $stream

  # BUILD
  set defines [expr {$level eq "rob_top" ? "-DSCAN_TOP" : ""}]
  set sources [concat [list $cells $out/physical.v $root/scripts/four_state/ICGx1_ASAP7_75t_R.v \
                         [need_file $root/sim/fakeregfile_32x46.v]] $netlists [list $here/rob_scan_shift_tb.sv]]
  set start [clock seconds]
  if {[catch {exec verilator --binary --timing --timescale 1ns/1ps -CFLAGS -O1 --top-module rob_scan_shift_tb {*}$defines \
                -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
                --build-jobs 3 -Mdir $out/obj -I$out {*}$sources > $out/build.log 2>@1} message]} {
    exec tail -n 30 $out/build.log >@ stdout
    error "verilator could not build the bench (log $out/build.log)"
  }
  puts "built in [expr {[clock seconds] - $start}] s"

  # SHIFT
  set start [clock seconds]
  set status [catch {exec timeout 1200 $out/obj/Vrob_scan_shift_tb > $out/run.log 2>@1} message]
  puts "ran in [expr {[clock seconds] - $start}] s"
  set stream [open $out/run.log]
  set log [read $stream]
  close $stream
  foreach line [split $log \n] {
    if {[regexp {^(PASS|FAIL|SCAN SHIFT)} $line]} {
      puts $line
    }
  }
  if {$status} {
    error "the simulation stopped: $message (log $out/run.log)"
  }
  if {![regexp -line {^SCAN SHIFT PASS} $log] || [regexp -line {^FAIL} $log]} {
    puts "SCAN SHIFT FAIL $level (log $out/run.log)"
    exit 1
  }
} message]} {
  puts "FAIL scan shift could not run: $message"
  exit 1
}
exit 0
