# Top scan chains, spare gates and tie cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Release the pin stage seeds
# They were held under their pins through global placement and now take part
# in legalization and repair like every other cell.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# Find the clock port that reaches a flop
# Before the tree the clock passes only clock gates and port buffers.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Sort flops into a snake of 10 um columns
# The top's flops lie in narrow channels, so columns that alternate up and
# down keep every scan net short.
proc snake_order {flops dbu} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {int($x / (10.0 * $dbu))}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $flop]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

# Collect the scan flops of each clock domain
set domains {clk 20 ring_clk 21}
set members [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $members $source]} {
        utl::error FLW 931 "[$inst getName] is clocked from '$source', which has no top chain"
    }
    dict lappend members $source $inst
}

# Stitch one chain per domain
# SDFHx1 has only QN, so every stage inverts the shifted bit. A chain must
# not end on a synchronizer's first stage, so such an end is swapped inward.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {clock chain} $domains {
    set order [snake_order [dict get $members $clock] $dbu]
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap > 0 && [string match {*stage1*} [[lindex $order $swap] getName]]} {
        incr swap -1
    }
    if {$swap != $last} {
        set moved [lindex $order $last]
        lset order $last [lindex $order $swap]
        lset order $swap $moved
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }

    # Buffer the chain's input port
    # buffer_ports ran before the chain existed, so the port would meet the
    # first flop directly.
    set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_${chain}_buffer"]
    [$port_buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$port_buffer findITerm Y] connect $net
    set pin_box [$scan_in getBBox]
    $port_buffer setLocation [expr {[$pin_box xMax] + round(1.0 * $dbu)}] [$pin_box yMin]
    $port_buffer setPlacementStatus PLACED
    puts $chain_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach flop $order {
        [$flop findITerm SI] connect $net
        puts $chain_file [$flop getName]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$flop getName]"]
            [$flop findITerm QN] connect $net
        }
    }

    # Hand the chain to the output port in place of its tie
    # The port may already have a buffer from buffer_ports, whose input then
    # takes the chain.
    set port_net [$scan_out getNet]
    set driver [$port_net getFirstOutput]
    set tie_net $port_net
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        $scan_out disconnect
        $scan_out connect $net
    }
    foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
        odb::dbNet_destroy $tie_net
    }
    utl::info FLW 932 "Scan chain $chain ($clock): [llength $order] flops"
}
close $chain_file

# Move the spare input ties next to the partition pins
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match {spare_in*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 933 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a tie cell"
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gap [expr {round(1.5 * $dbu)}]
        set distances [list \
            west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        switch $edge {
            west { set x [expr {[$box xMin] - 2 * $gap}] }
            east { set x [expr {[$box xMax] + $gap}] }
            south { set y [expr {[$box yMin] - 2 * $gap}] }
            north { set y [expr {[$box yMax] + $gap}] }
        }
        [$driver getInst] setLocation $x $y
        [$driver getInst] setPlacementStatus PLACED
        set tie_master [[$driver getInst] getMaster]
        incr moved
    }
}
utl::info FLW 934 "Moved $moved spare input ties next to their partition pins"

# Add the spare gates
# Three groups stand where the late changes land: below the hash partition
# by the composer, in the west channel by the ring node, and in the north
# channel above the hash partition. Their inputs are tied low and they are
# dont_touch, so no repair takes them before an ECO does. They hold no flop,
# which would stop the tree builder.
set spare_cells {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 BUFx2 AOI21x1 OAI21x1 AO22x1 XOR2x1}
set vt [lindex [split [$tie_master getName] _] end]
set die [$block getDieArea]
set hash_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "psr_hash"} {
        set hash_box [$inst getBBox]
    }
}
set middle [expr {([$hash_box xMin] + [$hash_box xMax]) / 2}]
set groups [list \
    south $middle [expr {[$hash_box yMin] / 2}] \
    west [expr {round(3.0 * $dbu)}] [expr {([$die yMin] + [$die yMax]) / 2}] \
    north $middle [expr {([$hash_box yMax] + [$die yMax]) / 2}]]
set spares {}
foreach {group x y} $groups {
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
    lappend spares [$tie getName]
    set tie_net [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set index 0
    foreach cell $spare_cells {
        set master [$db findMaster ${cell}_ASAP7_75t_$vt]
        set spare [odb::dbInst_create $block $master "spare_${group}_$index"]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$spare findITerm [$mterm getName]] connect $tie_net
            }
        }
        $spare setLocation [expr {$x + round(0.6 * ($index + 1) * $dbu)}] $y
        $spare setPlacementStatus PLACED
        lappend spares [$spare getName]
        incr index
    }
}

# Connect the supplies before dont_touch, which global_connect skips
global_connect
foreach name $spares {
    set_dont_touch [get_cells $name]
}
utl::info FLW 935 "Added [expr {[llength $groups] / 3}] spare groups of [llength $spare_cells] gates"
