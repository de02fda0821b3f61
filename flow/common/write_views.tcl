# One corner is loaded per OpenROAD run. With several loaded, write_timing_model
# gives every view the slow corner's clock-to-output, which hides hold misses
# at the level above.
set corner $::env(VIEW_CORNER)
set libraries [dict get {
  ss WC_NLDM_LIB_FILES
  tt TC_NLDM_LIB_FILES
  ff BC_NLDM_LIB_FILES
} $corner]
set design $::env(DESIGN_NAME)
set out $::env(VIEW_DIR)
file mkdir $out

# LIBRARIES AND LAYOUT
foreach file [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The model is written from the functional constraints without their
# set_driving_cell, because write_timing_model adds the driver's delay to
# every arc and the level above models its own drivers. scan_en is left free
# as in the flow, so that the scan arcs are in the model too.
set stream [open $::env(FUNC_SDC)]
set text [read $stream]
close $stream
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
set view_sdc [file join $out $design.$corner.model.sdc]
set stream [open $view_sdc w]
puts $stream [join $kept "\n"]
close $stream
if {[llength $kept] != [llength [split $text "\n"]] - 1} {
  utl::error FLW 941 "expected exactly one set_driving_cell line in $::env(FUNC_SDC)"
}

set ::clock_tree_built 1
set ::env(FUNC_SDC) $view_sdc
source $::env(VIEW_FLOW_SDC)
set_propagated_clock [all_clocks]

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

puts "View timing at $corner"
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# VIEWS
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
