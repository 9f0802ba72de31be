# psr_lane functional mode

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays get twice the logic derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test controls
# Hold scan_en low, because functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, so that every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# Every input, the clock too, is driven by a top-level repeater of this size.
# An output drives a short stub to the top's first repeater, about 3 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets
# Every port is registered next to its pin on both sides. Outside the
# partition an input pays the top register's clock-to-output (about 70 ps
# at SS with derate) and up to about 400 um of buffered top-level wire
# (about 1 ps/um), so 500 ps of the period lie outside and 415 ps remain for
# the pin-to-register path after uncertainty. An output gives the same
# 500 ps to the top's wire and its register's setup. The minimum input
# delay is the top register's fast-corner clock-to-output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 500
set input_min 30
set output_max 500
set output_min 0

# Render beat from the pin stage
set_input_delay {*}$outside -max $input_max [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {in_valid in_last in_data[*]}]
set_output_delay {*}$outside -max $output_max [get_ports in_ready]
set_output_delay {*}$outside -min $output_min [get_ports in_ready]

# Decisions from the hash partition
set_input_delay {*}$outside -max $input_max [get_ports {dec_valid dec_changed dec_ok dec_tile[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {dec_valid dec_changed dec_ok dec_tile[*]}]

# Scanout reads from the composer
set_input_delay {*}$outside -max $input_max [get_ports {rd_valid rd_tile[*] rd_half rd_row[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {rd_valid rd_tile[*] rd_half rd_row[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {rd_ready rd_data_valid rd_data[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {rd_ready rd_data_valid rd_data[*]}]

# Reset, test and spare inputs
set_input_delay {*}$outside -max $input_max [get_ports {rst_n test_mode scan_en scan_in[*] spare_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {rst_n test_mode scan_en scan_in[*] spare_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
