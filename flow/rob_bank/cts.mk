# CLOCK TREE
# One LVT buffer for the whole tree. With the stock choice of RVT BUFx24 the
# mean insertion at SS was 300 ps. BUFx12f in LVT gives about 220 ps with
# 40 ps of spread, which leaves the top's 265 ps to the bank pin well inside
# the specification's insertion cap.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L

# The SRAM clock pins leave the clock for the build and join the register
# tree after it (flow/common/pre_cts.tcl, post_cts.tcl).
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export CLOCK_DETACH_MASTERS = fakeregfile_32x46

# Timing repair runs in the hook, once the constraints have been read again
# against the built tree. Hold is repaired to 20 ps at the fast corner. The
# detailed route moved hold by up to 14.4 ps from the global route's estimate
# on the release 1.0 layout (median 1.8 ps, 99th percentile 7.5 ps, over
# 5,895 endpoints under 40 ps), and the ECO on extracted wires aims at 15 ps:
# with 10 ps here that ECO had 202 repairs and three route sessions to make,
# and with 30 ps the repair here ran out of buffers (RSZ-0060 at 4,776).
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC = $(COMMON_DIR)/flow.sdc
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
