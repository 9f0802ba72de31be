# psr_top functional mode

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold test_mode low, so the reset bypass and the clock gates' test input stay
# functional.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so every register captures its functional input. The flow
# sets scan_enable_free to leave it free, so that placement also repairs the
# shift paths.
if {![info exists scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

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
# The compositor, the DSI transmitter and the SoC drive every pin from a
# register through a buffer of about BUFx4 strength.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Each output sees a short wire into one register of the abutting block.
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Render streams
set render_inputs [get_ports {render*_valid render*_data* render*_tile* render*_last}]
set_input_delay {*}$core_edge -max 380 $render_inputs
set_input_delay {*}$core_edge -min 0 $render_inputs
set_output_delay {*}$core_edge -max 380 [get_ports render*_ready]
set_output_delay {*}$core_edge -min 0 [get_ports render*_ready]

# Scanout
set_input_delay {*}$core_edge -max 400 [get_ports dsi_credit]
set_input_delay {*}$core_edge -min 0 [get_ports dsi_credit]
set dsi_outputs [get_ports {dsi_valid dsi_data* dsi_sol dsi_sof}]
set_output_delay {*}$core_edge -max 400 $dsi_outputs
set_output_delay {*}$core_edge -min 0 $dsi_outputs

# Status
set_output_delay {*}$core_edge -max 470 [get_ports status_*]
set_output_delay {*}$core_edge -min 0 [get_ports status_*]

# Register ring
set_input_delay {*}$ring_edge -max 9000 [get_ports ring_rx_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_rx_*]
set_output_delay {*}$ring_edge -max 9000 [get_ports ring_tx_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_tx_*]

# Scan ports
# Scan pins carry data only in test modes, and the chains of the eastern
# partitions cross the whole die to the west edge. Here they get nearly the
# whole cycle, with a token 50 ps outside. Chain 21 belongs to ring_clk, every
# other chain to clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[21]}]
set ring_scan_out [get_ports {scan_out[21]}]
set_input_delay {*}$core_edge -max 50 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 50 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 50 $ring_scan_in
set_input_delay {*}$ring_edge -min 0 $ring_scan_in
set_output_delay {*}$ring_edge -max 50 $ring_scan_out
set_output_delay {*}$ring_edge -min 0 $ring_scan_out

# Resets
# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers, so they get a bound instead of a clocked budget.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 9000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# ring_clk and clk are asynchronous. Control levels and the status handshake
# pass through two-stage synchronizers and the status words are held stable
# while requested, so each direction is bounded to one clk period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
