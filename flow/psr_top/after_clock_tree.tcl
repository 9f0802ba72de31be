# Partition clock branch and repair after the tree

source /opt/signoff/sdc.tcl
source $::env(TOP_FLOW_DIR)/clock_buffers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read a partition's insertion delay
# A view written from a routed partition carries its tree in the clock tree
# path of its clk pin. A placed view has no tree there (several ns of
# unbuffered net instead), so the mean register arrival from the partition's
# own clock tree log stands in, or while that is being rewritten, the target
# of the partitions' tree settings.
proc partition_latency {master {corner fast}} {
    set view ""
    set variable [string toupper $corner]_LIB_FILES
    foreach library $::env($variable) {
        if {[file tail $library] eq "${master}_${corner}.lib"} {
            set view $library
        }
    }
    if {$view eq ""} {
        utl::error FLW 961 "No $corner view of $master in $variable"
    }
    set text [read [set channel [open $view]]]
    close $channel
    set pin [string range $text [string first {pin("clk")} $text] end]
    set pin [string range $pin 0 [string first {pin(} $pin 5]]
    if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $pin -> early]
        && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $pin -> late]
        && $early > 50.0 && $late < 600.0} {
        return [list [expr {($early + $late) / 2.0}] view]
    }
    set log [file dirname [file dirname $view]]/logs/asap7/$master/base/4_1_cts.log
    if {[file exists $log]} {
        set text [read [set channel [open $log]]]
        close $channel
        set found {}
        if {[string match "*Elapsed time*" $text]} {
            set found [regexp -all -inline {mean register clock arrival ([0-9.]+) ps} $text]
        }
        if {[llength $found]} {
            return [list [lindex $found end] "clock tree log"]
        }
    }
    set settings $::env(TOP_ROOT)/flow/common/backend.mk
    set text [read [set channel [open $settings]]]
    close $channel
    if {![regexp -line {^export PSR_CLOCK_LATENCY\s*=\s*([0-9.]+)} $text -> target]} {
        utl::error FLW 963 "$view has no clock tree, $log gives no arrival and $settings no target"
    }
    return [list $target "tree target, since its clock tree log is not complete"]
}

# Read the clock arrival at a pin at the fast corner, in ps
# Balancing at the slow corner left u_hash 112 ps behind the top's
# registers at the fast corner, and hold repair then strung 3,500 buffers
# into the render streams, which overflowed the north channel.
#
# The pad buffers that balance the tree are small cells with almost no wire,
# whose delay at the slow corner is about twice that at the fast one. The
# repeated trunks carry 80 um of wire a stage and grow only by about half.
# Balanced at the fast corner alone, a tap with twelve pads came 110 ps after
# an unpadded one at the slow corner (run 17: 93 ps of register skew at the
# slow corner, setup and port skew missed there). So every balance below
# weighs both corners and stops where the worse corner's error is least.
proc corner_arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set clock [expr {[dict exists $times clk] ? "clk" : [lindex [dict keys $times] 0]}]
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc balance_arrival {pin_name} {
    return [corner_arrival $pin_name fast]
}

proc register_arrival {{corner fast}} {
    return [mean_clock_arrival clk $corner]
}

# The error of a pair of arrivals {fast slow} against a pair of targets:
# the larger of the two corners' distances
proc balance_error {arrivals targets} {
    return [expr {max(abs([lindex $arrivals 0] - [lindex $targets 0]),
                      abs([lindex $arrivals 1] - [lindex $targets 1]))}]
}

# Whether one more pad of delay {fast slow} brings arrivals closer to targets
proc pad_helps {arrivals targets pad} {
    set next [list [expr {[lindex $arrivals 0] + [lindex $pad 0]}] [expr {[lindex $arrivals 1] + [lindex $pad 1]}]]
    return [expr {[balance_error $next $targets] < [balance_error $arrivals $targets] - 0.5}]
}

