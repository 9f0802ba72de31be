# psr_top constraints for its timing views

# Read the functional constraints without their input drivers. The chip
# drives every pin itself, and write_timing_model would otherwise count the
# driver of the clock port into every arc.
rename set_driving_cell psr_set_driving_cell
proc set_driving_cell {args} {}
source $::env(PSR_ROOT)/constraints/psr_top_func.sdc
rename set_driving_cell {}
rename psr_set_driving_cell set_driving_cell
