SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

BUILD := build
JOBS ?= 4

.PHONY: help ci bench bench-bank early signoff model clean-ci

help:
	@echo "make ci            CI: lock, design, bench and mutants, bank flow through global placement, early checks, floorplan check"
	@echo "make bench         testbench on the RTL through signoff (design, bench)"
	@echo "make model         Murphi models of the ordering rules"
	@echo "make bank-place    rob_bank through placement"
	@echo "make top-place     rob_top through placement"
	@echo "make signoff       every level to GDS, then signoff and the project's own checks"
	@echo "make views         hand-off views of both levels from the final databases, each read back"

# FUNCTION

bench:
	signoff run signoff/rob_top.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_top

bench-bank:
	signoff run signoff/rob_bank.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_bank

-include model/model.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/views.mk
-include scripts/checks.mk
-include tests/equivalence/equivalence.mk

ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, then signoff and the own checks,
# with independent steps side by side (scripts/signoff_all.mk). The bank's
# signoff verdict and the top's are read from build/signoff_all/summary.txt.
signoff:
	rm -rf $(BUILD)/signoff_all
	$(MAKE) --no-print-directory -k -j 4 -f scripts/signoff_all.mk summary

# TOP SYNTHESIS FOR CI
# The top's synthesis with the banks as black boxes taken from their RTL, so
# that CI can hold the top's constraints to the limits without the bank's
# views, which need its clock tree.
TOP_CI_WORK := $(abspath $(BUILD)/rob_top_ci)
TOP_CI_NETLIST := $(TOP_CI_WORK)/results/asap7/rob_top/base/1_2_yosys.v
# The black-boxed banks keep their elaborated parameter, which OpenSTA can't
# read on a cell, so the netlist for the early check drops it.
TOP_CI_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_[LR]VT_SS_nldm_*.lib.gz)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TOP_CI_SOURCES := $(sort $(wildcard $(CURDIR)/rtl/*.sv)) $(CURDIR)/sim/fakeregfile_32x46.v

.PHONY: top-synth-ci
top-synth-ci:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/rob_top/config.mk) PROJECT_ROOT=$(CURDIR) \
	  WORK_HOME=$(TOP_CI_WORK) NUM_CORES=$(JOBS) \
	  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* *_ASAP7_75t_SL' \
	  ADDITIONAL_LEFS= ADDITIONAL_LIBS= BANK_SLOW_LIB= BANK_FAST_LIB= \
	  SYNTH_BLACKBOXES=rob_bank \
	  VERILOG_FILES="$(TOP_CI_SOURCES)" \
	  do-yosys-canonicalize do-yosys
	yosys -q -p "read_liberty -lib $(TOP_CI_LIBS); read_verilog $(TOP_CI_NETLIST); \
	  setparam -unset ENTRIES t:rob_bank; write_verilog -noattr $(TOP_CI_WORK)/rob_top_early.v"
