# psr_lane implementation constraints

# Functional constraints with the test controls left free. Shift paths are
# then timed at the functional clock, so the flow repairs their hold too.
source $::env(PSR_ROOT)/constraints/psr_lane_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Test controls are static in functional mode and change only at the
# tester's 10 ns period in shift mode, so their setup is left untimed here.
# Their hold stays timed.
set_false_path -setup -from [get_ports {scan_en test_mode}]
