# Top ECO a, low-credit flag

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source $::env(TOP_FLOW_DIR)/eco_cone.tcl

# Start the incremental global route before the first edit
remove_fillers
source $::env(TOP_FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# Copy credits_low and the lanes' spare input 0 from the patched netlist
# The four spare inputs lose their tie cells and share one driver.
eco_read_chains $::env(ECO_CHAINS)
eco_copy_cones $::env(ECO_NETLIST) {u_composer.credits_low} \
    {u_lane0 spare_in[0] u_lane1 spare_in[0] u_lane2 spare_in[0] u_lane3 spare_in[0]} eco_credits_
eco_write_chains $::env(RESULTS_DIR)/$::env(ECO_CHAINS_OUTPUT)
eco_legalize
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_CHANGE)

# Route the change
eco_route_change $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
