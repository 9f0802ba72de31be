# Top ECO, new paths

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Read the final parasitics, one corner at a time
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Report each new path at both corners
# credits_low and refresh_pulse end in the partitions' views, and the
# handshake crosses between clk and ring_clk under the 943 ps bound of the
# functional constraints.
set report [open $::env(REPORTS_DIR)/6_eco_paths.rpt w]
set paths {
    credits_low   {-from u_composer.credits_low$_SDFF_PN0_/CLK -through u_lane*/spare_in[0]}
    refresh_pulse {-from refresh_pulse$_SDFF_PN0_/CLK -through u_hash/spare_in[0]}
    request       {-from u_ring_node.refresh_request$_SDFFE_PP0P_/CLK -to u_refresh_request_sync.stage1$_DFF_P_/D}
    acknowledge   {-from refresh_acknowledge$_SDFF_PN0_/CLK -to u_ring_node.u_refresh_acknowledge_sync.stage1$_DFF_P_/D}
}
foreach {label selection} $paths {
    foreach corner {slow fast} {
        foreach check {max min} {
            set found [find_timing_paths {*}[lmap term $selection {
                expr {[string match -* $term] ? $term : [get_pins $term]}
            }] -path_delay $check -corner $corner -group_path_count 4 -endpoint_path_count 1 -unconstrained]
            foreach path $found {
                set slack [expr {[$path is_unconstrained] ? "none (unconstrained)" \
                    : [format "%.1f ps" [sta::time_sta_ui [$path slack]]]}]
                set line [format "%s, %s corner, %s: %s to %s, arrival %.1f ps, slack %s" $label $corner \
                    [expr {$check eq "max" ? "setup" : "hold"}] [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [$path data_arrival_time]] $slack]
                puts $line
                puts $report $line
            }
        }
    }
}
close $report
