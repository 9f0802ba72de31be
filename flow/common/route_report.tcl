# Global route report

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "After global route, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/grt_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/grt_timing.rpt
