PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_DIR)/flow/rob_bank
COMMON_DIR := $(PROJECT_DIR)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = rob_bank
export DESIGN_NICKNAME = rob_bank

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/rob_bank*.sv)) \
                       $(PROJECT_DIR)/rtl/rob_sram_32x46.sv \
                       $(PROJECT_DIR)/rtl/rob_clock_gate.sv
export FUNC_SDC = $(PROJECT_DIR)/constraints/rob_bank.func.sdc
export SDC_FILE = $(COMMON_DIR)/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# The SRAM has one typical view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
