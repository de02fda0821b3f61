# FLOORPLAN
# The outline is set from the first synthesis: 4,448 um2 of cells and SRAMs at
# 54% is 8,237 um2, which at 2:1 gives 128.52 x 64.26 um. The core leaves one
# row at the south and north edges, so that the boundary rails and their vias
# stay inside the die, and keeps 2380 sites by 236 rows (54.3% used). The
# SRAMs lie flush with the south edge of the core.
export DIE_AREA = 0 0 128.52 64.26
export CORE_AREA = 0 0.27 128.52 63.99
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6
