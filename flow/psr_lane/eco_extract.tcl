# Lane ECO, extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) [file rootname $::env(ECO_INPUT)].sdc

# Extract the routed layout
# Extraction drops the router's patches from the database, so this session
# writes only the parasitics, and a fresh session repairs with them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
