# psr_top power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]

# Standard cell rails
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# Find the partitions from west to east
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partitions [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
            [$inst getOrient]]
    }
}
set partitions [lsort -real -index 0 $partitions]

# M7 straps over the partitions
# A partition of width W is cut into ceil(W / 40 um) equal slices, and its
# sign-off takes the VDD strap at the centre of each slice as a source, with
# VSS 1.92 um further from its west edge. The top adds straps at every
# quarter slice, which includes those centres, so that the partitions' M6
# straps and the channel rails reach M7 every 9 um or less. Offsets count in
# the partition's own frame, so a mirrored lane sees the same crossings as
# the others.
set strap_width 0.544
set strap_pitch 40.0
set vss_offset 1.92
set track 0.064
set straps {}
foreach partition $partitions {
    lassign $partition left right orient
    set width [expr {$right - $left}]
    set quarters [expr {4 * int(ceil($width / $strap_pitch))}]
    for {set strap 1} {$strap < $quarters} {incr strap} {
        set offset [expr {$track * round($strap * $width / $quarters / $track)}]
        foreach net {VDD VSS} along [list $offset [expr {$offset + $vss_offset}]] {
            if {$orient eq "MY"} {
                lappend straps [list [expr {$right - $along}] $net $strap_width]
            } else {
                lappend straps [list [expr {$left + $along}] $net $strap_width]
            }
        }
    }
}

# M7 straps in the vertical channels
# Each channel gets one pair for its own cells, 3 um either side of its middle.
set edges [list $core_left]
foreach partition $partitions {
    lappend edges {*}[lrange $partition 0 1]
}
lappend edges [expr {double([$core xMax]) / $dbu}]
foreach {left right} $edges {
    set middle [expr {($left + $right) / 2.0}]
    lappend straps [list [expr {$middle - 3.0}] VDD $strap_width] [list [expr {$middle + 3.0}] VSS $strap_width]
}

foreach strap $straps {
    lassign $strap centre net width
    add_pdn_stripe -grid {top} -layer {M7} -width $width -nets $net \
        -offset [expr {$centre - $core_left}] -pitch $die_width -number_of_straps 1
}

# M8 and M9 mesh
# Each net has a strap every 40 um on both layers, VDD at 10 um and VSS at
# 30 um from the die origin, so the feed points on M9 form a 40 um grid per
# net. The straps are 2 um wide, the kit's widest. Offsets count from the
# core.
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set mesh_width 2.0
add_pdn_stripe -grid {top} -layer {M8} -width $mesh_width -spacing [expr {20.0 - $mesh_width}] -pitch {40.0} \
    -offset [expr {10.0 - $core_bottom}] -starts_with POWER
add_pdn_stripe -grid {top} -layer {M9} -width $mesh_width -spacing [expr {20.0 - $mesh_width}] -pitch {40.0} \
    -offset [expr {10.0 - $core_left}] -starts_with POWER

# M8 straps over the horizontal channels
# The mesh has no VDD strap over the north channel and no VSS strap over the
# south one, so each gets a strap of that net in the space that the mesh
# leaves free there. Without them the channel cells hung on up to 28 um of
# M7 beyond the last strap of their net. These straps carry no feed point.
set partition_bottom [lindex [lsort -real [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    expr {double([[$inst getBBox] yMin]) / $dbu}
}]] 0]
set partition_top [lindex [lsort -real [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    expr {double([[$inst getBBox] yMax]) / $dbu}
}]] end]
set mesh_vss_top [expr {30.0 + 40.0 * floor(($core_top - 30.0) / 40.0) + $mesh_width / 2.0}]
set mesh_vdd_bottom [expr {10.0 - $mesh_width / 2.0}]
foreach {net centre} [list \
        VDD [expr {(max($partition_top, $mesh_vss_top) + $core_top) / 2.0}] \
        VSS [expr {($core_bottom + min($partition_bottom, $mesh_vdd_bottom)) / 2.0}]] {
    add_pdn_stripe -grid {top} -layer {M8} -width $mesh_width -nets $net \
        -offset [expr {$centre - $core_bottom}] -pitch [expr {2.0 * ($core_top - $core_bottom)}] \
        -number_of_straps 1
}

# Vias
# The V6 cuts of a plain array stand too close for the kit's rules, as do the
# V8 cuts, so both get an explicit cut pitch. The rail stacks under the M7
# straps keep six columns of cuts (0.47 um). At the straps' full width they
# covered most of the channels' M3 tracks, and routed ECOs stopped on
# channel pins that had no access point left.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M7} -cut_pitch 0.078 -max_columns 6
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
# The partitions bring VDD and VSS out as M6 straps, joined here to the M7
# straps that cross them.
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {psr_lane psr_hash} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch 0.078
