# psr_top flow settings

export DESIGN_NAME = psr_top
export DESIGN_NICKNAME = psr_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_DIR TOP_ROOT

# Partition views
# Placed abstracts of the partitions, one Liberty file per corner.
LANE_VIEWS ?= $(TOP_ROOT)/build/psr_lane/views
HASH_VIEWS ?= $(TOP_ROOT)/build/psr_hash/views
export LANE_LEF = $(LANE_VIEWS)/psr_lane.lef
export HASH_LEF = $(HASH_VIEWS)/psr_hash.lef
export ADDITIONAL_LEFS = $(LANE_LEF) $(HASH_LEF)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/psr_lane_slow.lib $(HASH_VIEWS)/psr_hash_slow.lib

# Libraries and corners
export ASAP7_USE_VT = RVT LVT
# The top places the partitions' tap master. With the platform's RVT tap
# here, sign-off's wells item at the top credited none of the LVT taps inside
# the partitions and listed their 1,602 n-wells as untied.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/psr_lane_slow.lib $(HASH_VIEWS)/psr_hash_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/psr_lane_fast.lib $(HASH_VIEWS)/psr_hash_fast.lib

# Synthesis
# The partitions come from their Liberty views, so only the top's own RTL
# and the shared wrappers are read.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_ROOT)/rtl/psr_top.sv \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/psr_top_*.sv)) \
                       $(TOP_ROOT)/rtl/psr_reset_sync.sv \
                       $(TOP_ROOT)/rtl/psr_sync.sv \
                       $(TOP_ROOT)/rtl/psr_clock_gate.sv
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export TOP_FUNC_SDC = $(TOP_ROOT)/constraints/psr_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
# ABC maps the top with the flow's area script (strash, dch, map -B 0.9,
# then buffering and sizing), not its speed script, which rebuilds the
# logic five times over for delay (&syn2, &if -g, &synch2, &nf). The top's
# logic is shallow: its paths are set by the channels, ports and clock
# tree, not by logic depth. With the speed script the 16:1 scanout
# multiplexer of the composer took about 31 cells a bit and the top kept
# 433 of ABC's buffers through placement; with the area script run
# top-s21-e placed 11,974 cells against 12,964 in run rel-1.1, from the
# same RTL (runs/top_cells.rst).
export ABC_AREA = 1
# The kit's adder map builds counters as ripple chains of half adders (the
# 16-bit FRAMES count took 800 ps), so ABC maps the adders instead.
export ADDER_MAP_FILE =

# Floorplan
# The die follows from the partition outlines. The floorplan script places
# the partitions and the pins, and the power grid step writes the feed points.
export DIE_AREA := $(shell $(PYTHON_EXE) $(TOP_FLOW_DIR)/outline.py $(LANE_LEF) $(HASH_LEF))
export CORE_AREA := $(shell $(PYTHON_EXE) $(TOP_FLOW_DIR)/outline.py --core $(LANE_LEF) $(HASH_LEF))
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export TOP_PIN_FILE = $(TOP_FLOW_DIR)/pins/psr_top.pins
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/power_sources.tcl

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/before_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair_placed.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The partitions are taken off the clock net for the tree and driven from a
# branch of their own afterwards. Timing repair follows in the hook, once the
# port budgets count from the built tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/before_clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/after_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc

# Routing
# Signals stay on M2 to M7, M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/after_global_route.tcl

# Finishing
# The partitions' GDS is merged once they are routed. Until then their cells
# stay empty in the top's GDS, and the final target says so.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/before_final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
TOP_LANE_GDS = $(wildcard $(TOP_ROOT)/build/psr_lane/results/asap7/psr_lane/base/6_final.gds)
TOP_HASH_GDS = $(wildcard $(TOP_ROOT)/build/psr_hash/results/asap7/psr_hash/base/6_final.gds)
export ADDITIONAL_GDS = $(TOP_LANE_GDS) $(TOP_HASH_GDS)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(TOP_LANE_GDS),,|psr_lane)$(if $(TOP_HASH_GDS),,|psr_hash)

# First global route
# It starts from the placed database, ahead of the clock tree, to judge the
# channels. The step runs in the flow's environment like the stock steps.
.PHONY: do-psr_top_grt
do-psr_top_grt:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	($(TIME_CMD) $(OPENROAD_CMD) -no_splash $(TOP_FLOW_DIR)/global_route.tcl \
		-metrics $(LOG_DIR)/3_grt_check.json) 2>&1 | tee $(abspath $(LOG_DIR)/3_grt_check.log)
