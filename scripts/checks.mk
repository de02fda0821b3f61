# PROJECT CHECKS
# Each *-bad target passes only when its check fails on a bad input, and for
# the expected reason.
CHECKS_OUT     := $(abspath build/checks)
CHECKS_STA     := sta -no_init -no_splash -threads 1 -exit
CHECKS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

# Final views of each level as signoff writes them (layout/final.v, layout/final.odb,
# parasitics/SS.spef and FF.spef).
CHECK_BANK_DIR ?= $(abspath build/signoff/rob_bank)
CHECK_TOP_DIR  ?= $(abspath build/signoff/rob_top)
CHECK_BANK_SCAN_REPORT ?= $(abspath build/rob_bank/reports/asap7/rob_bank/base/scan_chains.rpt)
CHECK_TOP_SCAN_REPORT  ?= $(abspath build/rob_top/reports/asap7/rob_top/base/scan_chains.rpt)

.PHONY: checks checks-bad flat-timing flat-timing-bad clock-tree clock-tree-bad scan-shift scan-shift-bad \
	four-state four-state-bad slvt-share slvt-share-bad checks-trial

checks: flat-interfaces flat-timing clock-tree scan-shift four-state reset-delay slvt-share
checks-bad: flat-timing-bad flat-interfaces-bad clock-tree-bad scan-shift-bad four-state-bad reset-delay-bad \
	slvt-share-bad

# FLAT TIMING
# Both levels linked flat, one sta session for each mode and corner, two at
# a time to stay within memory (about 4 GB each), with the top's wire on the
# nets that cross into a bank. Those nets are joined to the cell pins that
# flat-interfaces finds behind each bank port and writes whatever its
# verdict, so it runs first: make checks lists it first, and with make -k
# flat-timing runs after it has failed. A prerequisite would skip flat-timing
# whenever flat-interfaces fails (the shift mode's scan classes fail it by
# the budgets' construction). Run alone, flat-timing fails on a missing list.
FLAT_ENV = FLAT_BANK_DIR=$(CHECK_BANK_DIR) FLAT_TOP_DIR=$(CHECK_TOP_DIR)

flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat_timing
	@status=0; \
	for pair in "func:SS func:FF" "shift:SS shift:FF"; do \
	  for run in $$pair; do \
	    $(FLAT_ENV) FLAT_MODE=$${run%:*} FLAT_CORNER=$${run#*:} $(CHECKS_STA) scripts/flat_timing.tcl \
	      > $(CHECKS_OUT)/flat_timing/$${run%:*}_$${run#*:}.log 2>&1 & \
	  done; \
	  for job in $$(jobs -p); do wait $$job || status=1; done; \
	done; \
	for run in func_SS func_FF shift_SS shift_FF; do \
	  grep -h -E "^(PASS|FAIL|worst|FLAT TIMING)" $(CHECKS_OUT)/flat_timing/$$run.log || status=1; \
	  grep -q "^FLAT TIMING PASS" $(CHECKS_OUT)/flat_timing/$$run.log || status=1; \
	done; \
	echo "logs and worst paths: $(CHECKS_OUT)/flat_timing"; \
	exit $$status

# A core_clk period of 700 ps must fail setup at the slow corner.
flat-timing-bad:
	@mkdir -p $(CHECKS_OUT)/flat_timing
	@if $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_EXTRA_SDC=$(abspath tests/cases/rob_top_short_period.sdc) \
	    $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_OUT)/flat_timing/bad_period.log 2>&1; then \
	  grep -h -E "^(PASS|FAIL|FLAT TIMING)" $(CHECKS_OUT)/flat_timing/bad_period.log; \
	  echo "FAIL: flat timing passed a 700 ps core_clk period"; exit 1; \
	fi
	@grep -h -E "^(PASS|FAIL|FLAT TIMING|flat timing)" $(CHECKS_OUT)/flat_timing/bad_period.log
	@grep -q "^flat timing: mode func, corner SS, core_clk 700" $(CHECKS_OUT)/flat_timing/bad_period.log && \
	  grep -q "^FAIL setup func SS WNS -" $(CHECKS_OUT)/flat_timing/bad_period.log || \
	  { echo "FAIL: flat timing failed for another reason"; exit 1; }
	@echo "PASS: flat timing rejects the 700 ps period"

# FLAT TIMING BY INTERFACE
# Each mode and corner times the bank alone on its own constraints, then both
# levels flat, and compares them class by class. Two modes and corners run at
# a time, one sta session each.
INTERFACES_OUT := $(CHECKS_OUT)/flat_interfaces
INTERFACES_ENV = $(FLAT_ENV) FLAT_INTERFACES_OUT=$(INTERFACES_OUT)

.PHONY: flat-interfaces flat-interfaces-bad
flat-interfaces:
	@mkdir -p $(INTERFACES_OUT)
	@rm -f $(INTERFACES_OUT)/*.log $(INTERFACES_OUT)/*.txt $(INTERFACES_OUT)/*.tcl $(INTERFACES_OUT)/*.spef
	@status=0; \
	for pair in "func:SS func:FF" "shift:SS shift:FF"; do \
	  for run in $$pair; do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    { $(INTERFACES_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(CHECKS_STA) scripts/flat_interfaces_bank.tcl \
	        > $(INTERFACES_OUT)/bank_$${mode}_$$corner.log 2>&1; \
	      $(INTERFACES_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(CHECKS_STA) scripts/flat_interfaces.tcl \
	        > $(INTERFACES_OUT)/$${mode}_$$corner.log 2>&1; } & \
	  done; \
	  wait; \
	done; \
	rm -f $(INTERFACES_OUT)/report.txt; \
	for run in func_SS func_FF shift_SS shift_FF; do \
	  grep -h -E "^(FAIL|BANK ALONE)" $(INTERFACES_OUT)/bank_$$run.log || status=1; \
	  grep -q "^BANK ALONE PASS" $(INTERFACES_OUT)/bank_$$run.log || status=1; \
	  grep -h -E "^(FAIL|FLAG|FLAT INTERFACES)" $(INTERFACES_OUT)/$$run.log || status=1; \
	  grep -q "^FLAT INTERFACES PASS" $(INTERFACES_OUT)/$$run.log || status=1; \
	  { cat $(INTERFACES_OUT)/$$run.txt; echo; } >> $(INTERFACES_OUT)/report.txt || status=1; \
	done; \
	echo "report: $(INTERFACES_OUT)/report.txt"; \
	exit $$status

# At a stage of the top before the detailed route, on the wire estimates of
# that stage (flow/common/stage_views.tcl), in the functional mode only.
# Stages before the global route read the placement estimates.
INTERFACE_STAGE ?= 5_1_grt
STAGE_OUT = $(CHECKS_OUT)/flat_interfaces_$(TOP_VARIANT)_$(INTERFACE_STAGE)
STAGE_ENV = FLAT_BANK_DIR=$(CHECK_BANK_DIR) FLAT_TOP_DIR=$(STAGE_OUT)/views FLAT_INTERFACES_OUT=$(STAGE_OUT)

.PHONY: flat-interfaces-stage
flat-interfaces-stage:
	@rm -rf $(STAGE_OUT)
	@mkdir -p $(STAGE_OUT)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/stage_views.tcl RUN_LOG_NAME_STEM=stage_views_$(INTERFACE_STAGE) \
	  STAGE_INPUT=$(INTERFACE_STAGE) STAGE_INPUT_SDC=$(INTERFACE_STAGE).sdc STAGE_VIEW_DIR=$(STAGE_OUT)/views \
	  STAGE_PARASITICS=$(if $(filter 5_%,$(INTERFACE_STAGE)),global_routing,placement)
	@status=0; \
	for corner in SS FF; do \
	  { $(STAGE_ENV) FLAT_MODE=func FLAT_CORNER=$$corner $(CHECKS_STA) scripts/flat_interfaces_bank.tcl \
	      > $(STAGE_OUT)/bank_func_$$corner.log 2>&1; \
	    $(STAGE_ENV) FLAT_MODE=func FLAT_CORNER=$$corner $(CHECKS_STA) scripts/flat_interfaces.tcl \
	      > $(STAGE_OUT)/func_$$corner.log 2>&1; } & \
	done; \
	wait; \
	for corner in SS FF; do \
	  grep -h -E "^(FAIL|FLAG|FLAT INTERFACES)" $(STAGE_OUT)/func_$$corner.log || status=1; \
	  grep -q "^FLAT INTERFACES PASS" $(STAGE_OUT)/func_$$corner.log || status=1; \
	done; \
	echo "reports: $(STAGE_OUT)"; \
	exit $$status

# The class table with the queue_pop class naming a port that no bank has,
# then a budget that the top overruns.
flat-interfaces-bad: flat-interfaces-budget-bad
	@rm -rf $(INTERFACES_OUT)/bad
	@mkdir -p $(INTERFACES_OUT)/bad
	sed 's/{queue_pop}}/{queue_pull}}/' scripts/flat_interfaces_classes.tcl > $(INTERFACES_OUT)/bad/classes.tcl
	@grep -q "{queue_pull}}" $(INTERFACES_OUT)/bad/classes.tcl || { echo "FAIL: the bad class table was not made"; exit 1; }
	@status=0; \
	for script in flat_interfaces_bank flat_interfaces; do \
	  if $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_INTERFACES_OUT=$(INTERFACES_OUT)/bad \
	      FLAT_INTERFACES_CLASSES=$(INTERFACES_OUT)/bad/classes.tcl \
	      $(CHECKS_STA) scripts/$$script.tcl > $(INTERFACES_OUT)/bad/$$script.log 2>&1; then \
	    echo "FAIL: $$script passed a class that matches nothing"; status=1; \
	  fi; \
	  grep -h -E "^(FAIL|BANK ALONE|FLAT INTERFACES)" $(INTERFACES_OUT)/bad/$$script.log; \
	  if grep "^FAIL" $(INTERFACES_OUT)/bad/$$script.log | grep -q -v -E "queue_p(op|ull)"; then \
	    echo "FAIL: $$script failed for another reason as well"; status=1; \
	  fi; \
	done; \
	grep -q "^FAIL queue_pop: queue_pull matches nothing at the bank level" $(INTERFACES_OUT)/bad/flat_interfaces.log || \
	  { echo "FAIL: the flat run did not reject the class"; status=1; }; \
	exit $$status
	@echo "PASS: flat timing by interface rejects a class that matches nothing"

# The bank's constraints with 200 ps on the registered inputs in place of
# 700, a budget that the top overruns at every instance.
.PHONY: flat-interfaces-budget-bad
flat-interfaces-budget-bad:
	@rm -rf $(INTERFACES_OUT)/budget_bad
	@mkdir -p $(INTERFACES_OUT)/budget_bad
	sed 's/-max 700 $$registered_inputs/-max 200 $$registered_inputs/' constraints/rob_bank.func.sdc \
	  > $(INTERFACES_OUT)/budget_bad/rob_bank.func.sdc
	@grep -q -- '-max 200 $$registered_inputs' $(INTERFACES_OUT)/budget_bad/rob_bank.func.sdc || \
	  { echo "FAIL: the bad bank constraints were not made"; exit 1; }
	@status=0; \
	$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_INTERFACES_OUT=$(INTERFACES_OUT)/budget_bad \
	  FLAT_BANK_SDC=$(INTERFACES_OUT)/budget_bad/rob_bank.func.sdc \
	  $(CHECKS_STA) scripts/flat_interfaces_bank.tcl > $(INTERFACES_OUT)/budget_bad/flat_interfaces_bank.log 2>&1 || \
	  { echo "FAIL: the bank alone did not run on the bad constraints"; status=1; }; \
	if $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_INTERFACES_OUT=$(INTERFACES_OUT)/budget_bad \
	    $(CHECKS_STA) scripts/flat_interfaces.tcl > $(INTERFACES_OUT)/budget_bad/flat_interfaces.log 2>&1; then \
	  echo "FAIL: flat timing by interface passed a budget that the top overruns"; status=1; \
	fi; \
	grep -h -E "^FAIL|^FLAT INTERFACES" $(INTERFACES_OUT)/budget_bad/flat_interfaces.log | head -5; \
	grep -q -E "^FAIL bank_allocation setup func SS u_bank[0-9]: margin -[0-9.]+ ps" \
	    $(INTERFACES_OUT)/budget_bad/flat_interfaces.log || \
	  { echo "FAIL: no instance of bank_allocation failed on its margin"; status=1; }; \
	if grep "^FAIL" $(INTERFACES_OUT)/budget_bad/flat_interfaces.log | grep -q -v "margin -"; then \
	  echo "FAIL: the flat run failed for another reason as well"; status=1; \
	fi; \
	exit $$status
	@echo "PASS: flat timing by interface fails a negative margin"

# CLOCK TREE
CLOCK_ENV = $(FLAT_ENV)

clock-tree:
	@mkdir -p $(CHECKS_OUT)/clock_tree
	@status=0; \
	for corner in SS FF; do \
	  $(CLOCK_ENV) FLAT_CORNER=$$corner $(CHECKS_STA) scripts/clock_tree.tcl \
	    > $(CHECKS_OUT)/clock_tree/$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in SS FF; do \
	  grep -h -E "^(PASS|FAIL|CLOCK TREE|clock insertion|bank |top |every )" $(CHECKS_OUT)/clock_tree/$$corner.log || status=1; \
	  grep -q "^CLOCK TREE PASS" $(CHECKS_OUT)/clock_tree/$$corner.log || status=1; \
	done; \
	exit $$status

# An insertion limit 1 ps below the maximum that the slow corner measured.
clock-tree-bad:
	@mkdir -p $(CHECKS_OUT)/clock_tree
	@test -f $(CHECKS_OUT)/clock_tree/SS.log || $(CLOCK_ENV) FLAT_CORNER=SS $(CHECKS_STA) scripts/clock_tree.tcl \
	  > $(CHECKS_OUT)/clock_tree/SS.log 2>&1 || true
	@measured=$$(sed -n 's/^[A-Z]* insertion SS max \([0-9.]*\) ps.*/\1/p' $(CHECKS_OUT)/clock_tree/SS.log); \
	if [ -z "$$measured" ]; then echo "FAIL: no measured insertion in $(CHECKS_OUT)/clock_tree/SS.log"; exit 1; fi; \
	limit=$$(echo "$$measured - 1" | bc); \
	echo "measured maximum $$measured ps, limit passed $$limit ps"; \
	if $(CLOCK_ENV) FLAT_CORNER=SS CLOCK_MAX_LATENCY_PS=$$limit $(CHECKS_STA) scripts/clock_tree.tcl \
	    > $(CHECKS_OUT)/clock_tree/bad_limit.log 2>&1; then \
	  echo "FAIL: the clock tree check passed a limit below the measured maximum"; exit 1; \
	fi; \
	grep -h -E "^(PASS|FAIL|CLOCK TREE)" $(CHECKS_OUT)/clock_tree/bad_limit.log; \
	grep -q "^FAIL insertion SS max $$measured ps .*(at most $$limit)" $(CHECKS_OUT)/clock_tree/bad_limit.log || \
	  { echo "FAIL: the clock tree check failed for another reason"; exit 1; }
	@echo "PASS: the clock tree check rejects a limit below the measured maximum"

# SCAN SHIFT
SCAN_ENV = SCAN_BANK_NETLIST=$(CHECK_BANK_DIR)/layout/final.v \
	SCAN_TOP_NETLIST=$(CHECK_TOP_DIR)/layout/final.v \
	SCAN_BANK_REPORT=$(CHECK_BANK_SCAN_REPORT) SCAN_TOP_REPORT=$(CHECK_TOP_SCAN_REPORT)

scan-shift:
	@status=0; \
	for level in rob_bank rob_top; do \
	  $(SCAN_ENV) SCAN_LEVEL=$$level SCAN_OUT=$(CHECKS_OUT)/scan_shift/$$level tclsh scripts/scan_shift/run.tcl || status=1; \
	done; \
	exit $$status

# The bank's netlist with the middle link of chain 1 bypassing one flop.
scan-shift-bad:
	@mkdir -p $(CHECKS_OUT)/scan_shift/bad
	tclsh scripts/scan_shift/cut_link.tcl $(CHECK_BANK_SCAN_REPORT) 1 $(CHECK_BANK_DIR)/layout/final.v \
	  $(CHECKS_OUT)/scan_shift/bad/final.v
	@if $(SCAN_ENV) SCAN_LEVEL=rob_bank SCAN_BANK_NETLIST=$(CHECKS_OUT)/scan_shift/bad/final.v \
	    SCAN_OUT=$(CHECKS_OUT)/scan_shift/bad tclsh scripts/scan_shift/run.tcl > $(CHECKS_OUT)/scan_shift/bad/check.log 2>&1; then \
	  cat $(CHECKS_OUT)/scan_shift/bad/check.log; echo "FAIL: the scan shift passed a cut chain"; exit 1; \
	fi
	@cat $(CHECKS_OUT)/scan_shift/bad/check.log
	@grep -q "^FAIL chain 1 " $(CHECKS_OUT)/scan_shift/bad/check.log && \
	  ! grep -q "^FAIL chain [023] " $(CHECKS_OUT)/scan_shift/bad/check.log || \
	  { echo "FAIL: the scan shift failed for another reason"; exit 1; }
	@echo "PASS: the scan shift rejects the cut chain"

# FOUR-STATE SIMULATION
FOUR_STATE_RTL ?= $(CURDIR)/rtl

four-state:
	bash scripts/four_state/run.sh $(FOUR_STATE_RTL) $(CHECKS_OUT)/four_state/run

# A copy of the RTL in which the miss buffer's valid bits lose their reset.
four-state-bad:
	@rm -rf $(CHECKS_OUT)/four_state/bad
	@mkdir -p $(CHECKS_OUT)/four_state/bad
	cp -r $(FOUR_STATE_RTL) $(CHECKS_OUT)/four_state/bad/rtl
	patch -s -d $(CHECKS_OUT)/four_state/bad -p1 < tests/cases/four_state_miss_valid_no_reset.patch
	@if bash scripts/four_state/run.sh $(CHECKS_OUT)/four_state/bad/rtl $(CHECKS_OUT)/four_state/bad \
	    > $(CHECKS_OUT)/four_state/bad/check.log 2>&1; then \
	  cat $(CHECKS_OUT)/four_state/bad/check.log; echo "FAIL: the four-state run passed an unreset miss buffer"; exit 1; \
	fi
	@cat $(CHECKS_OUT)/four_state/bad/check.log
	@grep -q "^FAIL miss_valid is x" $(CHECKS_OUT)/four_state/bad/check.log || \
	  { echo "FAIL: the four-state run failed for another reason"; exit 1; }
	@echo "PASS: the four-state run rejects the unreset miss buffer"

# RESET DELAY
# Core reset pulses shorter than a cycle, at phases across the cycle, with
# each bank's rst_n arriving 0, 350 and 600 ps late.
RESET_DELAY_BANK ?= $(CURDIR)/rtl/rob_bank.sv
RESET_DELAY_OUT  := $(CHECKS_OUT)/reset_delay

.PHONY: reset-delay reset-delay-bad
reset-delay:
	bash tb/reset_delay/run.sh $(RESET_DELAY_BANK) $(RESET_DELAY_OUT)/run

# The bank with its logic reset only from the registered rst_n, as it was
# before the pin itself reset it. At every delay its reports outlive the
# first reset edge. Once the reset reaches the bank after the edge that
# follows the pulse, loads are also lost and sectors from before the reset
# are returned.
reset-delay-bad:
	@rm -rf $(RESET_DELAY_OUT)/bad
	@mkdir -p $(RESET_DELAY_OUT)/bad/rtl
	cp $(RESET_DELAY_BANK) $(RESET_DELAY_OUT)/bad/rtl/rob_bank.sv
	patch -s -d $(RESET_DELAY_OUT)/bad -p1 < tests/cases/reset_delay_registered_reset.patch
	@if bash tb/reset_delay/run.sh $(RESET_DELAY_OUT)/bad/rtl/rob_bank.sv $(RESET_DELAY_OUT)/bad/run \
	    > $(RESET_DELAY_OUT)/bad/check.log 2>&1; then \
	  cat $(RESET_DELAY_OUT)/bad/check.log; echo "FAIL: the reset delay test passed a bank with a registered reset"; exit 1; \
	fi
	@cat $(RESET_DELAY_OUT)/bad/check.log
	@grep -q -E "^FAIL delay 0 ps: 0 of [0-9]+ trials failed, 0 later loads lost, 0 sectors from before the reset, 0 wrong transfers, 0 handshake time-outs, [1-9][0-9]* bank edges" \
	    $(RESET_DELAY_OUT)/bad/check.log && \
	  grep -q -E "^FAIL delay 350 ps: [1-9][0-9]* of [0-9]+ trials failed, .*, 0 wrong transfers, 0 handshake time-outs, [1-9][0-9]* bank edges" \
	    $(RESET_DELAY_OUT)/bad/check.log && \
	  grep -q -E "^FAIL delay 600 ps: [1-9][0-9]* of [0-9]+ trials failed, .*, 0 wrong transfers, 0 handshake time-outs, [1-9][0-9]* bank edges" \
	    $(RESET_DELAY_OUT)/bad/check.log || \
	  { echo "FAIL: the reset delay test failed for another reason"; exit 1; }
	@echo "PASS: the reset delay test rejects the bank with a registered reset"

# SLVT SHARE
SLVT_BANK_INPUT ?= $(CHECK_BANK_DIR)/layout/final.odb
SLVT_TOP_INPUT  ?= $(CHECK_TOP_DIR)/layout/final.odb

slvt-share:
	@status=0; \
	SLVT_INPUT=$(SLVT_BANK_INPUT) $(CHECKS_OPENROAD) scripts/slvt_share.tcl 2>&1 | \
	  grep -v "^\[" || status=1; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	SLVT_INPUT=$(SLVT_TOP_INPUT) $(CHECKS_OPENROAD) scripts/slvt_share.tcl 2>&1 | \
	  grep -v "^\[" || status=1; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# The bank's netlist with every RVT cell swapped for its SLVT twin.
slvt-share-bad:
	@mkdir -p $(CHECKS_OUT)/slvt_share
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $(CHECK_BANK_DIR)/layout/final.v > $(CHECKS_OUT)/slvt_share/rob_bank_slvt.v
	@if SLVT_INPUT=$(CHECKS_OUT)/slvt_share/rob_bank_slvt.v SLVT_TOP=rob_bank \
	    $(CHECKS_OPENROAD) scripts/slvt_share.tcl > $(CHECKS_OUT)/slvt_share/bad.log 2>&1; then \
	  grep -v "^\[" $(CHECKS_OUT)/slvt_share/bad.log; echo "FAIL: the SLVT share passed a netlist of SLVT cells"; exit 1; \
	fi
	@grep -v "^\[" $(CHECKS_OUT)/slvt_share/bad.log
	@grep -q "^FAIL SLVT share of rob_bank" $(CHECKS_OUT)/slvt_share/bad.log || \
	  { echo "FAIL: the SLVT share failed for another reason"; exit 1; }
	@echo "PASS: the SLVT share rejects the SLVT netlist"

# TRIAL VIEWS
# Until signoff has written the final views, a netlist and placement-estimated
# parasitics from each level's current database stand in for them. Both
# corners get the one estimate, since the kit has a single RC set. Use them
# with CHECK_BANK_DIR=build/checks/trial/rob_bank CHECK_TOP_DIR=build/checks/trial/rob_top.
TRIAL_BANK_ODB ?= $(abspath build/rob_bank/results/asap7/rob_bank/base/5_1_grt.odb)
TRIAL_TOP_ODB  ?= $(abspath build/rob_top/results/asap7/rob_top/base/3_place.odb)
TRIAL_BANK_LIB ?= $(abspath $(firstword $(wildcard build/views/rob_bank_ss.lib build/rob_top/bankview/rob_bank_slow.lib)))

define TRIAL_TCL
set dir $$::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
    read_liberty $$dir/asap7sc7p5t_[string map [list % $${vt}VT_SS_nldm] $$group]
  }
}
read_liberty $$dir/fakeregfile_32x46.lib
foreach lib $$::env(TRIAL_LIBS) {
  read_liberty $$lib
}
read_db $$::env(TRIAL_ODB)
source $$::env(FLOW_HOME)/platforms/asap7/setRC.tcl
file mkdir $$::env(TRIAL_OUT)/layout $$::env(TRIAL_OUT)/parasitics
write_verilog $$::env(TRIAL_OUT)/layout/final.v
write_db $$::env(TRIAL_OUT)/layout/final.odb
estimate_parasitics -placement -spef_file $$::env(TRIAL_OUT)/parasitics/SS.spef
file copy -force $$::env(TRIAL_OUT)/parasitics/SS.spef $$::env(TRIAL_OUT)/parasitics/FF.spef
endef

