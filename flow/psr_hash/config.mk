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

# Power grid
# The top's first VSS strap crosses the hash partition over its SRAM column,
# so the logic's current runs along M6 to it. At the lanes' 8.64 um M6 pitch
# the VSS drop reached 1.04% beside that column (1.0% allowed), so the hash
# partition's M6 straps are twice as dense.
export PSR_M6_PITCH = 4.32

# Clock tree
# Most registers sit behind clock gates, so the tree takes the lane's SLVT
# buffers. With the default LVT buffers its insertion delay was 218 ps at
# the slow corner, and with BUFx6f leaves and trunk it is 178 ps before the
# root pad brings it to 213 ps.
PSR_CLOCK_BUFFERS_psr_hash = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
PSR_CLOCK_TREE_BUFFER_psr_hash = BUFx6f_ASAP7_75t_SL
