# Top ECO b, forced refresh

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source $::env(TOP_FLOW_DIR)/eco_cone.tcl

# Start the incremental global route before the first edit
remove_fillers
source $::env(TOP_FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# Copy the handshake registers and CTRL bit 15 from the patched netlist
# ring_tx_data[15] keeps its place and gets the new read cone, which
# answers force_changed for CTRL. refresh_pulse drives the hash partition's
# spare input 0 in place of its tie cell.
set registers {
    u_ring_node.force_changed
    u_ring_node.refresh_request
    u_ring_node.u_refresh_acknowledge_sync.stage1
    u_ring_node.u_refresh_acknowledge_sync.q
    u_refresh_request_sync.stage1
    u_refresh_request_sync.q
    refresh_acknowledge
    refresh_pulse
    u_ring_node.ring_tx_data[15]
}
eco_read_chains $::env(ECO_CHAINS)
eco_copy_cones $::env(ECO_NETLIST) $registers {u_hash spare_in[0]} eco_refresh_
eco_write_chains $::env(RESULTS_DIR)/$::env(ECO_CHAINS_OUTPUT)
eco_legalize
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_CHANGE)

# Route the change
eco_route_change $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
