FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
FLOW_CORES = 12
BANK_CPUS ?= 0-11

include $(dir $(lastword $(MAKEFILE_LIST)))common/eco_route.mk

# ROB_BANK
BANK_WORK = $(abspath build/rob_bank)
BANK_RESULTS = $(BANK_WORK)/results/asap7/rob_bank/base
BANK_STAMPS = $(BANK_WORK)/stamps

# The platform overwrites DONT_USE_CELLS in its own makefile, so the list is
# given on the command line. ICG is freed because the RTL instantiates it, and
# DFFHQx4 is barred because it has no scan twin.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

BANK_FLOW = taskset -c $(BANK_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/rob_bank/config.mk) \
	WORK_HOME=$(BANK_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(BANK_DONT_USE)'

bank_synth_inputs = flow/rob_bank/config.mk flow/rob_bank/synth.mk flow/common/flow.sdc constraints/rob_bank.func.sdc \
	$(sort $(wildcard rtl/rob_bank*.sv)) rtl/rob_sram_32x46.sv rtl/rob_clock_gate.sv
bank_floorplan_inputs = flow/rob_bank/floorplan.mk flow/common/scan_swap.tcl \
	flow/rob_bank/macro_place.tcl flow/rob_bank/pdn.tcl
bank_place_inputs = flow/rob_bank/place.mk flow/rob_bank/pins.tcl flow/common/scan_stitch.tcl \
	flow/common/check_placed.tcl constraints/rob_bank.func.sdc constraints/rob_bank.shift.sdc
bank_cts_inputs = flow/rob_bank/cts.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl
bank_grt_inputs = flow/rob_bank/route.mk
bank_eco_inputs = flow/common/eco_hold.tcl flow/common/eco_nets.tcl flow/common/extract.tcl
bank_eco_route_inputs = flow/common/eco_route.tcl flow/common/eco_route.mk
bank_views_inputs = flow/common/write_views.tcl flow/common/flow.sdc constraints/rob_bank.func.sdc flow/flow.mk

# Each stamp holds the checksums of a stage's inputs and is rewritten only
# when they change, so a stage reruns on a change of content, not of date.
$(BANK_STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(bank_$*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BANK_RESULTS)/1_synth.odb: $(BANK_STAMPS)/synth.md5
	$(BANK_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	$(BANK_FLOW) do-synth-report

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/1_synth.odb $(BANK_STAMPS)/floorplan.md5
	$(BANK_FLOW) do-floorplan

# Global placement ends with the placed-design check (POST_GLOBAL_PLACE_TCL).
$(BANK_RESULTS)/3_3_place_gp.odb: $(BANK_RESULTS)/2_floorplan.odb $(BANK_STAMPS)/place.md5
	$(BANK_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/3_3_place_gp.odb
	$(BANK_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing repair after the tree runs in POST_CTS_TCL.
$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb $(BANK_STAMPS)/cts.md5
	$(BANK_FLOW) do-cts

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb $(BANK_STAMPS)/grt.md5
	$(BANK_FLOW) do-5_1_grt

$(BANK_RESULTS)/5_3_fillcell.odb: $(BANK_RESULTS)/5_1_grt.odb
	$(BANK_FLOW) do-5_2_route do-5_3_fillcell

# Hold is repaired once more on extracted parasitics (eco_hold.tcl), and the
# changed nets and their neighbours' are routed again in sessions of their
# own (eco_route.mk). The result stands in for the router's 5_route.
# Extraction after detailed routing read fast-corner hold 7 ps below the
# global-route estimate, so the repair aims at 15 ps to keep 10 ps at the end
# for flat timing at the top.
BANK_ECO_HOLD_MARGIN = 15
BANK_ECO_EXTRA_PINS = $(BANK_RESULTS)/5_4_eco_extra_pins.txt
BANK_ECO_DESIGN_MARGIN = 10
BANK_ECO_ARGS = ECO_INPUT=5_3_fillcell ECO_INPUT_SDC=5_1_grt.sdc ECO_SPEF=$(BANK_RESULTS)/5_3_fillcell.spef \
	ECO_DESIGN_MARGIN=$(BANK_ECO_DESIGN_MARGIN) ECO_CLOCK_SLEW=60 \
	ECO_OUTPUT=5_4_eco ECO_HOLD_MARGIN=$(BANK_ECO_HOLD_MARGIN) ECO_EXTRA_PINS=$(BANK_ECO_EXTRA_PINS) \
	ECO_NETS_SCRIPT=$(abspath flow/common/eco_nets.tcl)
BANK_ECO_ROUTE_TRIES = 3

$(BANK_RESULTS)/5_4_eco_placed.odb: $(BANK_RESULTS)/5_3_fillcell.odb $(BANK_STAMPS)/eco.md5
	$(BANK_FLOW) run RUN_SCRIPT=$(abspath flow/common/extract.tcl) RUN_LOG_NAME_STEM=5_4_extract \
	  EXTRACT_INPUT=5_3_fillcell EXTRACT_INPUT_SDC=5_1_grt.sdc
	$(BANK_FLOW) run RUN_SCRIPT=$(abspath flow/common/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  $(BANK_ECO_ARGS)

$(BANK_RESULTS)/5_4_eco.odb: $(BANK_RESULTS)/5_4_eco_placed.odb $(BANK_STAMPS)/eco_route.md5
	$(call eco_route_tries,$(BANK_FLOW),$(BANK_ECO_ARGS),$(BANK_WORK)/logs/asap7/rob_bank/base,5_4_eco,$(BANK_ECO_EXTRA_PINS),$(BANK_ECO_ROUTE_TRIES))

$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_4_eco.odb
	cp $(BANK_RESULTS)/5_4_eco.sdc $(BANK_RESULTS)/5_route.sdc
	cp $< $@

# The final report extracts the parasitics (6_final.spef) and writes the
# netlist and DEF that the GDS is streamed from.
$(BANK_RESULTS)/6_final.odb: $(BANK_RESULTS)/5_route.odb
	$(BANK_FLOW) do-finish

$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/6_final.odb
	$(BANK_FLOW) do-gds

# VIEWS
# Each Liberty view is written by an OpenROAD run with its corner alone. The
# abstract comes from the slow run. The pin limit on the data inputs is the
# edge that the constraints' BUFx4 gives into 20 fF at SS (82 ps rising,
# 63 ps falling).
BANK_VIEW_FOLDER = $(abspath build/views)
BANK_INPUT_TRANSITION = 80
BANK_VIEW_RUN = $(BANK_FLOW) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
	VIEW_ODB=$(BANK_RESULTS)/6_final.odb VIEW_SPEF=$(BANK_RESULTS)/6_final.spef \
	VIEW_FLOW_SDC=$(abspath flow/common/flow.sdc) VIEW_DIR=$(BANK_VIEW_FOLDER) \
	VIEW_PIN_LIMITS=1 VIEW_INPUT_TRANSITION=$(BANK_INPUT_TRANSITION)

# The slow run also writes the budget view that the top's flow closes on.
$(BANK_VIEW_FOLDER)/rob_bank_ss.lib $(BANK_VIEW_FOLDER)/rob_bank_ss_budget.lib $(BANK_VIEW_FOLDER)/rob_bank.lef &: \
		$(BANK_RESULTS)/6_final.odb $(BANK_STAMPS)/views.md5
	$(BANK_VIEW_RUN) VIEW_CORNER=ss VIEW_LEF=1 VIEW_BUDGET_LIB=1 RUN_LOG_NAME_STEM=views_ss

$(BANK_VIEW_FOLDER)/rob_bank_%.lib: $(BANK_RESULTS)/6_final.odb $(BANK_STAMPS)/views.md5
	$(BANK_VIEW_RUN) VIEW_CORNER=$* RUN_LOG_NAME_STEM=views_$*

$(BANK_VIEW_FOLDER)/rob_bank.gds: $(BANK_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(BANK_VIEW_FOLDER)/rob_bank.v: $(BANK_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(BANK_RESULTS)/6_final.v $@

$(BANK_VIEW_FOLDER)/rob_bank.spef: $(BANK_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(BANK_RESULTS)/6_final.spef $@

# The view constraints are the project's own, evaluated on the final layout
# at the slow corner and written out flat, so that they read without the
# sign-off installation's sdc.tcl. Each run also records the slack at every
# port, which the read-back must find again with the written file.
bank_sdc_func_inputs = flow/common/write_view_sdc.tcl constraints/rob_bank.func.sdc /opt/signoff/sdc.tcl
bank_sdc_shift_inputs = flow/common/write_view_sdc.tcl constraints/rob_bank.shift.sdc /opt/signoff/sdc.tcl
bank_port_slack = $(BANK_RESULTS)/6_final_port_slack_$(1).txt
BANK_VIEW_SDC_RUN = $(BANK_FLOW) run RUN_SCRIPT=$(abspath flow/common/write_view_sdc.tcl) \
	VIEW_ODB=$(BANK_RESULTS)/6_final.odb VIEW_SPEF=$(BANK_RESULTS)/6_final.spef

$(BANK_VIEW_FOLDER)/rob_bank.sdc $(call bank_port_slack,func) &: $(BANK_RESULTS)/6_final.odb $(BANK_STAMPS)/sdc_func.md5
	@mkdir -p $(BANK_VIEW_FOLDER)
	$(BANK_VIEW_SDC_RUN) VIEW_SDC_SOURCE=$(abspath constraints/rob_bank.func.sdc) VIEW_SDC=$(BANK_VIEW_FOLDER)/rob_bank.sdc \
	  VIEW_SLACK=$(call bank_port_slack,func) RUN_LOG_NAME_STEM=view_sdc_func

$(BANK_VIEW_FOLDER)/rob_bank.shift.sdc $(call bank_port_slack,shift) &: $(BANK_RESULTS)/6_final.odb $(BANK_STAMPS)/sdc_shift.md5
	@mkdir -p $(BANK_VIEW_FOLDER)
	$(BANK_VIEW_SDC_RUN) VIEW_SDC_SOURCE=$(abspath constraints/rob_bank.shift.sdc) VIEW_SDC=$(BANK_VIEW_FOLDER)/rob_bank.shift.sdc \
	  VIEW_SLACK=$(call bank_port_slack,shift) RUN_LOG_NAME_STEM=view_sdc_shift

.PHONY: bank-synth bank-floorplan bank-gpl bank-place bank-cts bank-grt bank-route bank-eco bank-final bank-gds \
	bank-views bank-picture bank-signoff bank-early bank-check-wrong-port FORCE
bank-synth: $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-gpl: $(BANK_RESULTS)/3_3_place_gp.odb
bank-place: $(BANK_RESULTS)/3_place.odb
bank-cts: $(BANK_RESULTS)/4_cts.odb
bank-grt: $(BANK_RESULTS)/5_1_grt.odb
bank-route: $(BANK_RESULTS)/5_3_fillcell.odb
bank-eco: $(BANK_RESULTS)/5_route.odb
bank-final: $(BANK_RESULTS)/6_final.odb
bank-gds: $(BANK_RESULTS)/6_final.gds
bank-views: $(addprefix $(BANK_VIEW_FOLDER)/,rob_bank.lef rob_bank.gds rob_bank_ss.lib rob_bank_ss_budget.lib rob_bank_tt.lib \
	rob_bank_ff.lib rob_bank.v rob_bank.spef rob_bank.sdc rob_bank.shift.sdc)

# Layout picture for the run record
BANK_PICTURE ?= runs/rob_bank_first_pass.png
bank-picture: $(BANK_RESULTS)/6_final.odb
	PICTURE_ODB=$< PICTURE_PNG=$(abspath $(BANK_PICTURE)) PICTURE_WIDTH=480 \
	  xvfb-run -a openroad -gui -no_splash $(abspath flow/rob_bank/picture.tcl)

bank-signoff: $(BANK_RESULTS)/6_final.gds
	signoff run signoff/rob_bank.toml --out $(BANK_WORK)/signoff -j $(FLOW_CORES)

bank-early: $(BANK_RESULTS)/3_3_place_gp.odb
	signoff run signoff/rob_bank.toml --early $< --out $(BANK_WORK)/early

# The check must reject a constraint file with a port name that matches
# nothing. The target passes only when the check fails for that reason.
bank-check-wrong-port: $(BANK_RESULTS)/3_3_place_gp.odb
	@if $(BANK_FLOW) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) \
	    RUN_LOG_NAME_STEM=check_wrong_port \
	    CHECK_ODB=$(BANK_RESULTS)/3_3_place_gp.odb \
	    CHECK_SDC=$(abspath tests/cases/rob_bank_wrong_port.sdc); then \
	  echo "FAIL: the check passed a constraint that matches nothing"; exit 1; \
	fi
	@grep -q "CHECK FAIL: .*get_ports alloc_sector matches nothing" \
	    $(BANK_WORK)/logs/asap7/rob_bank/base/check_wrong_port.log || \
	  { echo "FAIL: the check failed for another reason"; exit 1; }
	@echo "PASS: the check rejects the unmatched port name"

FORCE:
