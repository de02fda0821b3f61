TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
TOP_WORK    ?= $(TOP_ROOT)/build/rob_top
# A variant (the flow's FLOW_VARIANT) holds a copy of the results, so that two
# ways of finishing one stage can run side by side.
TOP_VARIANT ?= base
TOP_RESULTS  = $(TOP_WORK)/results/asap7/rob_top/$(TOP_VARIANT)
TOP_LOGS     = $(TOP_WORK)/logs/asap7/rob_top/$(TOP_VARIANT)
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/rob_top/$(TOP_VARIANT)
TOP_CPUS    ?= 0-11
TOP_CORES   ?= 12

include $(TOP_ROOT)/flow/common/eco_route.mk

# BANK VIEWS
# The placed bank's abstract and one Liberty view per corner, each written in a session of its own.
# The flow closes setup on the bank's budget view, whose arcs are the bank's port
# budgets, so that the top keeps to its own share. Sign-off reads the real views.
BANK_VIEW_DIR ?= $(TOP_ROOT)/build/views
BANK_LEF      ?= $(BANK_VIEW_DIR)/rob_bank.lef
BANK_SLOW_LIB ?= $(BANK_VIEW_DIR)/rob_bank_ss_budget.lib
BANK_FAST_LIB ?= $(BANK_VIEW_DIR)/rob_bank_ff.lib
BANK_GDS      ?= $(BANK_VIEW_DIR)/rob_bank.gds
BANK_VIEWS     = $(BANK_LEF) $(BANK_SLOW_LIB) $(BANK_FAST_LIB)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. ICG is freed
# because the RTL instantiates it, and DFFHQx4 is barred because it has no
# scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/rob_top/config.mk \
  PROJECT_ROOT=$(TOP_ROOT) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_CORES) \
  BANK_LEF=$(BANK_LEF) BANK_SLOW_LIB=$(BANK_SLOW_LIB) BANK_FAST_LIB=$(BANK_FAST_LIB) \
  BANK_GDS=$(BANK_GDS) DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-place-report top-cts top-grt top-route top-eco top-eco2 top-eco-resume top-final \
  top-picture top-gds-picture top-congestion-map top-power-sources top-signoff top-clean

