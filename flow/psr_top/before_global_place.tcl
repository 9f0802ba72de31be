# Pin stage seeds

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Set each render input's registers and muxes under its pin
# Left to the placer, a third of them drifted more than 50 um towards the
# partitions, so that pin nets crossed the north channel's cuts as well as
# the stage's outputs. Held under the pins through global placement, they
# keep to the channel's top rows and leave the rest to through routes. The
# valid and ready logic is left free, because it serves a whole stream.
proc stage_group {net} {
    set group {}
    set frontier [list $net]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach frontier_net $frontier {
            foreach iterm [$frontier_net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [lsearch -exact $group $inst] >= 0} {
                    continue
                }
                lappend group $inst
                if {[[$inst getMaster] isSequential]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $group
}

set seeded 0
set skipped {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^render\d_(data|tile|last)} $name] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set group [stage_group [$bterm getNet]]
    if {[llength $group] == 0 || [llength $group] > 8} {
        lappend skipped "$name ([llength $group] cells)"
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$core yMax] - $row_height}]
    foreach inst $group {
        set width [[$inst getMaster] getWidth]
        set left [expr {max([$core xMin], $x - $width / 2)}]
        set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
        set y [expr {$y - $row_height}]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        incr seeded
    }
}
utl::info FLW 941 "Seeded $seeded pin stage cells under their render pins"
if {[llength $skipped]} {
    utl::warn FLW 942 "Pin stage left to the placer for [llength $skipped] inputs: [lrange $skipped 0 5]"
}

# Set the core reset synchronizer beside the hash partition
# Its output resets every partition pin and the pin stage across the whole
# die. Placed by the reset pin on the west edge, its paths to u_lane2 and
# u_lane3 missed setup by up to 58 ps after global route. Its input is the
# raw reset, which has no timed path, so it can stand in the middle, in the
# vertical channel east of the hash partition.
set hash_box [[$block findInst u_hash] getBBox]
set lane_box [[$block findInst u_lane2] getBBox]
set reset_x [expr {([$hash_box xMax] + [$lane_box xMin]) / 2}]
set reset_y [expr {([$hash_box yMin] + [$hash_box yMax]) / 2}]
set moved 0
foreach inst [$block getInsts] {
    if {[string match {u_core_reset.stage*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setLocation [expr {$reset_x - [[$inst getMaster] getWidth] / 2}] \
            [expr {$reset_y + $moved * $row_height}]
        $inst setPlacementStatus FIRM
        incr moved
    }
}
if {$moved != 2} {
    utl::error FLW 943 "Expected the two stages of u_core_reset, found $moved"
}

# Keep the test bypass of the reset beside it
# The bypass gate also reads the reset pin, and left free it was drawn back
# towards the west edge, so the synchronized reset crossed the die twice.
set frontier {}
foreach inst [$block getInsts] {
    if {[string match {u_core_reset.stage2*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend frontier [[$inst findITerm QN] getNet]
    }
}
for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            $inst setLocation [expr {$reset_x - [[$inst getMaster] getWidth] / 2}] \
                [expr {$reset_y - ($moved - 1) * $row_height}]
            $inst setPlacementStatus FIRM
            incr moved
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set frontier $next
}
utl::info FLW 943 "Held the core reset synchronizer and [expr {$moved - 2}] gates after it at ([format %.1f [expr {double($reset_x) / $dbu}]], [format %.1f [expr {double($reset_y) / $dbu}]]) um"