# Collect register clock pins below a clock net
proc tree_sinks {net limit} {
    set sinks {}
    set frontier [list $net]
    while {[llength $frontier] && [llength $sinks] < $limit} {
        set next {}
        foreach frontier_net $frontier {
            foreach iterm [$frontier_net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } elseif {[[$inst getMaster] isSequential]} {
                    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set frontier $next
    }
    return [lrange $sinks 0 [expr {$limit - 1}]]
}

# Mean arrival {fast slow} of the registers below a tap
proc tap_arrival {tap} {
    set block [ord::get_db_block]
    set net [[[$block findInst $tap] findITerm Y] getNet]
    set sinks [tree_sinks $net 40]
    set result {}
    foreach corner {fast slow} {
        set times [lmap pin $sinks {corner_arrival $pin $corner}]
        lappend result [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $result
}

# Split long leaves
# In a vertical channel whose registers lie at both ends, the tree builder
# hung both ends on one leaf net. In run top-s15-3 a leaf of the channel east
# of u_lane1 spanned 144 um, and its four far registers (u_composer.credits)
# saw 117 ps of clock slew at TT, against sign-off's 60 ps. A net of the
# built tree that clocks registers and whose loads span more than 50 um is
# split at the widest gap between its loads along its longer side, if that
# gap is 40 um or more: the leaf then clocks two groups apart. A leaf along
# a row of pin registers is kept whole. In run top-s17-f, such a leaf of 16
# pin registers on the north edge (69 um, widest gap 16 um) was split, the
# extra stage put its registers 47.8 ps after the mean of the port
# registers, and sign-off's port skew (47.15 ps) failed. The part nearest
# the leaf's driver stays on it, and the other part gets a copy of the
# driver, fed from the driver's own input net and placed at the part's
# centre, so that both parts keep the leaf's number of stages. In run s18
# each part had instead a chain of a buffer below the driver; that extra
# stage put a split leaf's seven port registers 35.9 ps later at SS, and
# sign-off's port skew failed at 51.3 ps. A leaf whose driver is not a
# buffer keeps the chain. The taps are balanced after this.
proc load_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre [$iterm getBBox]] x y
            lappend points [list $iterm $x $y]
        }
    }
    return $points
}
proc span_of {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_[lindex [split [[[$block findInst [lindex $::clock_taps 0 0]] getMaster] getName] _] end]]
set long_nets {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
        continue
    }
    set points [load_points $net]
    set registers [llength [lsearch -all -inline -not [lmap point $points {[[[lindex $point 0] getInst] getMaster] isSequential}] 0]]
    if {[llength $points] < 2 || $registers == 0} {
        continue
    }
    lassign [span_of $points] dx dy
    if {$dx + $dy > 50.0} {
        lappend long_nets $net
    }
}
set split_count 0
foreach net $long_nets {
    set points [load_points $net]
    lassign [span_of $points] dx dy
    set axis [expr {$dy > $dx ? 2 : 1}]
    set points [lsort -real -index $axis $points]
    set gap -1.0
    set cut 1
    for {set index 1} {$index < [llength $points]} {incr index} {
        set step [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
        if {$step > $gap} {
            set gap $step
            set cut $index
        }
    }
    if {$gap < 40.0} {
        utl::info FLW 957 [format "Kept leaf %s (%d loads over %.1f um): its widest gap is %.1f um" \
            [$net getName] [llength $points] [expr {$dx + $dy}] $gap]
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [centre [$driver getBBox]] driver_x driver_y
    set parts [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]]
    set centres {}
    foreach part $parts {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part])}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 2}]] / double([llength $part])}]
        lappend centres [list $centre_x $centre_y [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]]
    }
    set driver_input [$driver findITerm A]
    if {[string match BUF* [[$driver getMaster] getName]] && $driver_input ne "NULL" && [$driver_input getNet] ne "NULL"} {
        # The far part moves to a copy of the driver
        set far [expr {[lindex $centres 1 2] > [lindex $centres 0 2] ? 1 : 0}]
        lassign [lindex $centres $far] centre_x centre_y
        set copy_net [clock_buffer [$net getName]_split_$far [$driver getMaster] [list $centre_x $centre_y] [$driver_input getNet]]
        foreach point [lindex $parts $far] {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        incr split_count
        utl::info FLW 958 [format "Split leaf %s (%d loads over %.1f um) at a gap of %.1f um: %d loads on a copy of %s (%s) %.1f um from it" \
            [$net getName] [llength $points] [expr {$dx + $dy}] $gap [llength [lindex $parts $far]] [$driver getName] \
            [[$driver getMaster] getName] [lindex $centres $far 2]]
        continue
    }
    # A driver that is not a buffer: each part gets a chain of buffers from
    # the driver to its centre, at most 60 um apart, equally long for both
    set chains {}
    foreach centre $centres {
        lassign $centre centre_x centre_y length
        lappend chains [list $centre_x $centre_y [expr {max(1, int(ceil($length / 60.0)))}]]
    }
    set stages [tcl::mathfunc::max [lindex $chains 0 2] [lindex $chains 1 2]]
    foreach part $parts chain $chains part_index {0 1} {
        lassign $chain centre_x centre_y count
        set chain_net $net
        for {set step 1} {$step <= $stages} {incr step} {
            set along [expr {min($step, $count) / double($count)}]
            set x [expr {$driver_x + ($centre_x - $driver_x) * $along}]
            set y [expr {$driver_y + ($centre_y - $driver_y) * $along}]
            set chain_net [clock_buffer [$net getName]_split_${part_index}_$step $split_master [list $x $y] $chain_net]
        }
        foreach point $part {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $chain_net
        }
    }
    incr split_count
    utl::info FLW 958 [format "Split leaf %s (%d loads over %.1f um) at a gap of %.1f um, %d stages a part" \
        [$net getName] [llength $points] [expr {$dx + $dy}] $gap $stages]
}
utl::info FLW 959 "Split $split_count clock nets whose loads spanned more than 50 um with a gap of 40 um or more"

