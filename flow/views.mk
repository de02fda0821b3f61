# HAND-OFF VIEWS
# The bank's own view rules are in flow/flow.mk.
VIEW_FOLDER  ?= $(abspath build/views)
VIEW_CPUS    ?= 12-14
VIEW_THREADS ?= 2
VIEW_JOBS    ?= 2
VIEW_CORNERS  = ss tt ff
VIEW_MODES    = func shift

BANK_VIEW_FILES = $(addprefix $(BANK_VIEW_FOLDER)/,rob_bank.gds rob_bank.lef $(VIEW_CORNERS:%=rob_bank_%.lib) \
	rob_bank.v rob_bank.spef rob_bank.sdc rob_bank.shift.sdc)
TOP_VIEW_FILES = $(addprefix $(VIEW_FOLDER)/,rob_top.gds rob_top.lef $(VIEW_CORNERS:%=rob_top_%.lib) \
	rob_top.v $(VIEW_CORNERS:%=rob_top_%.spef) rob_top.sdc rob_top.shift.sdc)

# TOP TIMING MODEL AND ABSTRACT
# Written as the bank's are (write_views.tcl), one OpenROAD run a corner. Each
# run reads the bank's model of its own corner in place of the slow one that
# the top's flow config names.
top_view_inputs = flow/common/write_views.tcl flow/common/flow.sdc constraints/rob_top.func.sdc
TOP_VIEW_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
	VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	VIEW_FLOW_SDC=$(abspath flow/common/flow.sdc) VIEW_DIR=$(VIEW_FOLDER)
TOP_VIEW_MODELS = $(VIEW_FOLDER)/rob_top.lef $(VIEW_CORNERS:%=$(VIEW_FOLDER)/rob_top_%.lib)

$(TOP_VIEW_MODELS): TOP_CPUS = $(VIEW_CPUS)
$(TOP_VIEW_MODELS): TOP_CORES = $(VIEW_THREADS)

$(VIEW_FOLDER)/rob_top_ss.lib $(VIEW_FOLDER)/rob_top.lef &: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
		$(BANK_VIEW_FOLDER)/rob_bank_ss.lib $(top_view_inputs)
	$(TOP_VIEW_RUN) VIEW_CORNER=ss VIEW_LEF=1 ADDITIONAL_LIBS=$(BANK_VIEW_FOLDER)/rob_bank_ss.lib RUN_LOG_NAME_STEM=views_ss

$(VIEW_FOLDER)/rob_top_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
		$(BANK_VIEW_FOLDER)/rob_bank_%.lib $(top_view_inputs)
	$(TOP_VIEW_RUN) VIEW_CORNER=$* ADDITIONAL_LIBS=$(BANK_VIEW_FOLDER)/rob_bank_$*.lib RUN_LOG_NAME_STEM=views_$*

# TOP LAYOUT, NETLIST AND PARASITICS
# The kit has one RC rule set for every corner, so each corner's SPEF is a
# copy of the one extraction of the final report.
$(VIEW_FOLDER)/rob_top.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_FOLDER)/rob_top.v: $(TOP_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_FOLDER)/rob_top_%.spef: $(TOP_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# TOP CONSTRAINTS
# Written as the bank's are (write_view_sdc.tcl), over the bank's slow model,
# each with the slack at every port for the read-back.
top_port_slack = $(TOP_RESULTS)/6_final_port_slack_$(1).txt
top_sdc_inputs = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(BANK_VIEW_FOLDER)/rob_bank_ss.lib \
	flow/common/write_view_sdc.tcl /opt/signoff/sdc.tcl
TOP_VIEW_SDC_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_view_sdc.tcl) \
	VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
	ADDITIONAL_LIBS=$(BANK_VIEW_FOLDER)/rob_bank_ss.lib
TOP_VIEW_SDC = $(VIEW_FOLDER)/rob_top.sdc $(VIEW_FOLDER)/rob_top.shift.sdc $(call top_port_slack,func) $(call top_port_slack,shift)

$(TOP_VIEW_SDC): TOP_CPUS = $(VIEW_CPUS)
$(TOP_VIEW_SDC): TOP_CORES = $(VIEW_THREADS)

$(VIEW_FOLDER)/rob_top.sdc $(call top_port_slack,func) &: constraints/rob_top.func.sdc $(top_sdc_inputs)
	@mkdir -p $(VIEW_FOLDER)
	$(TOP_VIEW_SDC_RUN) VIEW_SDC_SOURCE=$(abspath constraints/rob_top.func.sdc) VIEW_SDC=$(VIEW_FOLDER)/rob_top.sdc \
	  VIEW_SLACK=$(call top_port_slack,func) RUN_LOG_NAME_STEM=view_sdc_func

