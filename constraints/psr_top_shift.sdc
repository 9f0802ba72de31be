# psr_top scan shift mode

# Clocks
# The tester drives both clock pins at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift mode holds test_mode and scan_en high, which bypasses the reset
# synchronizers, opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# A partition's view holds one delay an arc, close to its latest path. On
# their own, the partitions' earliest paths from the clock reach an output
# with one register behind it at 0.864 of its view's arc or more (0.88 at
# the median, scripts/view_arcs.py), so the views' arcs get an early derate
# of 0.86. Flat timing has no views, and an empty list would derate every
# cell.
set partition_views [get_lib_cells -quiet {*/psr_lane */psr_hash}]
if {[llength $partition_views]} {
    set_timing_derate -early -cell_delay 0.86 $partition_views
}

# Drivers and loads
# The tester reaches the pins through the same neighbours as in functional
# operation, so drivers and loads stay as there.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Tester budgets
# The tester drives inputs and strobes outputs within a third of its cycle.
set core_inputs [get_ports {render*_valid render*_data* render*_tile* render*_last dsi_credit}]
set core_outputs [get_ports {render*_ready dsi_valid dsi_data* dsi_sol dsi_sof status_*}]
for {set chain 0} {$chain < 21} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_inputs [get_ports {ring_rx_* scan_in[21]}]
set ring_outputs [get_ports {ring_tx_* scan_out[21]}]
set_input_delay {*}$core_edge -max 3300 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3300 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$ring_edge -max 3300 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 3300 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Resets
# With test_mode high the reset pins bypass the synchronizers and reach the
# registers' synchronous resets directly. The tester holds them steady around
# every shift edge, so they are bounded to half a cycle instead of clocked.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Chains never cross domains, but capture paths between ring_clk and clk
# remain. The clocks are bounded as asynchronous, as in functional operation.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
