# Top routed ECO, extraction
# ECO_INPUT names the routed database and ECO_SPEF the parasitics to write,
# one pair for each round of the ECO.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

# Extract the routed layout
# Extraction drops the router's patches from the database, so this session
# writes only the parasitics, and a fresh session repairs with them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
