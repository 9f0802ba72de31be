# Partition back-end settings

# Clock tree
# Timing repair runs in the hook after the tree, once the SRAMs are back on
# the tree and the port budgets follow the registers' mean arrival.
export PRE_CTS_TCL = $(PSR_ROOT)/flow/common/before_clock_tree.tcl
export POST_CTS_TCL = $(PSR_ROOT)/flow/common/after_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf clusters stay small. With 50 registers over 50 um, a routed leaf
# took 80 ps at the slow corner and the skew doubled from its estimate.
# The tree builder cuts every gated net into leaves of at most 15 registers
# below one root buffer, so those leaves and the trunk take the small tree
# buffer. A BUFx24 there drew three quarters of its power in its own
# internal energy while driving about 10 fF.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 20 \
    -repair_clock_nets $(if $(PSR_CLOCK_BUFFERS),-buf_list {$(PSR_CLOCK_BUFFERS)}) \
    $(if $(PSR_CLOCK_TREE_BUFFER),-sink_buffer_max_cap_derate 0.03 \
        -sink_clustering_buffer $(PSR_CLOCK_TREE_BUFFER) -tree_buf $(PSR_CLOCK_TREE_BUFFER))
export CTS_SNAPSHOTS = 1

# Insertion delay
# The top delivers clk early by PSR_CLOCK_LATENCY. A tree that is short by
# more than the tolerance is padded at its root. The lane's registers sit
# behind clock gates, so its tree needs SLVT buffers to stay near 200 ps
# (230 ps with LVT).
export PSR_CLOCK_LATENCY = 200
export PSR_CLOCK_LATENCY_TOLERANCE = 15
export PSR_CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
PSR_CLOCK_BUFFERS_psr_lane = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export PSR_CLOCK_BUFFERS = $(PSR_CLOCK_BUFFERS_$(DESIGN_NAME))
PSR_CLOCK_TREE_BUFFER_psr_lane = BUFx6f_ASAP7_75t_SL
export PSR_CLOCK_TREE_BUFFER = $(PSR_CLOCK_TREE_BUFFER_$(DESIGN_NAME))

# Clock gates are split to at most this many registers each, so that every
# gated branch needs only two levels of tree.
export PSR_GATE_SINKS = 48

# Timing repair after the tree and at global route
# Flat timing of the top reads hold inside a partition up to 6 ps worse than
# the partition alone, and extraction moves hold by a few ps more. The setup
# margin is set by the hooks, because the floorplan's repair reads
# SETUP_SLACK_MARGIN too.
export HOLD_SLACK_MARGIN = 12

# Routing
export PSR_ROUTE_SETUP_MARGIN = 25
export PSR_ROUTE_SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(PSR_ROOT)/flow/common/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PSR_ROOT)/flow/common/route_report.tcl

# Finishing
export POST_FINAL_REPORT_TCL = $(PSR_ROOT)/flow/common/final_report.tcl
export GDS_ALLOW_EMPTY = fakeram.*
