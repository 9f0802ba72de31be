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
