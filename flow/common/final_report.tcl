# Final timing report

# Annotate each corner on its own. One read_spef for both corners left the
# fast corner's hold a few ps away from sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set report $::env(REPORTS_DIR)/final_timing.rpt

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Slack with the flow constraints
report_slack "Final, flow constraints"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

# Slack in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_slack "Final, functional mode"
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
unset_case_analysis [get_ports {scan_en test_mode}]

# Clock tree
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report

# Keep 6 ps of hold for flat timing of the top
set hold [sta::worst_slack -corner fast -min]
if {$hold < 6.0} {
  puts [format "WARNING: hold WNS %.1f ps at the fast corner leaves less than 6 ps for flat timing" $hold]
}