# Bring far leaf buffers to their loads
# A leaf buffer of the built tree can stand far from the registers that it
# clocks: in run rel-1.2 two leaf buffers of the channel east of u_lane2
# stood 98 um from their loads, which gave those registers 93 ps of clock
# slew at TT and the latest arrival of the die. A leaf buffer whose loads'
# centre lies more than 40 um from it moves to that centre, so that it
# drives a short leaf and its input net carries the long wire from the
# stronger stage above. The number of stages stays the same, and the
# legalization below places it. The taps are balanced after this.
set moved_count 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
        continue
    }
    set points [load_points $net]
    set registers [llength [lsearch -all -inline -not [lmap point $points {[[[lindex $point 0] getInst] getMaster] isSequential}] 0]]
    set output [$net getFirstOutput]
    if {![llength $points] || $registers == 0 || $output eq "NULL"} {
        continue
    }
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [centre [$driver getBBox]] driver_x driver_y
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double([llength $points])}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {$distance <= 40.0} {
        continue
    }
    set master [$driver getMaster]
    $driver setLocation [expr {round($centre_x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($centre_y * $dbu - [$master getHeight] / 2.0)}]
    $driver setPlacementStatus PLACED
    incr moved_count
    utl::info FLW 997 [format "Moved leaf buffer %s (%d loads) by %.1f um to its loads' centre (%.1f, %.1f)" \
        [$driver getName] [llength $points] $distance $centre_x $centre_y]
}
utl::info FLW 998 "Moved $moved_count leaf buffers that stood more than 40 um from their loads"

