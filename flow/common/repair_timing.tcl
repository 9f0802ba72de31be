# Setup repair after placement

# Both corners are loaded, so the slow one sets the setup repair while the
# fast one is reported for hold. Hold is repaired once the tree is built.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PSR_SETUP_MARGIN) -repair_tns 100 \
  -skip_last_gasp -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
