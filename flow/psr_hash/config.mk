# psr_hash

export DESIGN_NAME = psr_hash
export DESIGN_NICKNAME = psr_hash

PSR_RTL ?= $(sort $(wildcard $(PSR_ROOT)/rtl/psr_hash*.sv)) \
    $(PSR_ROOT)/rtl/psr_sram.sv \
    $(PSR_ROOT)/rtl/psr_clock_gate.sv
export VERILOG_FILES = $(PSR_RTL)
export SDC_FILE = $(PSR_ROOT)/constraints/psr_hash_flow.sdc

# Outline
export PSR_DIE_WIDTH = 47.952
export PSR_DIE_HEIGHT = 176.04

include $(PSR_ROOT)/flow/common/partition.mk
