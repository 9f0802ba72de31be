# Top routed ECO, repair
# The ECO runs in two rounds, each on parasitics extracted from the routed
# layout before it. ECO_ROUND design repairs slew and strengthens far
# drivers; ECO_ROUND timing then repairs hold and setup. ECO_ROUND hold
# runs after the threshold-voltage swap, on the layout that the timing round
# rerouted, and only mends the endpoints still short of hold there: in run
# rel-1.2 the timing round left no endpoint short of 5 ps before its
# reroute, and the extracted layout after it read -5.1 ps of hold at SS
# from u_lane0/rd_data[61] into the composer's answer queue. Where no
# endpoint is short, the round writes its input unchanged. In one round, the
# slew repair of run 18 put a wire buffer behind u_composer.dsi_data[48]:
# the register's output net kept its extracted load of 15 fF in the timing
# engine, though it now drove only the buffer, so hold repair saw the scan
# hop into u_composer.g_lane[3] at +20.8 ps at FF, and the extracted
# layout after the ECO read -2.9 ps. ECO_INPUT names the routed database,
# ECO_SPEF its parasitics and ECO_OUTPUT the database to write.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ECO_ROUND)
if {$round ni {design timing hold}} {
    utl::error FLW 987 "ECO_ROUND is $round, not design, timing or hold"
}

# Read the extracted parasitics and the constraints on them
# The port budgets count from the register closest to the mean clock
# arrival. The stage SDC holds the register chosen after the tree, so the
# constraints are read again here, as sign-off reads them on the extracted
# layout. With the stage SDC, run 16's ECO left 95 render ports 8 ps short
# of hold at FF against sign-off's register. The SDC sets port loads, so the
# parasitics are read once more after it.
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
report_slack "Before the ECO's $round round"

# The base's cells, in the ECO revision
# Sign-off's frozen check compares the ECO revision with the routed base and
# counts every base cell that moved or was removed. In run s18 the design
# round strengthened five base wire buffers for far loads, on nets that the
# functional ECO had not changed, and the legalizer then moved them beside
# their neighbours. ECO_BASE_ODB names the routed base; its cells then stay
# where they are (see below), and setup repair removes none of them.
set base_cells [dict create]
set ::keep_base_options {}
if {[info exists ::env(ECO_BASE_ODB)]} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(RESULTS_DIR)/$::env(ECO_BASE_ODB)
    foreach inst [[[$base_db getChip] getBlock] getInsts] {
        dict set base_cells [$inst getName] 1
    }
    odb::dbDatabase_destroy $base_db
    set ::keep_base_options {-skip_buffer_removal}
    utl::info FLW 970 "[dict size $base_cells] cells of the routed base keep their places"
}

# Note every cell as it stands
set before [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# Mend the hold misses that the repair leaves
# In the trial of the two rounds on run 18, repair_timing -hold ended at
# +5.0 ps while u_lane0/in_valid stood at -6.8 ps at FF, and it added no
# buffer there. Each endpoint still short of the margin at either corner
# gets buffers right ahead of its pin, one at a time, up to a limit, as
# long as its setup slack at the slow corner keeps twice a buffer's delay.
proc endpoint_slack {pin check corner} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $check -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc mend_hold {margin limit} {
    set block [ord::get_db_block]
    set buffer BUFx2_ASAP7_75t_R
    set ends {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                -group_path_count 10000 -endpoint_path_count 1] {
            lappend ends [get_full_name [$path pin]]
        }
    }
    set ends [lsort -unique $ends]
    utl::info FLW 989 "[llength $ends] endpoints short of $margin ps of hold after the repair"
    set added 0
    foreach end $ends {
        for {set count 0} {$count < $limit} {incr count} {
            set hold [expr {min([endpoint_slack $end min fast], [endpoint_slack $end min slow])}]
            set setup [endpoint_slack $end max slow]
            if {$hold >= $margin} {
                break
            }
            if {$setup < 40.0} {
                utl::warn FLW 990 [format "%s: hold %.1f ps, but setup %.1f ps leaves no room for a buffer" $end $hold $setup]
                break
            }
            set pin [get_pins $end]
            set iterm [sta::sta_to_db_pin $pin]
            lassign [centre [$iterm getBBox]] x y
            set name hold_mend_$added
            insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list $x $y] -buffer_name $name -net_name $name
            incr added
        }
        utl::info FLW 991 [format "%s: hold %.1f ps (fast) and %.1f ps (slow), setup %.1f ps, after %d buffers" $end \
            [endpoint_slack $end min fast] [endpoint_slack $end min slow] [endpoint_slack $end max slow] $count]
    }
    return $added
}

