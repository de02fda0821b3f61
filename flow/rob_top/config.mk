export DESIGN_NAME     = rob_top
export DESIGN_NICKNAME = rob_top
export PLATFORM        = asap7

TOP_FLOW    := $(PROJECT_ROOT)/flow/rob_top
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# SOURCES
# The banks come in as macros, so their RTL stays out and read_slang takes rob_bank
# from its Liberty view.
BANK_SOURCES := $(wildcard $(PROJECT_ROOT)/rtl/rob_bank*.sv) $(PROJECT_ROOT)/rtl/rob_sram_32x46.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(filter-out $(BANK_SOURCES),$(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

# The flow times the functional mode with scan_en free (flow/common/flow.sdc).
export SDC_FILE ?= $(COMMON_FLOW)/flow.sdc
export FUNC_SDC ?= $(PROJECT_ROOT)/constraints/rob_top.func.sdc

# BANK VIEWS
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_SLOW_LIB)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)

# SYNTHESIS
export CORNER                  = WC

# Synthesis maps to LVT and RVT only (flow/top.mk). SLVT is left to the
# timing repairs for the return arbiter's credit logic, 17 cells deep behind
# about 200 ps of band from the east column's queue reports: on LVT alone it
# missed the bank budgets at global route by up to 28 ps.
export ASAP7_USE_VT            = LVT RVT SLVT

# One tap master through the hierarchy. The first VT named above would give the
# top TAPCELL_ASAP7_75t_L, while each bank places TAPCELL_ASAP7_75t_R (its first
# VT is RVT). signoff's well item takes as taps the tap masters that the level's
# own database places, so at the top it did not know the banks' taps and listed
# their n-wells as untapped. The two cells have the same footprint and well tie.
export TAP_CELL_NAME           = TAPCELL_ASAP7_75t_R
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The platform's adder map builds ripple chains of HAxp5 and FAx1, which put the 32-bit
# monitor counters and the arbiter's credit counters over 1 ns. Without it, Yosys maps
# adders through its carry-lookahead cells.
export ADDER_MAP_FILE =

# FLOORPLAN
# Outline from the bank outline, band height and channel width (flow/rob_top/geometry.tcl).
export TOP_BAND_HEIGHT   ?= 77.22
export TOP_CHANNEL_WIDTH ?= 10.8
export TOP_KEEPOUT       ?= 2.16
export MACRO_ROWS_HALO_X  = $(TOP_KEEPOUT)
export MACRO_ROWS_HALO_Y  = $(TOP_KEEPOUT)
TOP_GEOMETRY = TOP_BAND_HEIGHT=$(TOP_BAND_HEIGHT) TOP_CHANNEL_WIDTH=$(TOP_CHANNEL_WIDTH) \
  TOP_KEEPOUT=$(TOP_KEEPOUT) tclsh $(TOP_FLOW)/geometry.tcl $(BANK_LEF)
export DIE_AREA  := $(shell $(TOP_GEOMETRY) 2>/dev/null)
export CORE_AREA := $(shell $(TOP_GEOMETRY) core 2>/dev/null)

export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# PINS
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export PLACE_PINS_ARGS      = -min_distance 2 -min_distance_in_tracks

# SCAN
# Chains 0 to 7 pass through the banks in the RTL. The top's own flops form chain 8
# (core_clk) and chain 9 (apb_clk), stitched by location after the first placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = {core_clk scan_in[8] scan_out[8]} {apb_clk scan_in[9] scan_out[9]}
export SCAN_REPORT = $(REPORTS_DIR)/scan_chains.rpt

# PLACEMENT
export PLACE_DENSITY                 = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_FLOW)/regions.tcl
export TOP_CENTRE_WIDTH             ?= 48

# Slew and capacitance are repaired with a 20% margin at every stage. Without
# it the global route's repair left 33 slew misses on nets to pairs of bank
# pins.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export GPL_TIMING_DRIVEN             = 1

# Routability mode spent 25 minutes in inflation rounds on an early trial of the band.
# The band is sized from the global route's congestion map instead.
export GPL_ROUTABILITY_DRIVEN        = 0
export TNS_END_PERCENT               = 100
export POST_GLOBAL_PLACE_TCL         = $(COMMON_FLOW)/check_placed.tcl
export CHECK_SDC                     = $(PROJECT_ROOT)/constraints/rob_top.func.sdc \
                                       $(PROJECT_ROOT)/constraints/rob_top.shift.sdc

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# A trunk of our own runs from the west pin along the band's middle to its
# centre and splits twice to four column taps (clock_trunk.tcl). Each tap
# drives its two bank clock pins and, through a delay branch, a tree that the
# builder makes for the column's registers. The branches are lengthened after
# the build until the registers meet the bank flops (post_cts.tcl).
# The builder uses LVT BUFx12f, the bank tree's cell, so both levels track
# from SS to FF. Leaves of at most 20 sinks within 50 um keep each leaf net
# near 30 fF, well inside the clock-pin slew limit for that cell.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                      -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
                      -clk_nets {clock_column_0 clock_column_1 clock_column_2 clock_column_3 apb_clk}
export PRE_CTS_TCL  = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# Timing repair runs in the hook, once the constraints have been read again
# against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC             = $(TOP_FLOW)/flow.sdc
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# FINISH
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl

# The banks are merged from their own GDS. Their SRAMs have no layout in the
# kit's GDS.
export ADDITIONAL_GDS  = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*
