# psr_lane

export DESIGN_NAME = psr_lane
export DESIGN_NICKNAME = psr_lane

PSR_RTL ?= $(sort $(wildcard $(PSR_ROOT)/rtl/psr_lane*.sv)) \
    $(PSR_ROOT)/rtl/psr_sram.sv \
    $(PSR_ROOT)/rtl/psr_clock_gate.sv
export VERILOG_FILES = $(PSR_RTL)
export SDC_FILE = $(PSR_ROOT)/constraints/psr_lane_flow.sdc

# Outline
# The width follows the RTL's default CANDIDATES. Each value is sized from
# its first synthesis for 48% utilization between the two SRAM columns.
PSR_CANDIDATES := $(shell sed -n 's/^ *parameter int CANDIDATES *= *\([0-9]\).*/\1/p' $(PSR_ROOT)/rtl/psr_lane.sv)
PSR_LANE_WIDTH_1 = 71.712
PSR_LANE_WIDTH_2 = 86.400
PSR_LANE_WIDTH_3 = 98.064
export PSR_DIE_WIDTH = $(PSR_LANE_WIDTH_$(PSR_CANDIDATES))
export PSR_DIE_HEIGHT = 176.04

include $(PSR_ROOT)/flow/common/partition.mk