# Split the wires whose loads still see too much slew
# The design round places its buffers on global route estimates. In the ECO
# revision of run top-s16-c, two of them drove 90 and 110 um of routed
# wire, and sign-off read 0.42 ns of slew at SS on eco_refresh_43/A against
# the 0.32 ns limit, with five pins over. The timing round therefore gives
# each net whose loads exceed the limit on the extracted wires a BUFx6f
# halfway along its way from the driver to those loads. Partition inputs
# count too, since their views bound the input slew. The halfway point is
# taken in a channel: a point over a partition was legalized back beside
# the driver in the ECO revision of run top-s16-c, and eco_refresh_39/C
# kept 0.43 ns. Points are tried along the straight line and along both
# L-shaped ways from the driver to the loads, from 30% to 70% of the way
# nearest the middle first, then from the driver on, and the first that
# stands 2 um clear of every partition is taken. In the ECO revision of run
# top-s17-f, the middle of an 80 um wire across u_lane2 had no clear point,
# the search then took the one nearest the middle, by the load, and the
# old BUFx2 kept 0.55 ns at the new buffer's input.
proc clear_of_blocks {x y blocks} {
    foreach box $blocks {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 2.0 && $x < $x1 + 2.0 && $y > $y0 - 2.0 && $y < $y1 + 2.0} {
            return 0
        }
    }
    return 1
}

proc channel_point {x0 y0 x1 y1 blocks} {
    set ways [list [list $x0 $y0 $x1 $y1] \
        [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]]
    # Near the middle first; where the middle lies over partitions, the
    # clear point nearest the driver, so that the new buffer drives the
    # long part of the wire and the old driver only the short one.
    set fractions {0.5 0.55 0.45 0.6 0.4 0.65 0.35 0.7 0.3}
    foreach step {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
        lappend fractions [expr {0.05 * $step}]
    }
    foreach fraction $fractions {
        foreach way $ways {
            # Walk the way's legs to the fraction of its length
            set length 0.0
            for {set i 2} {$i < [llength $way]} {incr i 2} {
                set length [expr {$length + abs([lindex $way $i] - [lindex $way [expr {$i - 2}]]) \
                    + abs([lindex $way [expr {$i + 1}]] - [lindex $way [expr {$i - 1}]])}]
            }
            set left [expr {$fraction * $length}]
            for {set i 2} {$i < [llength $way]} {incr i 2} {
                set ax [lindex $way [expr {$i - 2}]]
                set ay [lindex $way [expr {$i - 1}]]
                set bx [lindex $way $i]
                set by [lindex $way [expr {$i + 1}]]
                set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
                if {$left <= $leg || $i + 2 >= [llength $way]} {
                    set t [expr {$leg > 0 ? min(1.0, $left / $leg) : 0.0}]
                    set x [expr {$ax + $t * ($bx - $ax)}]
                    set y [expr {$ay + $t * ($by - $ay)}]
                    break
                }
                set left [expr {$left - $leg}]
            }
            if {[clear_of_blocks $x $y $blocks]} {
                return [list $x $y 1]
            }
        }
    }
    # No clear point on any way: the wire crosses a partition from a driver
    # that stands within 2 um of its edge. The buffer then goes beside the
    # driver, on the driver's side of the crossing, and is a BUFx12f (see
    # split_slow_wires). The middle, which lies over the partition, was
    # legalized into either channel: in run rel-1.3b it went to the load's
    # side, so that wire6778, a BUFx2, still drove the 74 um across u_lane2
    # (0.378 ns at SS against 0.32 ns).
    return [list $x0 $y0 0]
}

