# FLOORPLAN
# The outline is set from the synthesis at 29 entries: 3,303 um2 of cells and
# 715 um2 of SRAMs at 54% is 7,441 um2, which at 2:1 gives 122.04 x 61.02 um
# (2260 sites by 226 rows). The core leaves one row at the south and north
# edges, so that the boundary rails and their vias stay inside the die, and
# keeps 224 rows (54.4% used before scan). The SRAMs lie flush with the south
# edge of the core.
export DIE_AREA = 0 0 122.04 61.02
export CORE_AREA = 0 0.27 122.04 60.75
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6