checks-trial:
	$(shell mkdir -p $(CHECKS_OUT)/trial)$(file >$(CHECKS_OUT)/trial/write_trial.tcl,$(TRIAL_TCL))
	TRIAL_ODB=$(TRIAL_BANK_ODB) TRIAL_LIBS= TRIAL_OUT=$(CHECKS_OUT)/trial/rob_bank \
	  $(CHECKS_OPENROAD) $(CHECKS_OUT)/trial/write_trial.tcl > $(CHECKS_OUT)/trial/rob_bank.log 2>&1
	TRIAL_ODB=$(TRIAL_TOP_ODB) TRIAL_LIBS=$(TRIAL_BANK_LIB) TRIAL_OUT=$(CHECKS_OUT)/trial/rob_top \
	  $(CHECKS_OPENROAD) $(CHECKS_OUT)/trial/write_trial.tcl > $(CHECKS_OUT)/trial/rob_top.log 2>&1

# HOLD BUFFERS
# A report rather than a check: the bank's hold buffers by the endpoints that
# they delay, the SRAM and flop clock arrivals, and the SRAM input hold slack.
HOLD_BUFFERS_OUT := $(CHECKS_OUT)/hold_buffers

.PHONY: hold-buffers hold-buffers-bad
hold-buffers:
	@mkdir -p $(HOLD_BUFFERS_OUT)
	@status=0; \
	for corner in SS FF; do \
	  HOLD_BANK_DIR=$(CHECK_BANK_DIR) HOLD_CORNER=$$corner $(CHECKS_OPENROAD) scripts/hold_buffers.tcl \
	    > $(HOLD_BUFFERS_OUT)/$$corner.log 2>&1 || status=1; \
	  grep -v -E "^\[(INFO|WARNING)|^  [A-Z0-9]+[a-z0-9_]*_ASAP7" $(HOLD_BUFFERS_OUT)/$$corner.log | grep -E "^(hold|  |SRAM|flop|all|FAIL)"; \
	done; \
	exit $$status

