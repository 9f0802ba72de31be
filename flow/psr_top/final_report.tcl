# Final timing of the top

# Annotate each corner on its own
# One read_spef for both corners leaves the fast corner's hold a few ps away
# from sign-off.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

proc report_slack {output label} {
    foreach corner {slow fast} {
        set line [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $label $corner [sta::worst_slack -corner $corner -max] \
            [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
        puts $line
        puts $output $line
    }
}

# Report the flow constraints
set summary [open $::env(REPORTS_DIR)/6_final_timing.txt w]
set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_slack $summary "Final, flow constraints"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

# Report functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_slack $summary "Final, functional mode"
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
unset_case_analysis [get_ports {scan_en test_mode}]
close $summary

# Report the clock tree
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