# Balance the clock taps
# Taps far along the channels come later, so the others get pad buffers
# ahead of their tap buffer. The targets are the latest tap's arrivals at
# each corner. A BUFx4 pad of the taps' own threshold voltage (RVT) adds
# 17.1 ps at the fast corner and 34.1 ps at the slow one, twice as much,
# while the taps' latest registers arrive only 1.65 times later at the slow
# corner. With such pads alone, clk_tap_upper_0, whose two registers
# (u_ready_reset) stand beside the clock port and need twelve pads, came
# 34.2 ps early at the fast corner while already 18.6 ps late at the slow
# one, and sign-off's port skew failed at the fast corner (51.35 ps against
# 47.15 ps, run rel-1.3a). An LVT BUFx4 pad adds about 14.6 and 25.4 ps (a
# chain of them, from the library's tables), 1.74 times. So each tap takes
# the counts of the two kinds that bring the worse corner closest to its
# target, chosen again after each pad with the delays measured so far; a
# kind's delay is measured at its first pad, and until then the estimate
# stands in.
estimate_parasitics -placement
set tap_targets [dict create clk {0.0 0.0} ring {0.0 0.0}]
foreach entry $::clock_taps {
    lassign $entry tap sinks clock
    lassign [tap_arrival $tap] fast slow
    lassign [dict get $tap_targets $clock] target_fast target_slow
    dict set tap_targets $clock [list [expr {max($target_fast, $fast)}] [expr {max($target_slow, $slow)}]]
}
dict for {clock targets} $tap_targets {
    utl::info FLW 956 [format "%s taps: latest registers at %.1f ps (fast) and %.1f ps (slow)" $clock {*}$targets]
}
set tap_vt [lindex [split [[[$block findInst [lindex $::clock_taps 0 0]] getMaster] getName] _] end]
set pad_kinds [dict create \
    regular [dict create master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$tap_vt] delay {17.0 33.0} measured 0] \
    low [dict create master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] delay {14.6 25.4} measured 0]]
if {$tap_vt eq "L"} {
    dict unset pad_kinds low
}

# The counts of each kind, at most 30 pads in all, whose arrivals come
# closest to the targets at the worse corner; among counts within 0.5 ps of
# the best, the fewest pads
proc pad_plan {arrivals targets kinds limit} {
    set names [dict keys $kinds]
    set regular [dict get $kinds regular delay]
    set low [expr {[dict exists $kinds low] ? [dict get $kinds low delay] : {0.0 0.0}}]
    set low_limit [expr {[dict exists $kinds low] ? $limit : 0}]
    set plans {}
    for {set a 0} {$a <= $limit} {incr a} {
        for {set b 0} {$a + $b <= $limit && $b <= $low_limit} {incr b} {
            set next [list [expr {[lindex $arrivals 0] + $a * [lindex $regular 0] + $b * [lindex $low 0]}] \
                           [expr {[lindex $arrivals 1] + $a * [lindex $regular 1] + $b * [lindex $low 1]}]]
            lappend plans [list [balance_error $next $targets] $a $b]
        }
    }
    set best [lindex [lsort -real -index 0 $plans] 0 0]
    set chosen {}
    foreach plan $plans {
        if {[lindex $plan 0] <= $best + 0.5 && ($chosen eq "" ||
                [lindex $plan 1] + [lindex $plan 2] < [lindex $chosen 1] + [lindex $chosen 2])} {
            set chosen $plan
        }
    }
    return $chosen
}

foreach entry $::clock_taps {
    lassign $entry tap sinks clock
    set targets [dict get $tap_targets $clock]
    set local $tap
    set pads 0
    set counts [dict create regular 0 low 0]
    set arrivals [tap_arrival $tap]
    while {$pads < 30} {
        lassign [pad_plan $arrivals $targets $pad_kinds [expr {30 - $pads}]] error regular low
        if {$regular + $low == 0 || $error >= [balance_error $arrivals $targets] - 0.5} {
            break
        }
        set kind [expr {$low > 0 ? "low" : "regular"}]
        set master [dict get $pad_kinds $kind master]
        set pad_input [[$block findInst $local] findITerm A]
        lassign [centre [$pad_input getBBox]] x y
        insert_buffer -buffer_cell [$master getName] -net [$pad_input getNet] \
            -load_pins [get_pins $local/A] -location [list $x $y] \
            -buffer_name ${tap}_pad_$pads -net_name ${tap}_pad_$pads
        set local [[[$pad_input getNet] getFirstOutput] getInst]
        set local [$local getName]
        estimate_parasitics -placement
        set before $arrivals
        set arrivals [tap_arrival $tap]
        if {![dict get $pad_kinds $kind measured]} {
            set delay [list [expr {[lindex $arrivals 0] - [lindex $before 0]}] [expr {[lindex $arrivals 1] - [lindex $before 1]}]]
            dict set pad_kinds $kind delay $delay
            dict set pad_kinds $kind measured 1
            utl::info FLW 957 [format "A pad buffer (%s) adds %.1f ps (fast) and %.1f ps (slow)" [$master getName] {*}$delay]
        }
        dict incr counts $kind
        incr pads
    }
    utl::info FLW 955 [format "%s: registers at %.1f ps (fast) and %.1f ps (slow) after %d pad buffers (%d %s, %d LVT), %d sinks" \
        $tap {*}$arrivals $pads [dict get $counts regular] $tap_vt [dict get $counts low] [lindex $entry 1]]
}
# The register tree's pads below are of the regular kind
set pad_delay [expr {[dict get $pad_kinds regular measured] ? [dict get $pad_kinds regular delay] : {}}]