# Buffers looked for under a prefix that names none.
hold-buffers-bad:
	@mkdir -p $(HOLD_BUFFERS_OUT)
	@if HOLD_BANK_DIR=$(CHECK_BANK_DIR) HOLD_PREFIX=nohold $(CHECKS_OPENROAD) scripts/hold_buffers.tcl \
	    > $(HOLD_BUFFERS_OUT)/bad.log 2>&1; then \
	  echo "FAIL: the hold buffer report ran without a hold buffer"; exit 1; \
	fi
	@grep -q "^FAIL hold buffers: no instance named noholdN" $(HOLD_BUFFERS_OUT)/bad.log || \
	  { cat $(HOLD_BUFFERS_OUT)/bad.log; echo "FAIL: the hold buffer report failed for another reason"; exit 1; }
	@echo "PASS: the hold buffer report fails without hold buffers"

# POWER WITH THE PLANNED SRAM POWER
# The same signoff runs with each SRAM at 1.2 mW in place of the power that
# signoff gives it. The bad input names the top's folder as the bank's.
.PHONY: power-estimate power-estimate-bad
power-estimate:
	@python3 scripts/power_estimate.py $(CHECK_BANK_DIR) $(CHECK_TOP_DIR)

power-estimate-bad:
	@if python3 scripts/power_estimate.py $(CHECK_TOP_DIR) $(CHECK_TOP_DIR) > $(CHECKS_OUT)/power_estimate_bad.log 2>&1; then \
	  echo "FAIL: the power estimate read SRAMs from the top's own cells"; exit 1; \
	fi
	@grep -q "^FAIL .*lists no fakeregfile_32x46" $(CHECKS_OUT)/power_estimate_bad.log || \
	  { cat $(CHECKS_OUT)/power_estimate_bad.log; echo "FAIL: the power estimate failed for another reason"; exit 1; }
	@echo "PASS: the power estimate finds no SRAM among the top's own cells"

