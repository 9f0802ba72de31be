# First top-level global route

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 3_place.odb 3_place.sdc

# Route signals on M2 to M7 with the platform's layer adjustment
source $::env(FASTROUTE_TCL)

# Route with congestion allowed
# The route must finish even where a channel overflows, because the overflow
# and its place are what this step measures.
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_grt_check_congestion.rpt

# Report timing on global route parasitics
estimate_parasitics -global_routing
set output [open $::env(REPORTS_DIR)/3_grt_check_timing.rpt w]
foreach corner {slow fast} {
    foreach {check limit} {setup -max hold -min} {
        set worst [sta::worst_slack -corner $corner $limit]
        set total [sta::total_negative_slack -corner $corner $limit]
        puts $output [format "%s %s WNS %.1f ps TNS %.1f ps" $corner $check $worst $total]
    }
}
close $output
puts [exec cat $::env(REPORTS_DIR)/3_grt_check_timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
    -digits 1 > $::env(REPORTS_DIR)/3_grt_check_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/3_grt_check_hold.rpt

# Keep the stock global route's file names free for the routed flow
write_guides $::env(RESULTS_DIR)/3_grt_check.guide
orfs_write_db $::env(RESULTS_DIR)/3_grt_check.odb
orfs_write_sdc $::env(RESULTS_DIR)/3_grt_check.sdc