$(VIEW_FOLDER)/rob_top.shift.sdc $(call top_port_slack,shift) &: constraints/rob_top.shift.sdc $(top_sdc_inputs)
	@mkdir -p $(VIEW_FOLDER)
	$(TOP_VIEW_SDC_RUN) VIEW_SDC_SOURCE=$(abspath constraints/rob_top.shift.sdc) VIEW_SDC=$(VIEW_FOLDER)/rob_top.shift.sdc \
	  VIEW_SLACK=$(call top_port_slack,shift) RUN_LOG_NAME_STEM=view_sdc_shift

# READ BACK
# Each read writes PASS and FAIL lines into a log of its own.
VIEW_LOGS     ?= $(abspath build/views_read)
VIEW_BAD_LOGS ?= $(abspath build/views_read_bad)
FLOW_HOME     ?= /opt/orfs/flow
PYTHON_EXE    ?= python3
READ_TIMEOUT  ?= 1800
READ_OPENROAD = taskset -c $(VIEW_CPUS) timeout $(READ_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit $(abspath scripts/read_library_views.tcl)
READ_STA      = taskset -c $(VIEW_CPUS) timeout $(READ_TIMEOUT) sta -no_init -no_splash -threads 1 -exit $(abspath scripts/read_timing_views.tcl)
READ_GDS      = taskset -c $(VIEW_CPUS) timeout $(READ_TIMEOUT) $(PYTHON_EXE) $(abspath scripts/read_gds_view.py)
SRAM_LIB      = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib

# A read passes only with its closing verdict of no failures, so one that
# stops or times out fails.
# $(1) log name, $(2) command
define read_view
@mkdir -p $(VIEW_LOGS)
@status=0; $(2) > $(VIEW_LOGS)/$(1).log 2>&1 || status=1; \
grep -E "^(PASS|FAIL) " $(VIEW_LOGS)/$(1).log | sed -E "s/^(PASS|FAIL) /\1 $(1): /"; \
if [ $$status = 1 ] || ! grep -q -E "^PASS .*: 0 failed" $(VIEW_LOGS)/$(1).log; then \
  echo "FAIL $(1): the read did not pass, see $(VIEW_LOGS)/$(1).log"; exit 1; \
fi
endef

READ_TARGETS = views-read-top-library views-read-bank-library views-read-top-gds views-read-bank-gds \
	$(foreach level,top bank,$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),views-read-$(level)-$(corner)-$(mode))))

.PHONY: views views-top views-read views-bad $(READ_TARGETS)

views-top: $(TOP_VIEW_FILES)