# BUDGET TABLES
# The measured tables of the budgets document, written from the reports of
# flat-interfaces. Name the run that made them, as in BUDGET_RUN="ninth run".
BUDGET_TABLES = $(PYTHON_EXE) scripts/budget_tables.py
BUDGET_RUN ?=

.PHONY: budget-tables budget-tables-bad
budget-tables:
	@test -n "$(BUDGET_RUN)" || { echo "FAIL: name the run of the reports with BUDGET_RUN"; exit 1; }
	@$(BUDGET_TABLES) --run "$(BUDGET_RUN)" --output runs/flat_interfaces.rst $(INTERFACES_OUT)

# The func SS report cut off after the queue_pop setup row, as if the run had
# stopped while writing it.
budget-tables-bad:
	@rm -rf $(CHECKS_OUT)/budget_tables
	@mkdir -p $(CHECKS_OUT)/budget_tables/reports
	cp $(INTERFACES_OUT)/func_FF.txt $(INTERFACES_OUT)/shift_SS.txt $(INTERFACES_OUT)/shift_FF.txt \
	  $(CHECKS_OUT)/budget_tables/reports/
	sed '/^queue_pop  *hold/,$$d' $(INTERFACES_OUT)/func_SS.txt > $(CHECKS_OUT)/budget_tables/reports/func_SS.txt
	@grep -q "^queue_pop  *setup" $(CHECKS_OUT)/budget_tables/reports/func_SS.txt && \
	  ! grep -q "class checks" $(CHECKS_OUT)/budget_tables/reports/func_SS.txt || \
	  { echo "FAIL: the cut report was not made"; exit 1; }
	@if $(BUDGET_TABLES) --run "cut report" --output $(CHECKS_OUT)/budget_tables/flat_interfaces.rst \
	    $(CHECKS_OUT)/budget_tables/reports > $(CHECKS_OUT)/budget_tables/bad.log 2>&1; then \
	  cat $(CHECKS_OUT)/budget_tables/bad.log; echo "FAIL: the budget tables were written from a cut report"; exit 1; \
	fi
	@cat $(CHECKS_OUT)/budget_tables/bad.log
	@test ! -e $(CHECKS_OUT)/budget_tables/flat_interfaces.rst || \
	  { echo "FAIL: the budget tables left a file behind"; exit 1; }
	@grep -q "^FAIL .*/func_SS.txt: section func SS ends after line [0-9]* without its summary line" \
	  $(CHECKS_OUT)/budget_tables/bad.log || { echo "FAIL: the budget tables failed for another reason"; exit 1; }
	@echo "PASS: the budget tables reject a cut report"