# Find the clock port and the tree's root buffers
set port_net [$block findNet [lindex $::partition_clock_pins 0 1]]
set port [lindex [$port_net getBTerms] 0]
set roots {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend roots [$iterm getInst]
    }
}
set vt [lindex [split [[[lindex $roots 0] getMaster] getName] _] end]
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
set pin_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
utl::info FLW 964 "Tree roots on [$port_net getName]: [lmap root $roots {$root getName}]"

# Build the partition branch
# It leaves the clock port on a buffer of its own, runs down the west channel
# and along the south channel to a point below u_hash, and on east to
# between the eastern lanes. Each partition pin gets a buffer just south of it, fed from
# the branch repeater nearest to it. Run 18 fed the west pair of lanes from
# a leg that came back west from below u_hash, three repeaters more than the
# trunk that passes below them, and those lanes' pins were the latest at the
# fast corner (31 ps after due) with no pad left to take away.
lassign [centre [$port getBBox]] port_x port_y
set partition_pins {}
set south 1e9
foreach entry $::partition_clock_pins {
    set inst [$block findInst [lindex $entry 0]]
    dict set partition_pins [$inst getName] [centre [[$inst findITerm clk] getBBox]]
    set south [expr {min($south, double([[$inst getBBox] yMin]) / $dbu)}]
}
set channel_y [expr {$south / 2.0}]
set hash_name [lindex [lsearch -inline -glob [dict keys $partition_pins] *hash*] 0]
set middle_x [lindex [dict get $partition_pins $hash_name] 0]
set east [lmap {name point} $partition_pins {
    if {[lindex $point 0] <= $middle_x} continue
    lindex $point 0
}]
set east_x [expr {[tcl::mathop::+ {*}$east] / [llength $east]}]

set root_net [clock_buffer clk_partitions_root $branch_master [list [expr {$port_x + 1.5}] $port_y] $port_net]
set middle_net [clock_wire clk_partitions_trunk $branch_master $root_net \
    [list [expr {$port_x + 3.0}] $port_y] [list $middle_x $channel_y]]
clock_wire clk_partitions_east $branch_master $middle_net [list $middle_x $channel_y] [list $east_x $channel_y]

# Feed each partition from the branch repeater nearest to its pin
set repeaters {}
foreach inst [$block getInsts] {
    if {[string match clk_partitions_* [$inst getName]] && [$inst getName] ne "clk_partitions_root"} {
        lassign [centre [$inst getBBox]] x y
        lappend repeaters [list [[$inst findITerm Y] getNet] $x $y]
    }
}
set feeds [dict create]
dict for {name point} $partition_pins {
    lassign $point pin_x pin_y
    set best ""
    set distance 1e9
    foreach repeater $repeaters {
        lassign $repeater net x y
        set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$here < $distance} {
            set best $net
            set distance $here
        }
    }
    dict set feeds $name $best
    utl::info FLW 969 [format "%s: fed from %s, %.1f um from its pin" $name [$best getName] $distance]
}
set locals {}
dict for {name point} $partition_pins {
    lassign $point pin_x pin_y
    set net [clock_buffer clk_partition_$name $pin_master [list $pin_x [expr {$pin_y - 2.0}]] [dict get $feeds $name]]
    [[$block findInst $name] findITerm clk] connect $net
    dict set locals $name clk_partition_$name
}
global_connect
estimate_parasitics -placement

