# Top routed ECO, threshold-voltage swap for setup
# The last step of the routed ECO. The timing round repairs setup on
# parasitics of the layout before it and then reroutes what it changed, so
# the extracted layout after it can read a few ps short: in the ECO revision
# of run top-s16-c, sign-off read -3.4 ps on the reset's fanout where the
# round's repair had read +14.5 ps. This session reads the parasitics
# extracted from the rerouted layout and swaps RVT cells on the paths still
# short of ECO_SWAP_MARGIN at SS to their LVT twins. The twins have the same
# outline and pins and differ in the threshold-voltage layers only, so no
# cell moves and no wire changes. A cell is swapped only where its own hold
# slack at both corners keeps ECO_SWAP_HOLD, since the faster cell takes
# hold from the paths through it. ECO_INPUT names the routed database,
# ECO_SPEF its parasitics and ECO_OUTPUT the database to write.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set margin $::env(ECO_SWAP_MARGIN)
set hold_floor $::env(ECO_SWAP_HOLD)

# Read the extracted parasitics and the constraints on them, as the repair
# rounds do
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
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
report_slack "Before the swap"

# Worst hold slack through a pin at either corner
proc hold_through {pin} {
    set worst 1e6
    foreach corner {fast slow} {
        foreach path [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
    }
    return $worst
}

# Cells on the clock network keep their threshold voltage: a swap there
# moves the tree's arrivals.
proc on_clock_network {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set db [ord::get_db]
set swapped 0
set refused [dict create]
for {set pass 1} {$pass <= 30} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    # Note each path's driving cells, from the endpoint back, before any
    # swap: a timing update invalidates the path objects.
    set short {}
    foreach path_end $paths {
        set cells {}
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            lappend cells [list [$inst getName] [get_full_name $pin]]
        }
        lappend short [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] $cells]
    }
    set changed 0
    foreach entry $short {
        lassign $entry endpoint slack cells
        foreach cell $cells {
            lassign $cell name pin_name
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] || [dict exists $refused $name]} {
                continue
            }
            set twin_master [$db findMaster $twin]
            if {$twin_master eq "NULL" || [on_clock_network $inst]} {
                dict set refused $name 1
                continue
            }
            set hold [hold_through [get_pins $pin_name]]
            if {$hold < $hold_floor} {
                dict set refused $name 1
                utl::info FLW 971 [format "%s stays %s: hold %.1f ps through it" $name $master $hold]
                continue
            }
            $inst swapMaster $twin_master
            incr swapped
            incr changed
            utl::info FLW 972 [format "%s: %s to %s (hold %.1f ps through it, endpoint %s at %.1f ps)" \
                $name $master $twin $hold $endpoint $slack]
            # One cell a path a pass, then time again
            break
        }
    }
    report_slack "After pass $pass of the swap ($changed cells)"
    if {!$changed} {
        break
    }
}
utl::info FLW 973 "Swapped $swapped cells to LVT"
report_slack "After the swap"
set short [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
foreach path_end $short {
    utl::warn FLW 974 [format "%s still at %.1f ps of setup at SS" [get_full_name [$path_end pin]] \
        [sta::time_sta_ui [$path_end slack]]]
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