# LATENCY TABLE
# Each bank's release-to-return latency in the sustained workload, on the RTL
# (signoff's bench) and on the top's final netlist (signoff's gatesim, which
# takes each bank from its RTL), from one signoff run of the top.
LATENCY_DIR ?= $(CHECK_TOP_DIR)
LATENCY_RUN ?= the top's signoff run
.PHONY: latency-table
latency-table:
	@python3 scripts/latency_table.py --format rst --source "$(LATENCY_RUN)" \
	  "RTL, Verilator=$(LATENCY_DIR)/bench/run.test=workload.log" \
	  "final netlist, Verilator, seed 1=$(LATENCY_DIR)/gatesim/final/run.test=workload.seed1.log" \
	  "final netlist, Verilator, all ones=$(LATENCY_DIR)/gatesim/final/run.test=workload.ones.log" \
	  > runs/latency_table.rst.new && mv runs/latency_table.rst.new runs/latency_table.rst || \
	  { cat runs/latency_table.rst.new; rm -f runs/latency_table.rst.new; exit 1; }
	@python3 scripts/latency_table.py "RTL=$(LATENCY_DIR)/bench/run.test=workload.log" \
	  "final netlist, seed 1=$(LATENCY_DIR)/gatesim/final/run.test=workload.seed1.log"
