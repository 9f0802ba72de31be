# psr_top flow constraints

# Leave scan_en free, so that placement also repairs the shift paths. The
# shift mode holds it high by case analysis.
set scan_enable_free 1
source $::env(TOP_FUNC_SDC)

# Scan enable
# The tester settles scan_en before the first shift edge and it reaches every
# scan flop, so it gets no outside delay. It only switches in shift mode, so
# the flow bounds it by the shift budget of the 10 ns clock instead of timing
# its 4,400-flop tree against the functional clock. Like the other ports it
# counts from the registers' mean clock arrival, or its hold check would
# charge the whole tree to the scan enable tree.
set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_max_delay 3300 -from [get_ports scan_en]

# Test mode
# Leave test_mode free too, so that its net to the clock gates and the
# reset bypasses is buffered. Under case analysis the flow left it as one
# net, and sign-off read 1.28 ns of slew at the clock gates' SE pins. It is
# static, so its setup is left untimed, and the reset pins reach data pins
# only through the bypasses, which act in test mode alone.
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports test_mode]
set_false_path -from [get_ports {rst_n ring_rst_n}] -to [all_registers -data_pins]