# A read that did not run leaves no log, and counts as a failure.
views: bank-views views-top
	@rm -rf $(VIEW_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(VIEW_JOBS) views-read || status=1; \
	logs=$$(ls $(VIEW_LOGS)/*.log 2>/dev/null | wc -l); \
	passed=$$(cat $(VIEW_LOGS)/*.log 2>/dev/null | grep -c "^PASS "); \
	failed=$$(cat $(VIEW_LOGS)/*.log 2>/dev/null | grep -c "^FAIL "); \
	echo "read back in $$(( $$(date +%s) - start )) s, logs in $(VIEW_LOGS)"; \
	if [ $$status = 0 ] && [ $$failed = 0 ] && [ $$logs = $(words $(READ_TARGETS)) ]; then \
	  echo "VIEWS PASS: $$passed checks in $$logs reads"; \
	else \
	  echo "VIEWS FAIL: $$failed failed checks, $$logs of $(words $(READ_TARGETS)) reads logged"; exit 1; \
	fi

views-read: $(READ_TARGETS)

views-read-top-library: $(TOP_VIEW_FILES)
	$(call read_view,top_library,READ_DESIGN=rob_top READ_LEF=$(VIEW_FOLDER)/rob_top.lef \
	  READ_LIBS="$(VIEW_CORNERS:%=$(VIEW_FOLDER)/rob_top_%.lib)" $(READ_OPENROAD))

views-read-bank-library: $(BANK_VIEW_FILES)
	$(call read_view,bank_library,READ_DESIGN=rob_bank READ_LEF=$(BANK_VIEW_FOLDER)/rob_bank.lef \
	  READ_LIBS="$(VIEW_CORNERS:%=$(BANK_VIEW_FOLDER)/rob_bank_%.lib)" $(READ_OPENROAD))

# The kit has no layout for the SRAM, so the GDS places it by name only.
views-read-top-gds: $(TOP_VIEW_FILES)
	$(call read_view,top_gds,$(READ_GDS) $(VIEW_FOLDER)/rob_top.gds --top rob_top --lef $(VIEW_FOLDER)/rob_top.lef \
	  --cell rob_bank=8 --cell fakeregfile_32x46=56 --external fakeregfile_32x46)

views-read-bank-gds: $(BANK_VIEW_FILES)
	$(call read_view,bank_gds,$(READ_GDS) $(BANK_VIEW_FOLDER)/rob_bank.gds --top rob_bank --lef $(BANK_VIEW_FOLDER)/rob_bank.lef \
	  --cell fakeregfile_32x46=7 --external fakeregfile_32x46)

# The top links the banks to their model of the same corner. Each level's
# own model is read after the link, to compare its pins with the netlist's
# ports. The bank's one SPEF serves every corner. At SS, the corner that the
# constraints were written at, the slack at every port must be the one that
# the project's constraints gave.
view_sdc = $(1)$(if $(filter shift,$(2)),.shift).sdc

# $(1) corner, $(2) mode
define read_timing_rules
views-read-top-$(1)-$(2): $$(TOP_VIEW_FILES) $$(BANK_VIEW_FILES) $(if $(filter ss,$(1)),$$(call top_port_slack,$(2)))
	$$(call read_view,top_$(1)_$(2),READ_DESIGN=rob_top READ_CORNER=$(1) READ_MODE=$(2) \
	  READ_NETLIST=$$(VIEW_FOLDER)/rob_top.v READ_SPEF=$$(VIEW_FOLDER)/rob_top_$(1).spef \
	  READ_SDC=$$(VIEW_FOLDER)/$$(call view_sdc,rob_top,$(2)) READ_LIBS=$$(BANK_VIEW_FOLDER)/rob_bank_$(1).lib \
	  READ_MODEL=$$(VIEW_FOLDER)/rob_top_$(1).lib $(if $(filter ss,$(1)),READ_SLACK=$$(call top_port_slack,$(2))) $$(READ_STA))

views-read-bank-$(1)-$(2): $$(BANK_VIEW_FILES) $(if $(filter ss,$(1)),$$(call bank_port_slack,$(2)))
	$$(call read_view,bank_$(1)_$(2),READ_DESIGN=rob_bank READ_CORNER=$(1) READ_MODE=$(2) \
	  READ_NETLIST=$$(BANK_VIEW_FOLDER)/rob_bank.v READ_SPEF=$$(BANK_VIEW_FOLDER)/rob_bank.spef \
	  READ_SDC=$$(BANK_VIEW_FOLDER)/$$(call view_sdc,rob_bank,$(2)) READ_LIBS=$$(SRAM_LIB) \
	  READ_MODEL=$$(BANK_VIEW_FOLDER)/rob_bank_$(1).lib $(if $(filter ss,$(1)),READ_SLACK=$$(call bank_port_slack,$(2))) $$(READ_STA))
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call read_timing_rules,$(corner),$(mode)))))

# BAD INPUTS
# Each read must fail on its bad input, and for the expected reason:
#   bank_wrong_port      bank constraints with a budget on alloc_sector, a port of the top only
#   bank_cut_spef        the bank's SPEF cut off halfway
#   bank_wrong_corner    the bank's TT model renamed as its SS model
#   top_unmerged_gds     the top's GDS with the bank's layout taken out
#   bank_outside_source  the bank's constraints sourcing the sign-off installation's sdc.tcl
#   bank_moved_budget    the bank's constraints with the alloc_valid setup budget 1 ps later
# $(1) log name, $(2) expected line, $(3) command
define read_view_fails
@mkdir -p $(VIEW_BAD_LOGS)
@if $(3) > $(VIEW_BAD_LOGS)/$(1).log 2>&1; then \
  grep -E "^(PASS|FAIL) " $(VIEW_BAD_LOGS)/$(1).log; echo "FAIL $(1): the read passed a bad input"; exit 1; \
fi
@grep -E "^FAIL " $(VIEW_BAD_LOGS)/$(1).log
@grep -q -E "$(2)" $(VIEW_BAD_LOGS)/$(1).log || { echo "FAIL $(1): the read failed for another reason"; exit 1; }
@echo "PASS $(1): the read rejects the bad input"
endef

BAD_PORT_LINE   = ^FAIL constraints .*rob_bank_wrong_port.sdc read without warnings: 1, first Warning [0-9]+: .*port 'alloc_sector' not found
BAD_SPEF_LINE   = ^FAIL every net with a load is annotated: [1-9][0-9]* drivers without parasitics
BAD_CORNER_LINE = ^FAIL model ss at 0.70 V, 25.0 C, kit corner 0.63 V, 100 C
BAD_GDS_LINE    = ^FAIL cells referenced without layout: .*of which not expected: rob_bank
BAD_SOURCE_LINE = ^FAIL constraints source no file outside .*: 1 sourced \(/opt/signoff/sdc.tcl\)
BAD_BUDGET_LINE = ^FAIL slack at every port within 0.1 ps of the project's constraints: .*, 1 differ \(alloc_valid:setup:
BANK_READ_SS = READ_DESIGN=rob_bank READ_CORNER=ss READ_MODE=func READ_NETLIST=$(BANK_VIEW_FOLDER)/rob_bank.v \
	READ_LIBS=$(SRAM_LIB) READ_MODEL=$(BANK_VIEW_FOLDER)/rob_bank_ss.lib

views-bad: $(BANK_VIEW_FILES) $(TOP_VIEW_FILES) $(call bank_port_slack,func)
	@rm -rf $(VIEW_BAD_LOGS)
	$(call read_view_fails,bank_wrong_port,$(BAD_PORT_LINE), \
	  $(BANK_READ_SS) READ_SPEF=$(BANK_VIEW_FOLDER)/rob_bank.spef READ_SDC=tests/cases/rob_bank_wrong_port.sdc $(READ_STA))
	@head -c $$(( $$(stat -c %s $(BANK_VIEW_FOLDER)/rob_bank.spef) / 2 )) $(BANK_VIEW_FOLDER)/rob_bank.spef > $(VIEW_BAD_LOGS)/rob_bank_cut.spef
	$(call read_view_fails,bank_cut_spef,$(BAD_SPEF_LINE), \
	  $(BANK_READ_SS) READ_SPEF=$(VIEW_BAD_LOGS)/rob_bank_cut.spef READ_SDC=$(BANK_VIEW_FOLDER)/rob_bank.sdc $(READ_STA))
	@sed "s/^library (rob_bank_tt)/library (rob_bank_ss)/" $(BANK_VIEW_FOLDER)/rob_bank_tt.lib > $(VIEW_BAD_LOGS)/rob_bank_ss.lib
	$(call read_view_fails,bank_wrong_corner,$(BAD_CORNER_LINE), \
	  READ_DESIGN=rob_bank READ_LEF=$(BANK_VIEW_FOLDER)/rob_bank.lef READ_LIBS=$(VIEW_BAD_LOGS)/rob_bank_ss.lib $(READ_OPENROAD))
	$(call read_view_fails,top_unmerged_gds,$(BAD_GDS_LINE), \
	  $(READ_GDS) $(VIEW_FOLDER)/rob_top.gds --top rob_top --lef $(VIEW_FOLDER)/rob_top.lef \
	  --cell rob_bank=8 --cell fakeregfile_32x46=56 --external fakeregfile_32x46 --drop-layout rob_bank)
	@sed "1a source /opt/signoff/sdc.tcl" $(BANK_VIEW_FOLDER)/rob_bank.sdc > $(VIEW_BAD_LOGS)/rob_bank_outside_source.sdc
	$(call read_view_fails,bank_outside_source,$(BAD_SOURCE_LINE), \
	  $(BANK_READ_SS) READ_SPEF=$(BANK_VIEW_FOLDER)/rob_bank.spef READ_SDC=$(VIEW_BAD_LOGS)/rob_bank_outside_source.sdc $(READ_STA))
	@sed -E "s/^set_input_delay 700\.0000 (.* -max .*\[get_ports \{alloc_valid\}\])$$/set_input_delay 701.0000 \1/" \
	  $(BANK_VIEW_FOLDER)/rob_bank.sdc > $(VIEW_BAD_LOGS)/rob_bank_moved_budget.sdc
	$(call read_view_fails,bank_moved_budget,$(BAD_BUDGET_LINE), \
	  $(BANK_READ_SS) READ_SPEF=$(BANK_VIEW_FOLDER)/rob_bank.spef READ_SDC=$(VIEW_BAD_LOGS)/rob_bank_moved_budget.sdc \
	  READ_SLACK=$(call bank_port_slack,func) $(READ_STA))
