FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
FLOW_CORES = 6

# ROB_BANK
BANK_WORK = $(abspath build/rob_bank)
BANK_RESULTS = $(BANK_WORK)/results/asap7/rob_bank/base
BANK_STAMPS = $(BANK_WORK)/stamps

# The platform overwrites DONT_USE_CELLS in its own makefile, so the list is
# given on the command line. ICG is freed because the RTL instantiates it, and
# DFFHQx4 is barred because it has no scan twin.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

BANK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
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

.PHONY: bank-synth bank-floorplan bank-gpl bank-place bank-early bank-check-wrong-port FORCE
bank-synth: $(BANK_RESULTS)/1_synth.odb
bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
bank-gpl: $(BANK_RESULTS)/3_3_place_gp.odb
bank-place: $(BANK_RESULTS)/3_place.odb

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