# The loads over a slew limit, by net. With a dictionary of the routed
# base's cells, only the nets that the ECO changed count: those with a
# driver or load that the base does not have. The base signed off the
# slew of the others. A net that a BUFx12f drives does not count then.
proc slow_loads {limit_ps {base_cells {}}} {
    set block [ord::get_db_block]
    set to_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
    set loads [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        if {[dict size $base_cells]} {
            # A BUFx12f already drives its net across a partition (see
            # channel_point): a buffer beside it would drive the same wire
            if {[string match BUFx12f_* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set changed 0
            foreach iterm [$net getITerms] {
                if {![dict exists $base_cells [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
            if {!$changed} {
                continue
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * $to_ps}]
            if {$slew > $limit_ps} {
                dict lappend loads [$net getName] [list $iterm $pin $slew]
            }
        }
    }
    return $loads
}

proc split_slow_wires {limit_ps {base_cells {}} {prefix eco_slew_}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # A buffer beside the driver of a wire across a partition drives the
    # whole crossing: on run rel-1.3b's extracted layout a BUFx6f there left
    # 314 ps at the far end of the 74 um across u_lane2, against 320 ps.
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
    set crossing_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    set loads [slow_loads $limit_ps $base_cells]
    set count 0
    dict for {name entries} $loads {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        set box [$driver getBBox]
        set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set xs 0.0
        set ys 0.0
        foreach entry $entries {
            set box [[lindex $entry 0] getBBox]
            set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
            set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set x1 [expr {$xs / [llength $entries] / $dbu}]
        set y1 [expr {$ys / [llength $entries] / $dbu}]
        lassign [channel_point $x0 $y0 $x1 $y1 $blocks] x y clear
        set pins [lmap entry $entries {lindex $entry 1}]
        set cell [$master getName]
        if {!$clear} {
            set cell [$crossing_master getName]
        }
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -location [list $x $y] \
            -buffer_name $prefix$count -net_name $prefix$count
        foreach entry $entries {
            utl::info FLW 995 [format "%s/%s: %.0f ps of slew, behind %s%d at (%.1f, %.1f)" \
                [[[lindex $entry 0] getInst] getName] [[[lindex $entry 0] getMTerm] getName] [lindex $entry 2] \
                $prefix $count $x $y]
        }
        incr count
    }
    return $count
}

proc centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Repair slew (design round), or hold and setup (timing round), on the
# extracted wires. On the extracted layout, the hold of the paths from the lanes' read data
# to the composer's answer queues fell to -31 ps at the slow corner, against
# +0.6 ps at global route. Hold gets 5 ps of margin and slew 25%, because
# sign-off extracts again (at 10%, 11 pin stage outputs stayed up to 4% over
# the slew limit).
# In the ECO revision (with ECO_BASE_ODB), the hold rounds also split
# again the wires of the nets that the ECO changed whose loads the
# extracted layout puts over 256 ps of slew, the limit of 320 ps with the
# design round's 25% margin. The timing round splits on the extraction
# before its own buffers are routed, so the wire from a net's driver to its
# new buffer is first seen here. The base top's own routed repair, which
# has no base to compare with, splits nothing in its hold rounds.
# The hold round writes its input unchanged where no endpoint is short and
# no changed net's load is over that slew
set mend_slew_ps 256.0
set slow_nets 0
if {$round eq "hold"} {
    set short 0
    foreach corner {fast slow} {
        incr short [llength [find_timing_paths -path_delay min -corner $corner -slack_max 5.0 \
            -group_path_count 10000 -endpoint_path_count 1]]
    }
    if {[dict size $base_cells]} {
        set slow_nets [dict size [slow_loads $mend_slew_ps $base_cells]]
        utl::info FLW 939 "$slow_nets changed nets with loads over $mend_slew_ps ps of slew"
    }
    if {$short == 0 && $slow_nets == 0} {
        utl::info FLW 989 "0 endpoints short of 5.0 ps of hold, so the layout stays as it is"
        orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
        orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
        exit
    }
}

source $::env(TOP_FLOW_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {$round eq "design"} {
    repair_design -slew_margin 25 -verbose

    # Strengthen the output port buffers that stand far from their pins
    # The resizer leaves port nets alone, and two status buffers 140 um from
    # their pins kept 0.34 ns of slew at SS.
    set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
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

    # Strengthen the wire buffers that drive far loads the same way
    # Sign-off's extraction put 0.3202 ns of slew on the far end of an 81 um
    # BUFx2 wire in run 16, which the ECO's own extraction kept under 0.24 ns.
    foreach inst [$block getInsts] {
        if {![string match wire* [$inst getName]] || ![string match BUFx2_* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance 0.0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] load_x load_y
                set distance [expr {max($distance, (abs($x - $load_x) + abs($y - $load_y)) / double($dbu))}]
            }
        }
        if {$distance > 40.0} {
            $inst swapMaster $strong
            utl::info FLW 988 [format "%s: load %.0f um away, now BUFx6f" [$inst getName] $distance]
        }
    }
} elseif {$round eq "timing"} {
    # Setup keeps 10 ps: in run top-s15-3 this round's repair read +7.1 ps
    # on its estimates, and the rerouted layout -31.0 ps.
    # Hold repair may use the delay cell, as after the tree
    unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
    repair_timing -hold -hold_margin 5 -verbose
    set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
    # The ECO revision's timing round stopped in run top-s16-c with
    # RSZ-0074: repair_timing could not build the global route of net2682
    # (found its route to 1 of its 22 pins), a net that neither the
    # functional ECO nor the design round had changed, and the same came
    # without buffering moves. When the repair stops so, the wires of the
    # nets that it changes are estimated from placement instead, the
    # extracted parasitics are read again, and it runs once more.
    if {[catch {repair_timing -setup -setup_margin 10 {*}$::keep_base_options -verbose} message]} {
        utl::warn FLW 993 "Setup repair stopped ($message), repairing again with placement estimates for changed nets"
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
        }
        repair_timing -setup -setup_margin 10 {*}$::keep_base_options -verbose
    }
    utl::info FLW 996 "Split [split_slow_wires 320] wires for slew"
    mend_hold 5.0 4
} else {
    if {$slow_nets} {
        utl::info FLW 938 "Split [split_slow_wires $mend_slew_ps $base_cells slew_mend_] changed nets' wires for slew"
    }
    utl::info FLW 992 "Added [mend_hold 5.0 4] hold buffers"
}

# Keep the base's resized cells in place
# A base cell that the round resized keeps its new size only where that fits
# at its place, inside the core and clear of every cell that stays; else it
# gets its size back, as the base signed it off. New cells give way to it.
# Another resized base cell may get its size back after this one is kept,
# so a new size must also stay clear of the other resized cells' base
# footprints. In the ECO revision of run rel-1.1b, wire6683 kept its
# BUFx6f over wire6685's base footprint, wire6685 then went back to its
# BUFx2 there, and the final placement check stopped the round (DPL-0033).
if {[dict size $base_cells]} {
    set core [$block getCoreArea]
    set held {}
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        set entry [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            lappend held $entry
        } elseif {[dict exists $base_cells $name]} {
            lappend resized $inst
        }
    }
    set footprints {}
    foreach inst $resized {
        set name [$inst getName]
        lappend footprints [list $name {*}[lindex [dict get $before $name] 2]]
    }
    set kept 0
    set restored 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $resized] {
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set fits [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
        if {$fits} {
            foreach entry [concat $held $footprints] {
                lassign $entry other ox0 oy0 ox1 oy1
                if {$other ne $name && $ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
                    set fits 0
                    break
                }
            }
        }
        if {$fits} {
            lappend held [list $name $x0 $y0 $x1 $y1]
            incr kept
        } else {
            set new_master [[$inst getMaster] getName]
            $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
            utl::info FLW 971 "$name: $new_master does not fit at its place, back to [[$inst getMaster] getName]"
            incr restored
        }
    }
    utl::info FLW 972 "Base cells resized in place: $kept kept, $restored restored"
}

# Legalize the new cells, and the resized ones that are not the base's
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
        if {[dict exists $base_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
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

# Reroute the nets that the router left with a marker as well
set markers [open $::env(REPORTS_DIR)/[dict get {design 5_route_drc.rpt timing 5_4_eco_design_drc.rpt hold 5_4_eco_timing_drc.rpt} $round]]
foreach name [regexp -all -inline {net:(\S+)} [read $markers]] {
    if {[string match net:* $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
        utl::info FLW 984 "Rerouting $name, which kept a marker"
    }
}
close $markers
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 981 "Rerouting [llength $nets] nets"
# Layers by resistance as in the flow's global route: in the ECO revision of
# run top-s17-f, a BUFx6f drove a rerouted 74 um wire into 0.34 ns of slew.
global_route -end_incremental -resistance_aware

# Route, moving the cells whose pins lose their access points
# An ECO route can stop on a pin with no access point (DRT-1231), on a cell
# that the ECO did not touch, when the pin sits under the rail stacks of an
# M7 supply strap. That cell is then moved clear of the strap, legalized
# alone, its nets' wires are destroyed, and the route runs again.
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
                lappend straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt -verbose 1} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {!$failed} {
        break
    }
    if {$attempt == 8 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
        utl::error FLW 986 "ECO route stopped: $message"
    }
    set inst [$block findInst $inst_name]
    set pin [[$inst findITerm $pin_name] getBBox]
    set margin [expr {$dbu / 4}]
    set blocked_left [$pin xMin]
    set blocked_right [$pin xMax]
    set growing 1
    while {$growing} {
        set growing 0
        foreach strap $straps {
            lassign $strap strap_left strap_right
            set strap_left [expr {$strap_left - $margin}]
            set strap_right [expr {$strap_right + $margin}]
            if {$strap_right < $blocked_left || $strap_left > $blocked_right} {
                continue
            }
            if {$strap_left < $blocked_left || $strap_right > $blocked_right} {
                set blocked_left [expr {min($blocked_left, $strap_left)}]
                set blocked_right [expr {max($blocked_right, $strap_right)}]
                set growing 1
            }
        }
    }
    set west [expr {$blocked_left - [$pin xMax]}]
    set east [expr {$blocked_right - [$pin xMin]}]
    set shift [expr {-$west < $east ? $west : $east}]
    if {$shift == 0} {
        set shift $dbu
    }
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
        }
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    detailed_placement
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "LOCKED" && ![[$other getMaster] isBlock]} {
            $other setPlacementStatus PLACED
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::warn FLW 985 [format "%s/%s has no access point, %s moved by %.2f um to %.2f um" $inst_name $pin_name \
        $inst_name [expr {double($shift) / $dbu}] [expr {double([lindex [$inst getLocation] 0]) / $dbu}]]
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 982 "Placement violations [check_placement -verbose]"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
