# Timing after global route and repair

# Report each corner on global route parasitics
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
set output [open $report w]
foreach corner {slow fast} {
    foreach {check limit} {setup -max hold -min} {
        set worst [sta::worst_slack -corner $corner $limit]
        set total [sta::total_negative_slack -corner $corner $limit]
        puts $output [format "%s %s WNS %.1f ps TNS %.1f ps" $corner $check $worst $total]
    }
}
close $output
puts [exec cat $report]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $::env(REPORTS_DIR)/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/5_1_grt_hold.rpt
