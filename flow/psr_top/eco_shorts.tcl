# Top routed ECO, shorts against a partition
# In the ECO revision of run rel-1.2b the timing round's route left two
# shorts on M6, and the hold rounds after it, which found no endpoint to
# mend, kept them to sign-off, whose routing check failed on them. Each lay
# where a top net came down from M7 at a partition's side: the router put
# the net's M7 wire on a track just inside the partition's M6 obstruction
# (u_lane2 at (305.1, 33.1) um, u_hash at (223.7, 174.0) um), so the M6
# end of the via from M7 stood over the obstruction. Twenty iterations of
# the router, and a reroute of both nets in the next round, kept them.
#
# This stage reads the markers of the last route, the newest of the
# reports that ECO_MARKERS names. For each
# short between a net and a partition, it bars the layer above the
# marker's layer along the nearest side of the partition's obstruction on
# the marker's layer, with a temporary obstruction from 0.3 um inside that
# side to 0.05 um outside it over the side's length, destroys the net's
# wires and routes again. The band holds no other wire in the routed
# layouts where it was used (an M7 wire 0.128 um outside the side keeps its
# spacing to it), and the obstructions are removed before the database is
# written. Where the last route left no such short, the stage writes its
# input unchanged. A short that remains after three attempts stops the
# stage. ECO_INPUT names the routed database and ECO_OUTPUT the one to
# write.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl

proc write_result {} {
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
}

# The shorts between a net and a partition in a router's marker report,
# each as {net partition layer xMin yMin xMax yMax} in microns
proc partition_shorts {path} {
    set block [ord::get_db_block]
    set channel [open $path]
    set text [read $channel]
    close $channel
    set shorts {}
    set pattern {violation type: Short\s+srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    foreach {all sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
        set net ""
        set partition ""
        foreach source $sources {
            if {[string match net:* $source]} {
                set net [string range $source 4 end]
            } elseif {[string match inst:* $source]} {
                set inst [$block findInst [string range $source 5 end]]
                if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                    set partition [$inst getName]
                }
            }
        }
        if {$net ne "" && $partition ne ""} {
            lappend shorts [list $net $partition $layer $x0 $y0 $x1 $y1]
        }
    }
    return $shorts
}

# A box of a partition's master, placed, in database units
proc place_box {inst x0 y0 x1 y1} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    if {$orient ni {R0 MY MX R180}} {
        utl::error FLW 979 "[$inst getName]: orientation $orient is not handled"
    }
    return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
}

# The temporary obstruction for one short, in database units
proc band_for {short} {
    global block tech dbu
    lassign $short net_name partition layer_name x0 y0 x1 y1
    set inst [$block findInst $partition]
    set layer [$tech findLayer $layer_name]
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    if {$above eq "NULL"} {
        utl::error FLW 978 "$net_name: no routing layer above $layer_name"
    }
    set cx [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set cy [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    # The partition's obstruction on the marker's layer that holds the marker
    set found ""
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
            continue
        }
        lassign [place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] rx0 ry0 rx1 ry1
        if {$rx0 <= $cx && $cx <= $rx1 && $ry0 <= $cy && $cy <= $ry1} {
            set found [list $rx0 $ry0 $rx1 $ry1]
            break
        }
    }
    if {$found eq ""} {
        utl::error FLW 977 "$net_name: no $layer_name obstruction of $partition holds the short at ($x0, $y0)"
    }
    lassign $found ox0 oy0 ox1 oy1
    set inside [expr {round(0.3 * $dbu)}]
    set outside [expr {round(0.05 * $dbu)}]
    # Wires of the layer above run along the band
    if {[$above getDirection] eq "VERTICAL"} {
        if {$cx - $ox0 < $ox1 - $cx} {
            set band [list [expr {$ox0 - $outside}] $oy0 [expr {$ox0 + $inside}] $oy1]
        } else {
            set band [list [expr {$ox1 - $inside}] $oy0 [expr {$ox1 + $outside}] $oy1]
        }
    } else {
        if {$cy - $oy0 < $oy1 - $cy} {
            set band [list $ox0 [expr {$oy0 - $outside}] $ox1 [expr {$oy0 + $inside}]]
        } else {
            set band [list $ox0 [expr {$oy1 - $inside}] $ox1 [expr {$oy1 + $outside}]]
        }
    }
    return [list $above $band]
}

# The markers of the last route: the newest of the reports named, since a
# hold round that finds no endpoint to mend does not route
set markers ""
foreach name $::env(ECO_MARKERS) {
    set path $::env(REPORTS_DIR)/$name
    if {[file exists $path] && ($markers eq "" || [file mtime $path] > [file mtime $markers])} {
        set markers $path
    }
}
if {$markers eq ""} {
    utl::error FLW 973 "None of the marker reports $::env(ECO_MARKERS) exists"
}
utl::info FLW 972 "Markers of the last route: [file tail $markers]"

source $::env(TOP_FLOW_DIR)/fastroute.tcl
for {set attempt 1} {1} {incr attempt} {
    set shorts [partition_shorts $markers]
    if {[llength $shorts] == 0} {
        utl::info FLW 976 "No short against a partition in [file tail $markers]"
        break
    }
    if {$attempt > 3} {
        utl::error FLW 975 "[llength $shorts] shorts against a partition remain after three attempts: $shorts"
    }
    global_route -start_incremental
    set obstructions {}
    set nets {}
    foreach short $shorts {
        lassign [band_for $short] above band
        lassign $band bx0 by0 bx1 by1
        lappend obstructions [odb::dbObstruction_create $block $above $bx0 $by0 $bx1 $by1]
        set net [$block findNet [lindex $short 0]]
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
        utl::info FLW 974 [format "%s short with %s on %s at (%.3f, %.3f) um: %s barred from %.3f to %.3f um, %.3f to %.3f um" \
            [lindex $short 0] [lindex $short 1] [lindex $short 2] [lindex $short 3] [lindex $short 4] \
            [$above getName] [expr {$bx0 / double($dbu)}] [expr {$bx1 / double($dbu)}] \
            [expr {$by0 / double($dbu)}] [expr {$by1 / double($dbu)}]]
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -resistance_aware
    set markers $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt
    detailed_route -output_drc $markers -verbose 1
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}
write_result
