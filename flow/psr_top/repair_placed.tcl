# Top timing repair after placement

# Repair setup at the slow corner
# Hold is repaired once the tree is built. Against ideal clocks here, run
# top-s16-b took 348 BUFx2 before the tree, and the repair after the tree
# added its delay cells on top of them.
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize the repair buffers
detailed_placement
optimize_mirroring
utl::info FLW 941 "Placement violations [check_placement -verbose]"
estimate_parasitics -placement

# Report placed timing per corner
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set output [open $report w]
foreach corner {slow fast} {
    foreach {check limit} {setup -max hold -min} {
        set worst [sta::worst_slack -corner $corner $limit]
        set total [sta::total_negative_slack -corner $corner $limit]
        puts $output [format "%s %s WNS %.1f ps TNS %.1f ps" $corner $check $worst $total]
    }
}
close $output
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $::env(REPORTS_DIR)/3_place_hold.rpt
puts [exec cat $report]

# Check that each spare input tie stands by its partition pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set farthest 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match {spare_in*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set tie [[[$iterm getNet] getFirstOutput] getInst]
        lassign [$tie getLocation] x y
        set pin [$iterm getBBox]
        set distance [expr {(abs($x - [$pin xMin]) + abs($y - [$pin yMin])) / double($dbu)}]
        set farthest [expr {max($farthest, $distance)}]
    }
}
utl::info FLW 942 [format "Spare input ties lie within %.1f um of their partition pins" $farthest]
if {$farthest > 10.0} {
    utl::error FLW 943 "A spare input tie lies [format %.1f $farthest] um from its partition pin"
}

# Check the supplies of the placed cells
global_connect
set unsupplied {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unsupplied]} {
    utl::error FLW 944 "Supply pins on no net: [join [lrange $unsupplied 0 9] {, }]"
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
