source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_INPUT).odb $::env(STAGE_INPUT_SDC)

# A stage's netlist and wire estimates, laid out as signoff's final views
# (layout/final.v, parasitics/SS.spef and FF.spef), so that flat timing can
# judge a change before the detailed route. With the flow's two corners
# loaded, the estimate writes one file for each, named after the corner.
set out $::env(STAGE_VIEW_DIR)
file mkdir $out/layout $out/parasitics
estimate_parasitics -$::env(STAGE_PARASITICS) -spef_file $out/parasitics/estimate.spef
foreach {corner name} {slow SS fast FF} {
  file rename -force $out/parasitics/estimate_$corner.spef $out/parasitics/$name.spef
}
write_verilog $out/layout/final.v