# Balance the partitions against the top's registers
# Each partition pin must lead the top's mean register arrival by the
# insertion delay that its view carries at that corner. Delay goes where it
# is short: buffers ahead of the tree's roots delay the top's registers, and
# buffers ahead of a partition's own buffer delay that partition. Both weigh
# the fast and the slow corner as the taps do. A placed view has no tree,
# and its arcs count from its pin, so its pin is balanced to the top's
# registers. Its partition's own tree is still reported, because the routed
# view will ask for that lead.
set latencies {}
set trees {}
foreach name [dict keys $partition_pins] {
    set master [[[$block findInst $name] getMaster] getName]
    set lead {}
    set tree {}
    foreach corner {fast slow} {
        lassign [partition_latency $master $corner] latency source
        lappend tree $latency
        lappend lead [expr {$source eq "view" ? $latency : 0.0}]
    }
    dict set trees $name $tree
    dict set latencies $name $lead
    if {$source eq "view"} {
        utl::info FLW 965 [format "%s: insertion delay %.1f ps (fast) and %.1f ps (slow) from its views" $name {*}$tree]
    } else {
        utl::info FLW 965 [format "%s: placed view without a tree, so its pin is balanced to the top's registers (its tree is %.1f ps by its %s)" \
            $name [lindex $tree 1] $source]
    }
}

proc pin_arrival {name {corner fast}} {
    return [corner_arrival $name/clk $corner]
}

# When a partition's registers are due, {fast slow}
proc partition_due {name} {
    upvar latencies latencies
    lassign [dict get $latencies $name] fast slow
    return [list [expr {[pin_arrival $name fast] + $fast}] [expr {[pin_arrival $name slow] + $slow}]]
}

proc registers_due {} {
    return [list [register_arrival fast] [register_arrival slow]]
}

set tolerance 8.0
set latest {0.0 0.0}
foreach name [dict keys $partition_pins] {
    lassign [partition_due $name] fast slow
    set latest [list [expr {max([lindex $latest 0], $fast)}] [expr {max([lindex $latest 1], $slow)}]]
}
utl::info FLW 966 [format "Top registers at %.1f ps (fast) and %.1f ps (slow), latest partition registers due at %.1f and %.1f ps" \
    {*}[registers_due] {*}$latest]

