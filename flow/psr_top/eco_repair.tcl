# Top routed ECO, repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Read the extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set_propagated_clock [all_clocks]

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $label $corner [sta::worst_slack -corner $corner -max] \
            [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
}
report_slack "Before the ECO"

# Note every cell as it stands
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, hold and setup on the extracted wires
# On the extracted layout, the hold of the paths from the lanes' read data
# to the composer's answer queues fell to -31 ps at the slow corner, against
# +0.6 ps at global route. Hold gets 5 ps of margin and slew 25%, because
# sign-off extracts again (at 10%, 11 pin stage outputs stayed up to 4% over
# the slew limit).
source $::env(TOP_FLOW_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 25 -verbose

# Strengthen the output port buffers that stand far from their pins
# The resizer leaves port nets alone, and two status buffers 140 um from
# their pins kept 0.34 ns of slew at SS.
set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match output* [$inst getName]] || ![string match BUFx2_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set port [lindex [$output getBTerms] 0]
    if {$port eq ""} {
        continue
    }
    set pin [[$port getBBox] ll]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])) / double($dbu)}]
    if {$distance > 40.0} {
        $inst swapMaster $strong
        utl::info FLW 983 [format "%s: %.0f um from %s, now BUFx6f" [$inst getName] $distance [$port getName]]
    }
}
repair_timing -hold -hold_margin 5 -verbose
repair_timing -setup -setup_margin 3 -verbose

# Legalize the new and resized cells only
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
utl::info FLW 980 "ECO changed [llength $changed] cells"

# Reroute the nets of every changed cell
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 981 "Rerouting [llength $nets] nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 982 "Placement violations [check_placement -verbose]"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
