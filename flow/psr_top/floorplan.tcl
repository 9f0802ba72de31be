# psr_top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Find the partitions
set lanes {}
set hashes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    switch [$master getName] {
        psr_lane { lappend lanes [$inst getName] }
        psr_hash { lappend hashes [$inst getName] }
        default { utl::error FLW 901 "Unexpected block [$inst getName] ([$master getName])" }
    }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 4 || [llength $hashes] != 1} {
    utl::error FLW 902 "Expected four psr_lane and one psr_hash, found $lanes $hashes"
}

# Order the row by data flow
# The hash partition takes every stream, so it sits in the middle with two
# lanes on each side. The eastern lanes are mirrored, so that each lane turns
# the same edge towards the hash partition and the composer below it.
set row [list \
    [lindex $lanes 0] R0 \
    [lindex $lanes 1] R0 \
    [lindex $hashes 0] R0 \
    [lindex $lanes 2] MY \
    [lindex $lanes 3] MY]

# Spread the channels evenly
set used_width 0.0
set row_height 0.0
foreach {name orient} $row {
    set master [[$block findInst $name] getMaster]
    set used_width [expr {$used_width + double([$master getWidth]) / $dbu}]
    set row_height [expr {max($row_height, double([$master getHeight]) / $dbu)}]
}
set channel [expr {($die_width - $used_width) / 6.0}]
set bottom [expr {($die_height - $row_height) / 2.0}]

# Place the partitions
set x $channel
foreach {name orient} $row {
    set master [[$block findInst $name] getMaster]
    place_macro -macro_name $name -location [list $x $bottom] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + double([$master getWidth]) / $dbu + $channel}]
}

# Check the channel widths
set edges [list 0.0]
foreach {name orient} $row {
    set box [[$block findInst $name] getBBox]
    lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    set south [expr {double([$box yMin]) / $dbu}]
    set north [expr {$die_height - double([$box yMax]) / $dbu}]
    if {$south > 12.0 || $north > 12.0} {
        utl::error FLW 903 "$name leaves a channel wider than 12 um (south $south, north $north)"
    }
}
lappend edges $die_width
set widths {}
foreach {left right} $edges {
    set width [expr {$right - $left}]
    lappend widths [format %.3f $width]
    if {$width > 12.0 || $width < 0.0} {
        utl::error FLW 904 "Vertical channel of $width um between $left and $right"
    }
}
utl::info FLW 905 "Partition row [join [dict keys $row] {, }], channels $widths um, south [format %.3f $south] um, north [format %.3f $north] um"

# Read the pin file
set pin_file [open $::env(TOP_PIN_FILE)]
set north_pins {}
set west_pins {}
set layers [dict create]
while {[gets $pin_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line edge order pin layer
    lappend ${edge}_pins $pin
    dict set layers $pin $layer
}
close $pin_file

# Compare the pin file with the ports
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set listed [dict keys $layers]
foreach port $ports {
    if {$port ni $listed} {
        utl::error FLW 906 "Port $port is missing from $::env(TOP_PIN_FILE)"
    }
}
foreach pin $listed {
    if {$pin ni $ports} {
        utl::error FLW 907 "Pin $pin of $::env(TOP_PIN_FILE) is no port of psr_top"
    }
}

# Place a row of pins on the routing grid
# Pins are spread over the edge at a whole number of tracks, centred, and
# listed from the west end (north edge) or from the north end (west edge).
proc place_pin_row {pins layers edge length} {
    set tech_layer [[ord::get_db_tech] findLayer [dict get $layers [lindex $pins 0]]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [expr {double([$tech_layer getPitch]) / $dbu}]
    set offset [expr {double([$tech_layer getOffset]) / $dbu}]
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    set count [llength $pins]
    set step [expr {floor(($length - 4.0) / ($count - 1) / $pitch) * $pitch}]
    set first [expr {($length - $step * ($count - 1)) / 2.0}]
    set first [expr {$offset + round(($first - $offset) / $pitch) * $pitch}]
    set die [[ord::get_db_block] getDieArea]
    set top [expr {double([$die yMax]) / $dbu}]
    set index 0
    foreach pin $pins {
        set along [expr {$first + $index * $step}]
        if {$edge eq "north"} {
            place_pin -pin_name $pin -layer [$tech_layer getName] \
                -location [list $along $top] -pin_size [list $width 0.3] -force_to_die_boundary
        } else {
            set y [expr {$top - $along}]
            set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
            place_pin -pin_name $pin -layer [$tech_layer getName] \
                -location [list 0.0 $y] -pin_size [list 0.3 $width] -force_to_die_boundary
        }
        incr index
    }
    utl::info FLW 908 "Placed $count pins on the $edge edge, [format %.3f $step] um apart"
}

place_pin_row $north_pins $layers north $die_width
place_pin_row $west_pins $layers west $die_height