# STAGES
# Each stage is a file of the flow's results, rebuilt when the one before it
# is newer or when the checksums of its own inputs change (the stamps), so a
# stopped run goes on from the last stage that it finished. The bank views
# are inputs of synthesis, so a new bank rebuilds the whole top.
TOP_STAMPS = $(TOP_WORK)/stamps/$(TOP_VARIANT)
top_synth_inputs = flow/rob_top/config.mk flow/common/flow.sdc flow/rob_top/flow.sdc constraints/rob_top.func.sdc \
  $(sort $(filter-out $(wildcard $(TOP_ROOT)/rtl/rob_bank*.sv) $(TOP_ROOT)/rtl/rob_sram_32x46.sv,$(wildcard $(TOP_ROOT)/rtl/*.sv))) \
  $(BANK_VIEWS)
top_floorplan_inputs = flow/rob_top/geometry.tcl flow/rob_top/macro_place.tcl flow/rob_top/pdn.tcl flow/common/scan_swap.tcl
top_place_inputs = flow/rob_top/pins.tcl flow/rob_top/regions.tcl flow/common/scan_stitch.tcl flow/common/check_placed.tcl \
  constraints/rob_top.shift.sdc
top_cts_inputs = flow/rob_top/clock_trunk.tcl flow/common/pre_cts.tcl flow/rob_top/post_cts.tcl flow/common/post_cts.tcl
top_eco_inputs = flow/common/extract.tcl flow/rob_top/eco_repair.tcl flow/common/eco_nets.tcl
top_eco_route_inputs = flow/common/eco_route.tcl flow/common/eco_route.mk
top_final_inputs = flow/rob_top/final_rc.tcl $(BANK_GDS)

$(TOP_STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@cd $(TOP_ROOT) && md5sum $(top_$*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.md5
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE) *_ASAP7_75t_SL" do-yosys-canonicalize do-yosys do-1_synth
	$(TOP_ORFS) do-synth-report

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.md5
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.md5
	$(TOP_ORFS) do-place

# Timing repair after the tree runs in POST_CTS_TCL.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.md5
	$(TOP_ORFS) do-cts

# Global routing stops on overflow and leaves its congestion report.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell

# The routed top is extracted, and slew, capacitance, setup and hold are
# repaired on those parasitics (eco_repair.tcl). The changed nets are routed
# again (eco_route.tcl), and the result stands in for the router's 5_route.
# The margin of 20% on slew and capacitance and the setup margin cover the
# wire that the router adds to new buffers, and the setup margin also the
# change that the whole route brings elsewhere (8 ps in the fourth run).
#
# An incremental route can stop with DRT-1231 (a pin without access point)
# in a later search-and-repair pass (runs/rob_top_routing.rst). Each such
# stop names one more net to route again, at the cost of a session;
# TOP_ECO_ROUTE_TRIES incremental sessions are tried, and then every signal
# wire is removed and the repaired placement is routed whole from its guides
# (flow/common/eco_route.mk). Any other stop goes to the whole route at once.
# Six tries are allowed because the eighth run's first round stopped twice on
# nets that it had not touched, and a whole route of the sixth run's first
# round lost 65 ps against its estimates.
#
# Both rounds route only the nets that they change, so that the other wires
# stay as they were extracted. In the sixth run a first round routed whole
# moved every wire and read -52.39 ps against +12.83 ps on its estimates.
#
# The setup margin of 45 ps covers the 38 ps by which flat timing across
# both levels reads input paths worse than the top alone: flat, the port
# budgets count from the mean clock arrival over the banks' flops as well,
# which lies later than the top's own registers.
TOP_ECO_HOLD_MARGIN   = 12
TOP_ECO_SETUP_MARGIN  = 45
TOP_ECO_DESIGN_MARGIN = 20
TOP_ECO_CLOCK_SLEW    = 60
TOP_ECO_BANK_BUFFER   = BUFx12f_ASAP7_75t_R
# Outputs over this slew at the slow corner get a buffer at their pin:
# signoff's limit is 320 ps, and 30 ps of it are left for the changes that
# the incremental route brings.
TOP_ECO_DRIVER_SLEW   = 290
TOP_ECO_DRIVER_BUFFER = BUFx6f_ASAP7_75t_R
TOP_ECO_ROUTE_TRIES  ?= 6
# $(1) input stage, $(2) its SDC, $(3) output stage
top_eco_args = ECO_INPUT=$(1) ECO_INPUT_SDC=$(2) ECO_SPEF=$(TOP_RESULTS)/$(1).spef \
  ECO_OUTPUT=$(3) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  ECO_DESIGN_MARGIN=$(TOP_ECO_DESIGN_MARGIN) ECO_EXTRA_PINS=$(TOP_RESULTS)/$(3)_extra_pins.txt \
  ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_BANK_BUFFER=$(TOP_ECO_BANK_BUFFER) \
  ECO_DRIVER_SLEW=$(TOP_ECO_DRIVER_SLEW) ECO_DRIVER_BUFFER=$(TOP_ECO_DRIVER_BUFFER) \
  ECO_NETS_SCRIPT=$(TOP_ROOT)/flow/common/eco_nets.tcl

# $(1) input stage, $(2) its SDC, $(3) output stage
define top_eco_repair
$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/extract.tcl RUN_LOG_NAME_STEM=$(3)_extract \
  EXTRACT_INPUT=$(1) EXTRACT_INPUT_SDC=$(2)
$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/rob_top/eco_repair.tcl RUN_LOG_NAME_STEM=$(3)_repair \
  $(call top_eco_args,$(1),$(2),$(3))
endef

# FIRST ROUND
# On the extraction of the routed top.
$(TOP_RESULTS)/5_4_eco_placed.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/eco.md5
	$(call top_eco_repair,5_3_fillcell,5_1_grt.sdc,5_4_eco)

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_4_eco_placed.odb $(TOP_STAMPS)/eco_route.md5
	$(call eco_route_tries,$(TOP_ORFS),$(call top_eco_args,5_3_fillcell,5_1_grt.sdc,5_4_eco),$(TOP_LOGS),5_4_eco,$(TOP_RESULTS)/5_4_eco_extra_pins.txt,$(TOP_ECO_ROUTE_TRIES))

# SECOND ROUND
# On the extraction of the first round, for what its new wires cost.
$(TOP_RESULTS)/5_5_eco2_placed.odb: $(TOP_RESULTS)/5_4_eco.odb
	$(call top_eco_repair,5_4_eco,5_4_eco.sdc,5_5_eco2)

$(TOP_RESULTS)/5_5_eco2.odb: $(TOP_RESULTS)/5_5_eco2_placed.odb
	$(call eco_route_tries,$(TOP_ORFS),$(call top_eco_args,5_4_eco,5_4_eco.sdc,5_5_eco2),$(TOP_LOGS),5_5_eco2,$(TOP_RESULTS)/5_5_eco2_extra_pins.txt,$(TOP_ECO_ROUTE_TRIES))

# RESUMING A STOPPED ECO ROUTE
# eco_route_tries starts at its first try and empties the list of stopped
# pins, so a run stopped during a round's route sessions repeats every
# DRT-1231 stop before it on its restart (about an hour each on a machine
# with 2.0 GHz cores, runs/reset_mend_run.rst). top-eco-resume goes on with a
# round's route from the pins listed so far (TOP_ECO_ROUND = 5_4_eco or
# 5_5_eco2), within the same number of tries. Its sessions are the ones that
# the loop would run next, since the route repeats exactly at the pinned
# thread count. The loop is repeated here, not shared with
# flow/common/eco_route.mk, because that file is an input of the bank's ECO
# route stage and an edit would route the bank again.
TOP_ECO_ROUND ?= 5_4_eco
top_eco_round_input = $(if $(filter 5_4_eco,$(TOP_ECO_ROUND)),5_3_fillcell 5_1_grt.sdc,5_4_eco 5_4_eco.sdc)
top-eco-resume:
	@test -f $(TOP_RESULTS)/$(TOP_ECO_ROUND)_placed.odb || { echo "FAIL: no $(TOP_ECO_ROUND)_placed.odb to resume"; exit 1; }
	@test ! -f $(TOP_RESULTS)/$(TOP_ECO_ROUND).odb || { echo "FAIL: $(TOP_ECO_ROUND).odb is already routed"; exit 1; }
	@pins=$(TOP_RESULTS)/$(TOP_ECO_ROUND)_extra_pins.txt; \
	if [ -f $$pins ] && [ $$pins -ot $(TOP_RESULTS)/$(TOP_ECO_ROUND)_placed.odb ]; then \
	  echo "FAIL: $$pins is older than the round's repair"; exit 1; \
	fi; \
	try=$$(( $$(cat $$pins 2>/dev/null | wc -l) + 1 )); \
	while :; do \
	  if [ $$try = all ]; then extra=ECO_DESTROY_ALL=1; else extra=; fi; \
	  log=$(TOP_LOGS)/$(TOP_ECO_ROUND)_route_$$try.log; \
	  echo "ECO route resumed at try $$try"; \
	  if $(TOP_ORFS) run RUN_SCRIPT=$(ECO_ROUTE_SCRIPT) RUN_LOG_NAME_STEM=$(TOP_ECO_ROUND)_route_$$try \
	      $(call top_eco_args,$(word 1,$(top_eco_round_input)),$(word 2,$(top_eco_round_input)),$(TOP_ECO_ROUND)) $$extra; then \
	    echo "ECO routed at try $$try"; break; \
	  fi; \
	  if [ $$try = all ]; then echo "ECO route failed at try all"; exit 1; fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log | head -n 1); \
	  if [ -n "$$pin" ] && [ $$try -lt $(TOP_ECO_ROUTE_TRIES) ]; then \
	    echo "$$pin" >> $$pins; try=$$((try + 1)); \
	  else \
	    echo "ECO route try $$try stopped with no pin to add or no try left; routing every net"; try=all; \
	  fi; \
	done

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_5_eco2.odb
	cp $(TOP_RESULTS)/5_5_eco2.sdc $(TOP_RESULTS)/5_route.sdc
	cp $< $@

# Fill, final report and the GDS with the banks merged from their own.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.md5
	$(TOP_ORFS) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(BANK_GDS)
	$(TOP_ORFS) do-gds

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_3_fillcell.odb
top-eco: $(TOP_RESULTS)/5_4_eco.odb
top-eco2: $(TOP_RESULTS)/5_5_eco2.odb
top-final: $(TOP_RESULTS)/6_final.gds

# Slow-corner timing, utilization and a picture of the placed top.
top-place-report: top-place
	xvfb-run -a $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/rob_top/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place OR_ARGS=-gui

TOP_PICTURE ?= $(TOP_ROOT)/runs/rob_top_first_pass.png
TOP_CONGESTION_PICTURE ?= $(TOP_ROOT)/runs/rob_top_congestion.png
# The GUI draws standard cells only at about 0.25 um a pixel, so the picture
# is saved at that scale and then reduced.
TOP_PICTURE_ODB ?= $(TOP_RESULTS)/6_final.odb
top-picture:
	xvfb-run -a $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/rob_top/picture.tcl OR_ARGS=-gui \
	  RUN_LOG_NAME_STEM=picture PICTURE_ODB=$(TOP_PICTURE_ODB) PICTURE_PNG=$(TOP_WORK)/picture.png \
	  PICTURE_RESOLUTION=0.25
	convert $(TOP_WORK)/picture.png -resize 1050x -colors 64 PNG8:$(TOP_PICTURE)

# The assembled top from its final GDS, for the README.
TOP_GDS_PICTURE ?= $(TOP_ROOT)/runs/rob_top.png
top-gds-picture:
	$(or $(PYTHON_EXE),python3) $(TOP_ROOT)/scripts/gds_picture.py $(TOP_RESULTS)/6_final.gds \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef $(TOP_GDS_PICTURE)

# Overflow markers of the fifth extra iteration of global routing, the first
# report that the router writes, over the banks of the final DEF.
TOP_CONGESTION_REPORT ?= $(TOP_REPORTS)/congestion-5.rpt
TOP_CONGESTION_DEF    ?= $(TOP_RESULTS)/6_final.def
top-congestion-map:
	python3 $(TOP_ROOT)/flow/rob_top/congestion_map.py --def $(TOP_CONGESTION_DEF) --lef $(BANK_LEF) \
	  --report $(TOP_CONGESTION_REPORT) --png $(TOP_CONGESTION_PICTURE)

# The power sources of the top's sign-off configuration come from the floorplan's M9 straps.
# The generated lines replace everything from the taps comment to the end of the file.
TOP_SIGNOFF_TOML = $(TOP_ROOT)/signoff/rob_top.toml
top-power-sources:
	SOURCE_ODB=$(TOP_RESULTS)/2_floorplan.odb SOURCE_TOML=$(TOP_WORK)/power_sources.toml \
	  openroad -no_init -exit $(TOP_ROOT)/flow/rob_top/power_sources.tcl
	sed -i '/^# taps at x /,$$d' $(TOP_SIGNOFF_TOML)
	cat $(TOP_WORK)/power_sources.toml >> $(TOP_SIGNOFF_TOML)

top-signoff:
	cd $(TOP_ROOT) && signoff run signoff/rob_top.toml --out $(TOP_WORK)/signoff -j 6

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports

# FLOORPLAN CHECK
# Each level's placed database against the floorplan and scan targets, with the flow's
# settings as the flow itself resolves them.
FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA IO_PLACER_H IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS
TOP_CHECK_ODB  ?= $(TOP_RESULTS)/3_place.odb
BANK_CHECK_ODB ?= $(BANK_RESULTS)/3_place.odb
CHECK_FLOORPLAN = openroad -no_init -exit $(TOP_ROOT)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-top check-floorplan-bank check-floorplan-bad FORCE

$(TOP_WORK)/floorplan_settings.txt: FORCE
	mkdir -p $(@D)
	$(TOP_ORFS) --no-print-directory $(addprefix print-,$(FLOORPLAN_SETTINGS)) > $@

$(BANK_WORK)/floorplan_settings.txt: FORCE
	mkdir -p $(@D)
	$(BANK_FLOW) $(addprefix print-,$(FLOORPLAN_SETTINGS)) > $@

check-floorplan: check-floorplan-bank check-floorplan-top

check-floorplan-top: top-place $(TOP_WORK)/floorplan_settings.txt
	CHECK_ODB=$(TOP_CHECK_ODB) CHECK_SETTINGS=$(TOP_WORK)/floorplan_settings.txt $(CHECK_FLOORPLAN)

check-floorplan-bank: $(BANK_CHECK_ODB) $(BANK_WORK)/floorplan_settings.txt
	CHECK_ODB=$(BANK_CHECK_ODB) CHECK_SYNTH_ODB=$(BANK_RESULTS)/1_synth.odb \
	  CHECK_SETTINGS=$(BANK_WORK)/floorplan_settings.txt $(CHECK_FLOORPLAN)

# Settings that name M7 for the bank's pins, above its M6 limit and off the placed pins.
# The target passes only when the check fails on that item.
check-floorplan-bad: $(BANK_CHECK_ODB) $(BANK_WORK)/floorplan_settings.txt
	@if CHECK_ODB=$(BANK_CHECK_ODB) CHECK_SYNTH_ODB=$(BANK_RESULTS)/1_synth.odb \
	    CHECK_SETTINGS="$(BANK_WORK)/floorplan_settings.txt $(TOP_ROOT)/tests/cases/rob_bank_wrong_pin_layer.settings" \
	    $(CHECK_FLOORPLAN) > $(BANK_WORK)/check_floorplan_bad.log 2>&1; then \
	  cat $(BANK_WORK)/check_floorplan_bad.log; echo "FAIL: the floorplan check passed a wrong pin layer"; exit 1; \
	fi
	@cat $(BANK_WORK)/check_floorplan_bad.log
	@grep -q "^FAIL pin sides and layers .* on M7 (IO_PLACER_V, at most M6)" $(BANK_WORK)/check_floorplan_bad.log || \
	  { echo "FAIL: the floorplan check failed for another reason"; exit 1; }
	@echo "PASS: the floorplan check rejects the wrong pin layer"
FORCE:
