# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS = {clk scan_in[0] scan_out[0]} {clk scan_in[1] scan_out[1]} \
                     {clk scan_in[2] scan_out[2]} {clk scan_in[3] scan_out[3]}
export SCAN_REPORT = $(REPORTS_DIR)/scan_chains.rpt
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/check_placed.tcl
export CHECK_SDC = $(PROJECT_DIR)/constraints/rob_bank.func.sdc \
                   $(PROJECT_DIR)/constraints/rob_bank.shift.sdc
