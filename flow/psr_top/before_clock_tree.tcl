# Top clock tree preparation

source $::env(TOP_FLOW_DIR)/clock_buffers.tcl

# Estimate clock wires on M5
# The platform's clock wire figure is 51 ohm/um, and the tree runs on M5.
set_wire_rc -clock -layer M5

# Cluster the leaves tightly
# The top's registers stand in channels 12 to 14 um wide, where the stock
# clusters strung one leaf buffer along a long stretch of channel (leaf
# buffers of 100 to 130 ps). The tree step reads these arguments after this
# hook. The root nets get no non-default rule, which the router dropped
# anyway once the channels filled (GRT-0273). The tree below the taps uses
# BUFx12f and no dummy loads: in run top-s15-3 its 311 BUFx24 drew 2.59 mW
# of the top's own 8.70 mW in the workload, and 165 dummy loads stood in
# the leaves.
set cts_args "-sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
    -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
    -buf_list BUFx12f_ASAP7_75t_R -root_buf BUFx16f_ASAP7_75t_R \
    -sink_clustering_buffer BUFx12f_ASAP7_75t_R -tree_buf BUFx12f_ASAP7_75t_R"

# Take the partitions off the clock net
# The tree builder would hang them on its macro tree, balanced by the views'
# clock tree path, which a placed view gives as several ns. The hook after
# the tree drives them from a branch of their own.
set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 951 "[$inst getName]/clk is on no net"
    }
    lappend ::partition_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
utl::info FLW 952 "Took [llength $::partition_clock_pins] partition clock pins off the tree"

# Split the register clock into taps
# One tree over the whole die drew its upper levels straight across the
# partitions, where the top has only vertical M7. At global route those nets
# went round through the channels, and the far leaves arrived up to 500 ps
# late. The registers are therefore split into regions along the channels:
# five along the north channel, five along the south one and two in each
# vertical channel, its upper and its lower half. With one region a
# vertical channel, the channel east of u_lane2 held 76 registers in its
# upper part and 11 output registers of the scanout stream 120 um below
# them (run rel-1.2): the tree builder put their two leaf buffers among the
# upper registers, 98 um from their loads, and sign-off read 93 ps of clock
# slew at TT on six of them (limit 60 ps) and the targets 104 ps of register
# skew at SS (limit 80 ps). Each region gets a tap buffer, fed from the clock port by
# repeaters that keep to the channels, and the tree builder grows a local
# tree below every tap. The hook after the tree balances the taps. Clock
# gates get taps of their own, because the tree builder does not balance a
# listed gated net against its parent, and their registers came 90 ps after
# the others at the fast corner.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
set edges {}
set bottom 1e9
set top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        set bottom [expr {min($bottom, double([$box yMin]) / $dbu)}]
        set top [expr {max($top, double([$box yMax]) / $dbu)}]
    }
}
set edges [lsort -real -index 0 $edges]
set middle_y [expr {($top + $bottom) / 2.0}]
set north_y [expr {($top + [lindex $core_box 3]) / 2.0}]
set south_y [expr {([lindex $core_box 1] + $bottom) / 2.0}]
set vertical_x {}
set left [lindex $core_box 0]
foreach edge $edges {
    lappend vertical_x [expr {($left + [lindex $edge 0]) / 2.0}]
    set left [lindex $edge 1]
}
lappend vertical_x [expr {($left + [lindex $core_box 2]) / 2.0}]
set span [expr {([lindex $core_box 2] - [lindex $core_box 0]) / 5.0}]

proc region_of {x y} {
    upvar bottom bottom top top middle_y middle_y edges edges core_box core_box span span
    if {$y > $top} {
        return north_[expr {min(4, int(($x - [lindex $core_box 0]) / $span))}]
    }
    if {$y < $bottom} {
        return south_[expr {min(4, int(($x - [lindex $core_box 0]) / $span))}]
    }
    set index 0
    foreach edge $edges {
        if {$x < [lindex $edge 0]} {
            break
        }
        incr index
    }
    return [expr {$y >= $middle_y ? "upper" : "lower"}]_$index
}

# Build the taps of both clocks
# The ring clock's registers lie along the north channel too, where one leaf
# of its stock tree spanned lane 1 and reached 299 ps of slew.
set ::clock_taps {}
set tap_nets {}
set ring_port [$block findBTerm ring_clk]
foreach {clock_net prefix} [list [$block findNet [lindex $::partition_clock_pins 0 1]] clk \
        [$ring_port getNet] ring] {

    # Sort the clock's sinks into regions
    set clock_port [lindex [$clock_net getBTerms] 0]
    set regions [dict create]
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [centre [[$iterm getInst] getBBox]] x y
        set region [region_of $x $y]
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set region gated_$region
        }
        dict lappend regions $region [list $iterm $x $y]
    }

    # Feed each region's tap from the port
    set vt [lindex [split [[[[lindex [dict get $regions [lindex [dict keys $regions] 0]] 0 0] getInst] getMaster] getName] _] end]
    set repeater [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
    set tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt]
    lassign [centre [$clock_port getBBox]] port_x port_y
    set trunk_x [expr {$port_x + 3.0}]
    set root_net [clock_buffer ${prefix}_taps_root $repeater [list [expr {$port_x + 1.5}] $port_y] $clock_net]
    dict for {region sinks} $regions {
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [lrange [split $region _] end-1 end] side index
        switch $side {
            north { set waypoints [list [list $trunk_x $north_y] [list $mean_x $north_y]] }
            south { set waypoints [list [list $trunk_x $south_y] [list $mean_x $south_y]] }
            upper - lower {
                set channel_x [lindex $vertical_x $index]
                if {$index == 0} {
                    set waypoints [list [list $channel_x $mean_y]]
                } else {
                    set via [expr {$side eq "upper" ? $north_y : $south_y}]
                    set waypoints [list [list $trunk_x $via] [list $channel_x $via] [list $channel_x $mean_y]]
                }
            }
        }
        set net $root_net
        set from [list $trunk_x $port_y]
        set leg 0
        foreach point $waypoints {
            set net [clock_wire ${prefix}_tap_${region}_$leg $repeater $net $from $point]
            set from $point
            incr leg
        }
        set tap_net [clock_buffer ${prefix}_tap_$region $tap_master [lindex $waypoints end] $net]
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
        lappend ::clock_taps [list ${prefix}_tap_$region [llength $sinks] $prefix]
        utl::info FLW 953 [format "Clock tap %s: %d sinks at (%.1f, %.1f)" ${prefix}_tap_$region \
            [llength $sinks] $mean_x $mean_y]
    }
}

# Grow trees below the taps and the gates
# Nets behind a clock gate get a tree only when they are listed. The tree
# builder does not find listed nets whose names hold escaped brackets, so
# the gated nets are renamed first.
set tree_nets $tap_nets
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        $gated rename clk_gated_$gates
        lappend tree_nets clk_gated_$gates
        incr gates
    }
}
global_connect
set ::env(CTS_ARGS) "$cts_args -clk_nets {$tree_nets}"
utl::info FLW 954 "Trees for [llength $tap_nets] taps and [expr {[llength $tree_nets] - [llength $tap_nets]}] other clock nets"
