source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_INPUT).odb $::env(EXTRACT_INPUT_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_INPUT).spef
