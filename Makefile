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

# FUNCTION

bench:
	signoff run signoff/rob_top.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_top

bench-bank:
	signoff run signoff/rob_bank.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_bank

-include model/model.mk
-include flow/flow.mk
-include flow/top.mk
-include scripts/checks.mk

ci:
	bash scripts/ci.sh
