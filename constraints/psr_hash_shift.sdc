# psr_hash scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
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
# Hold scan_en high, because the tester only shifts in this mode.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, which opens every clock gate while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# Every input, the clock too, is driven by a top-level repeater of this size.
# An output drives a short stub to the top's first repeater, about 3 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets
# The tester's 10 ns clock gives the top half of the period on every port.
# The minimum delays are those of functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 5000
set input_min 30
set output_max 5000
set output_min 0

# Render beats of the four streams from the pin stage
set_input_delay {*}$outside -max $input_max [get_ports {s*_valid s*_last s*_data[*] s*_tile[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {s*_valid s*_last s*_data[*] s*_tile[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {s*_ready}]
set_output_delay {*}$outside -min $output_min [get_ports {s*_ready}]

# Decisions to the lanes
set_output_delay {*}$outside -max $output_max [get_ports {dec*_valid dec*_changed dec*_ok dec*_tile[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {dec*_valid dec*_changed dec*_ok dec*_tile[*]}]

# Frame status to the top's status registers
set_output_delay {*}$outside -max $output_max [get_ports {st_*}]
set_output_delay {*}$outside -min $output_min [get_ports {st_*}]

# Reset, test and spare inputs
set_input_delay {*}$outside -max $input_max [get_ports {rst_n test_mode scan_en scan_in[*] spare_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {rst_n test_mode scan_en scan_in[*] spare_in[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
