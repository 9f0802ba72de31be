# psr_top flow constraints

# Leave scan_en free, so that placement also repairs the shift paths. The
# shift mode holds it high by case analysis.
set scan_enable_free 1
source $::env(TOP_FUNC_SDC)

# Scan enable
# The tester settles scan_en before the first shift edge and it reaches every
# scan flop, so it gets the whole cycle with no outside delay.
set_input_delay -clock clk -max 0 [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]