# A pad's delay, if the taps took none
if {![llength $pad_delay]} {
    set pad_delay {17.0 33.0}
}
set pads 0
set pad_input [lmap root $roots {$root findITerm A}]
set arrivals [registers_due]
while {$pads < 60 && [lindex $arrivals 0] < [lindex $latest 0] - $tolerance
       && [pad_helps $arrivals $latest $pad_delay]} {
    lassign [centre [[lindex $pad_input 0] getBBox]] x y
    set pin_names [lmap iterm $pad_input {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell [$pad_master getName] -net [[lindex $pad_input 0] getNet] \
        -load_pins [get_pins $pin_names] -location [list $x $y] \
        -buffer_name clk_register_pad_$pads -net_name clk_register_pad_$pads
    set pad [[[[lindex $pad_input 0] getNet] getFirstOutput] getInst]
    set pad_input [list [$pad findITerm A]]
    estimate_parasitics -placement
    set arrivals [registers_due]
    incr pads
}
utl::info FLW 967 [format "Added %d buffers ahead of the register tree, which now arrives at %.1f ps (fast) and %.1f ps (slow)" \
    $pads {*}$arrivals]
set target $arrivals

dict for {name local} $locals {
    set pads 0
    set pad_input [[$block findInst $local] findITerm A]
    set due [partition_due $name]
    while {$pads < 60 && [pad_helps $due $target $pad_delay]} {
        lassign [centre [$pad_input getBBox]] x y
        insert_buffer -buffer_cell [$pad_master getName] -net [$pad_input getNet] \
            -load_pins [get_pins $local/A] -location [list $x $y] \
            -buffer_name clk_${name}_pad_$pads -net_name clk_${name}_pad_$pads
        set pad [[[$pad_input getNet] getFirstOutput] getInst]
        set local [$pad getName]
        set pad_input [$pad findITerm A]
        estimate_parasitics -placement
        set due [partition_due $name]
        incr pads
    }
    utl::info FLW 968 [format "%s: pin at %.1f ps (fast) after %d pad buffers, registers due at %.1f ps (fast) and %.1f ps (slow)" \
        $name [pin_arrival $name] $pads {*}$due]
}

# Legalize the branch
# Each pad was dropped on the input that it drives, so the legalizer spreads
# them.
global_connect
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree
# The port budgets now count from the registers' mean arrival.
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]


set early [mean_clock_arrival clk fast]
set late [mean_clock_arrival clk slow]

# Report the partition clocks
set output [open $::env(REPORTS_DIR)/4_partition_clocks.txt w]
puts $output [format "top registers, slow %.1f ps, fast %.1f ps" $late $early]
dict for {name latency} $latencies {
    foreach corner {fast slow} index {0 1} {
        puts $output [format "%s pin %.1f ps at the %s corner, lead %.1f ps, own tree %.1f ps, registers due %.1f ps" \
            $name [pin_arrival $name $corner] $corner [lindex $latency $index] [lindex [dict get $trees $name] $index] \
            [expr {[pin_arrival $name $corner] + [lindex $latency $index]}]]
    }
}
close $output
puts [exec cat $::env(REPORTS_DIR)/4_partition_clocks.txt]

# Order the scan chains by clock leaf
# The chains were stitched by location before the tree. On the clocked
# database of run top-s16-b, none of the 1,057 hops between two flops of one
# leaf was short of hold at FF, while 124 of the 1,949 hops between leaves
# were, and 276 of them carried hold cells. The partitions' step keeps each
# chain's flops and groups them by leaf. It writes scan_chains_clock.txt in
# the partitions' form, which is written again here in the top's, with the
# clock and the count of each chain. The stitched order stays in
# scan_chains.txt, so that the tree stage can run again from the placed
# database.
source $::env(TOP_ROOT)/flow/common/scan_reorder.tcl
set chain_clocks [dict create]
set channel [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\S+) } $line -> index clock]} {
        dict set chain_clocks $index $clock
    }
}
close $channel
set ordered {}
set channel [open $::env(RESULTS_DIR)/scan_chains_clock.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+)$} $line -> index scan_in scan_out]} {
        lappend ordered [list $index $scan_in $scan_out {}]
    } elseif {$line ne ""} {
        lset ordered end 3 [concat [lindex $ordered end 3] [list $line]]
    }
}
close $channel
set channel [open $::env(RESULTS_DIR)/scan_chains_clock.txt w]
foreach chain $ordered {
    lassign $chain index scan_in scan_out flops
    puts $channel "chain $index [dict get $chain_clocks $index] $scan_in $scan_out [llength $flops]"
    foreach flop $flops {
        puts $channel $flop
    }
}
close $channel

# Repair setup at the slow corner and hold at the fast corner
# Setup keeps a margin for routing. From global route to the routed layout,
# the top lost 13 ps of setup in run rel-1.0, 22 ps in top-s15-2 and 48 ps in
# top-s15-3 (u_lane3/in_ready into its pin stage's load enable), more than
# the routed ECO's round won back (-31.0 ps at sign-off in top-s15-3). Hold
# repair runs without it, so that the margin does not stop hold buffers on
# paths of little setup slack.
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) 30
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) 0
# Hold repair may use the kit's delay cell HB4xp67, which the platform's
# *xp* pattern bars. One gives about the delay of three BUFx2: run
# top-s16-a took 1,823 BUFx2 here and run top-s16-b 783 delay cells.
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
if {[catch {repair_timing_helper -hold} message]} {
    utl::warn FLW 971 "Hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
detailed_placement
utl::info FLW 970 "Placement violations [check_placement -verbose]"
estimate_parasitics -placement

# Report timing after the tree
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
set output [open $report w]
foreach corner {slow fast} {
    foreach {check limit} {setup -max hold -min} {
        set worst [sta::worst_slack -corner $corner $limit]
        set total [sta::total_negative_slack -corner $corner $limit]
        puts $output [format "%s %s WNS %.1f ps TNS %.1f ps" $corner $check $worst $total]
    }
}
close $output
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/4_cts_hold.rpt
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_cts_skew.rpt
puts [exec cat $report]
