# Top ECO, cone copy

# A functional ECO copies logic from the synthesized patched RTL into the
# routed database. Register and partition names match between the two, but
# gate and net names do not, so every cone is walked back from a register's
# D pin or a partition's input pin to registers, partitions and ports, and
# its gates are created anew. A free spare gate of the same cell within
# reach stands in for a new gate.

# Read the synthesized netlist
proc eco_read_netlist {path} {
    global eco_master eco_pins eco_driver eco_ports
    array unset eco_master
    array unset eco_pins
    array unset eco_driver
    set eco_ports {}
    set db [ord::get_db]
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {match direction name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;} $text] {
        lappend eco_ports [string trimleft $name \\]
    }
    set cells [regexp -all -inline {\n\s+(\w+)\s+(\\\S+ |\S+)\s*\(((?:\s*\.\w+\((?:[^()]*)\),?)+)\s*\);} $text]
    foreach {match master name connections} $cells {
        set name [string trim [string trimleft $name \\]]
        set pins {}
        foreach {pin_match pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
            set value [string trim $value]
            if {[string match "\{*" $value]} {
                set bits [lmap bit [split [string trim $value "{} "] ,] {eco_net_name $bit}]
                set index [llength $bits]
                foreach bit $bits {
                    incr index -1
                    lappend pins "$pin\[$index\]" $bit
                }
            } elseif {$value ne ""} {
                lappend pins $pin [eco_net_name $value]
            }
        }
        set eco_master($name) $master
        set eco_pins($name) $pins
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
            continue
        }
        foreach {pin net} $pins {
            set mterm [$cell findMTerm $pin]
            if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
                set eco_driver($net) [list $name $pin]
            }
        }
    }
    utl::info FLW 940 "Read [array size eco_master] cells of $path"
}

proc eco_net_name {text} {
    return [string trim [string trimleft [string trim $text] \\]]
}

# Give a netlist name in the database's form
proc eco_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_is_register {master} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]
}

# Find the database instance of a register or partition
# A register whose type suffix differs between the two syntheses is found
# by its name before the suffix.
proc eco_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [eco_db_name $name]]
    if {$inst ne "NULL"} {
        return $inst
    }
    if {![info exists ::eco_stems]} {
        set ::eco_stems [dict create]
        foreach other [$block getInsts] {
            if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$other getName] -> stem]} {
                dict lappend ::eco_stems $stem $other
            }
        }
    }
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [eco_db_name $name] -> stem]
        && [dict exists $::eco_stems $stem] && [llength [dict get $::eco_stems $stem]] == 1} {
        return [lindex [dict get $::eco_stems $stem] 0]
    }
    return "NULL"
}

# Note a net whose pins change, with its pins before the change
proc eco_touch {net} {
    if {$net eq "NULL" || [$net isSpecial]} {
        return
    }
    if {![dict exists $::eco_touched [$net getName]]} {
        dict set ::eco_touched [$net getName] [eco_pin_places $net]
    }
}

proc eco_pin_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend places [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $places
}

proc eco_connect {iterm net} {
    eco_touch [$iterm getNet]
    eco_touch $net
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Return the database net of a netlist net, copying its cone if needed
proc eco_copy_net {name} {
    global eco_driver eco_master eco_copied
    if {[dict exists $eco_copied $name]} {
        return [dict get $eco_copied $name]
    }
    set block [ord::get_db_block]
    if {![info exists eco_driver($name)]} {
        if {$name in $::eco_ports} {
            set bterm [$block findBTerm [eco_db_name $name]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                dict set eco_copied $name [$bterm getNet]
                return [$bterm getNet]
            }
        }
        utl::error FLW 941 "ECO cone: netlist net $name has no driver and is no port"
    }
    lassign $eco_driver($name) cell pin
    set master $eco_master($cell)
    set db_master [[ord::get_db] findMaster $master]

    # Stop at registers and partitions
    if {[eco_is_register $master] || [$db_master isBlock]} {
        set inst [eco_find_inst $cell]
        if {$inst eq "NULL"} {
            utl::error FLW 942 "ECO cone: $cell is not in the database"
        }
        set iterm [$inst findITerm [expr {[eco_is_register $master] ? "QN" : $pin}]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$::eco_prefix[incr ::eco_count]_q"]
            eco_connect $iterm $net
        }
        dict set eco_copied $name $net
        return $net
    }

    # Pass through the netlist's buffers, which repair sets again
    if {[regexp {^(BUF|HB)} $master]} {
        set net [eco_copy_net [dict get $::eco_pins($cell) A]]
        dict set eco_copied $name $net
        return $net
    }

    # Reuse a gate of the database that computes the same
    set inputs {}
    foreach {input value} $::eco_pins($cell) {
        if {[[$db_master findMTerm $input] getIoType] eq "INPUT"} {
            lappend inputs $input [eco_copy_net $value]
        }
    }
    set same [eco_same_gate $master $inputs]
    if {$same ne "NULL"} {
        set net [[$same findITerm $pin] getNet]
        dict set eco_copied $name $net
        lappend ::eco_reused [$same getName]
        return $net
    }

    # Copy a gate, or take over a spare of the same cell
    set inst [eco_take_spare $master]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block $db_master "$::eco_prefix[incr ::eco_count]"]
        $inst setLocation {*}$::eco_anchor
        $inst setPlacementStatus PLACED
        lappend ::eco_added $inst
    }
    set net [odb::dbNet_create $block "$::eco_prefix[incr ::eco_count]_net"]
    eco_touch $net
    dict set eco_copied $name $net
    eco_connect [$inst findITerm $pin] $net
    foreach {input source} $inputs {
        eco_connect [$inst findITerm $input] [eco_near $source $::eco_anchor]
    }
    return $net
}

# Give the net ahead of any buffers
proc eco_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set input [[$driver getInst] findITerm A]
        if {[$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    return $net
}

# List a net and every net that buffers and inverters copy from it, each
# with its polarity
proc eco_copies {net} {
    set copies {}
    set frontier [list [list $net 0]]
    set seen {}
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] current parity
        set frontier [lrange $frontier 1 end]
        if {[lsearch -exact $seen $current] >= 0 || [llength $seen] > 400} {
            continue
        }
        lappend seen $current
        lappend copies $current $parity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $kind] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend frontier [list [[$inst findITerm Y] getNet] [expr {[string match INV* $kind] ? !$parity : $parity}]]
            }
        }
    }
    return $copies
}

# Take the copy of a net whose driver is nearest a point
# Reset and test nets are trees of buffers and inverters from a few roots,
# and a new load on a trunk slows every branch behind it. A cone therefore
# reads the nearest branch, through a new inverter where that branch has
# the other polarity, which costs it 10 um of distance.
proc eco_near {net point} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[$net getFirstOutput] eq "NULL" || [$net isSpecial]} {
        return $net
    }
    set best $net
    set best_parity 0
    set best_distance [eco_distance [eco_centre [[$net getFirstOutput] getInst]] $point]
    foreach {copy parity} [eco_copies $net] {
        set driver [$copy getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set distance [expr {[eco_distance [eco_centre [$driver getInst]] $point] + $parity * 10 * $dbu}]
        if {$distance < $best_distance} {
            set best $copy
            set best_parity $parity
            set best_distance $distance
        }
    }
    if {!$best_parity} {
        return $best
    }
    set key [$best getName]
    if {![dict exists $::eco_inverters $key]} {
        set block [ord::get_db_block]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] \
            "$::eco_prefix[incr ::eco_count]"]
        lassign $point x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        lappend ::eco_added $inverter
        set output [odb::dbNet_create $block "$::eco_prefix[incr ::eco_count]_net"]
        eco_connect [$inverter findITerm A] $best
        eco_connect [$inverter findITerm Y] $output
        dict set ::eco_inverters $key $output
    }
    return [dict get $::eco_inverters $key]
}

# Find a gate of the same kind whose inputs read the same nets
# Buffers ahead of an input do not matter, so every net is compared by its
# root, and Vt and drive strength are left out of the kind.
proc eco_kind {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
    regsub {x[0-9]+(p[0-9]+)?f?$} $kind {} kind
    return $kind
}

# Inputs of one group can be swapped, as A and B of a NAND2 or A1 and A2
# of an AO21, so the signature sorts the roots within each group.
proc eco_signature {kind inputs} {
    set groups [dict create]
    foreach {pin net} $inputs {
        if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]} $kind]} {
            set group all
        } elseif {[regexp {^(AO|OA|AOI|OAI)[0-9]} $kind]} {
            set group [string index $pin 0]
        } else {
            set group $pin
        }
        dict lappend groups $group [eco_root $net]
    }
    set signature {}
    foreach group [lsort [dict keys $groups]] {
        lappend signature $group [lsort [dict get $groups $group]]
    }
    return $signature
}

proc eco_same_gate {master inputs} {
    set kind [eco_kind $master]
    set wanted [eco_signature $kind $inputs]
    foreach {copy parity} [eco_copies [eco_root [lindex $inputs 1]]] {
        if {$parity} {
            continue
        }
        foreach iterm [$copy getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [eco_kind [[$inst getMaster] getName]] ne $kind
                || [lsearch -exact $::eco_added $inst] >= 0 || [string match spare_* [$inst getName]]} {
                continue
            }
            set others {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    lappend others [[$other getMTerm] getName] [$other getNet]
                }
            }
            if {[eco_signature $kind $others] eq $wanted} {
                return $inst
            }
        }
    }
    return "NULL"
}

# Find the spare gates that are still free
proc eco_find_spares {} {
    set ::eco_spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(south|west|north)_\d+$} [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set free 0
            }
        }
        if {$free} {
            lappend ::eco_spares $inst
        }
    }
}

# Take the free spare of this cell nearest the cone's anchor
# A spare further than the reach from the anchor is left for later ECOs.
proc eco_take_spare {master} {
    set best "NULL"
    set best_distance 0
    foreach inst $::eco_spares {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set distance [eco_distance [eco_centre $inst] $::eco_anchor]
        if {$distance <= $::eco_reach && ($best eq "NULL" || $distance < $best_distance)} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best ne "NULL"} {
        set index [lsearch -exact $::eco_spares $best]
        set ::eco_spares [lreplace $::eco_spares $index $index]
        $best setDoNotTouch 0
        lappend ::eco_used_spares $best
    }
    return $best
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the clock port that reaches a clock pin through buffers only
# A clock gate or an inverter on the way gives no port, so a new register
# never joins a gated or inverted leaf.
proc eco_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|CLKBUF)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Read and write the chains
proc eco_read_chains {path} {
    set block [ord::get_db_block]
    set ::eco_chains {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+)} $line -> number clock scan_in scan_out]} {
            lappend ::eco_chains [list $number $clock $scan_in $scan_out {}]
        } elseif {$line ne ""} {
            set inst [$block findInst $line]
            if {$inst eq "NULL"} {
                utl::error FLW 943 "ECO chains: $line of $path is not in the database"
            }
            lset ::eco_chains end 4 [concat [lindex $::eco_chains end 4] [list $inst]]
        }
    }
    close $channel
}

proc eco_write_chains {path} {
    set channel [open $path w]
    foreach chain $::eco_chains {
        lassign $chain number clock scan_in scan_out flops
        puts $channel "chain $number $clock $scan_in $scan_out [llength $flops]"
        foreach inst $flops {
            puts $channel [$inst getName]
        }
    }
    close $channel
}

# Create a new register of the netlist in the clock leaf of a nearby flop
# The register joins the chain of its clock right after that flop, takes
# its clock leaf and scan enable, and starts in its place. The flop must be
# on an ungated leaf and followed by another flop, so that the new register
# neither changes clock nor ends the chain.
proc eco_add_register {name target} {
    global eco_master eco_pins
    set block [ord::get_db_block]
    set clock ""
    foreach {pin net} $eco_pins($name) {
        if {$pin eq "CLK"} {
            set clock $net
        }
    }
    if {$clock ni {clk ring_clk}} {
        utl::error FLW 944 "ECO register $name is clocked by $clock, not by a clock port"
    }
    set best ""
    for {set index 0} {$index < [llength $::eco_chains]} {incr index} {
        lassign [lindex $::eco_chains $index] number chain_clock scan_in scan_out flops
        if {$chain_clock ne $clock} {
            continue
        }
        for {set place 0} {$place < [llength $flops] - 1} {incr place} {
            set flop [lindex $flops $place]
            if {[lsearch -exact $::eco_new_registers $flop] >= 0
                || ![string match SDFH* [[$flop getMaster] getName]]} {
                continue
            }
            set distance [eco_distance [eco_centre $flop] $target]
            if {$best eq "" || $distance < $best_distance} {
                if {[eco_clock_port [$flop findITerm CLK]] ne $clock} {
                    continue
                }
                set best [list $index $place $flop]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 945 "ECO register $name: no chain flop on an ungated $clock leaf"
    }
    lassign $best index place neighbour
    set next [lindex $::eco_chains $index 4 [expr {$place + 1}]]

    set vt [lindex [split [[$neighbour getMaster] getName] _] end]
    set register [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] [eco_db_name $name]]
    lassign [$neighbour getLocation] x y
    $register setLocation $x $y
    $register setOrient [$neighbour getOrient]
    $register setPlacementStatus PLACED
    foreach pin {CLK SE} {
        eco_connect [$register findITerm $pin] [[$neighbour findITerm $pin] getNet]
    }
    eco_connect [$register findITerm SI] [[$next findITerm SI] getNet]
    set output [odb::dbNet_create $block "$::eco_prefix[incr ::eco_count]_q"]
    eco_connect [$register findITerm QN] $output
    eco_connect [$next findITerm SI] $output
    lset ::eco_chains $index 4 [linsert [lindex $::eco_chains $index 4] [expr {$place + 1}] $register]
    lappend ::eco_new_registers $register
    lappend ::eco_added $register
    utl::info FLW 946 [format "%s joins chain %s after %s on %s" [$register getName] \
        [lindex $::eco_chains $index 0] [$neighbour getName] [[[$register findITerm CLK] getNet] getName]]
    return $register
}

# Remove the gates that the change left without loads
# Registers, partitions, ties, spares and clock loads stay.
proc eco_sweep {} {
    set block [ord::get_db_block]
    set candidates {}
    foreach name [dict keys $::eco_touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            lappend candidates [[$net getFirstOutput] getInst]
        }
    }
    set removed {}
    set candidates [lsort -unique $candidates]
    while {[llength $candidates]} {
        set inst [lindex $candidates 0]
        set candidates [lrange $candidates 1 end]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE|TAP|FILL|DECAP)} [$master getName]]
            || [string match spare_* [$inst getName]] || [string match clkload* [$inst getName]]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                eco_touch $net
                if {[$iterm isInputSignal]} {
                    lappend inputs $net
                }
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $inputs {
            set source [$net getFirstOutput]
            if {$source ne "NULL" && [lsearch -exact $candidates [$source getInst]] < 0} {
                lappend candidates [$source getInst]
            }
        }
    }
    return $removed
}

# Destroy the wires of every touched net whose pins changed
# A net keeps its wires when it only lost pins of removed cells.
proc eco_unroute {} {
    set block [ord::get_db_block]
    set nets {}
    dict for {name before} $::eco_touched {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            continue
        }
        set places [lmap place $before {lrange $place 1 end}]
        set changed 0
        foreach place [eco_pin_places $net] {
            if {[lrange $place 1 end] ni $places} {
                set changed 1
            }
        }
        foreach place $before {
            set inst [$block findInst [lindex $place 0]]
            if {$inst ne "NULL" && [[$inst findITerm [lindex $place 1]] getNet] ne $net} {
                set changed 1
            }
        }
        if {$changed} {
            lappend nets $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    return $nets
}

# Copy the cones of registers and partition inputs from the netlist
# registers holds netlist names of registers, partition_pins pairs of a
# partition instance and its pin. A register that the database lacks is
# added to a chain first, so that the cones can end on it.
proc eco_copy_cones {netlist registers partition_pins prefix} {
    global eco_pins eco_master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::eco_prefix $prefix
    set ::eco_count 0
    set ::eco_touched [dict create]
    set ::eco_copied [dict create]
    set ::eco_added {}
    set ::eco_new_registers {}
    set ::eco_used_spares {}
    set ::eco_reused {}
    set ::eco_inverters [dict create]
    set ::eco_reach [expr {40 * $dbu}]
    eco_read_netlist $netlist
    eco_find_spares

    # Find the registers by their names before the type suffix
    set names {}
    foreach stem $registers {
        set found {}
        foreach name [array names eco_master] {
            if {[string first "$stem\$" $name] == 0} {
                lappend found $name
            }
        }
        if {[llength $found] != 1} {
            utl::error FLW 947 "ECO register $stem matches [llength $found] registers of $netlist"
        }
        lappend names [lindex $found 0]
    }
    set registers $names

    # Place each new register near the registers that its cone reads
    set new {}
    foreach name $registers {
        if {[eco_find_inst $name] eq "NULL"} {
            lappend new $name
        }
    }
    set anchors [dict create]
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach name $new {
            set points {}
            foreach leaf [eco_cone_leaves $name] {
                set inst [eco_find_inst $leaf]
                if {$inst ne "NULL"} {
                    lappend points [eco_centre $inst]
                } elseif {[dict exists $anchors $leaf]} {
                    lappend points [dict get $anchors $leaf]
                }
            }
            if {[llength $points]} {
                dict set anchors $name [eco_mean $points]
            }
        }
    }
    foreach name $new {
        if {![dict exists $anchors $name]} {
            utl::error FLW 948 "ECO register $name reads no register with a place"
        }
        eco_add_register $name [dict get $anchors $name]
    }

    # Copy the D cones, then the partition inputs
    foreach name $registers {
        set register [eco_find_inst $name]
        set ::eco_anchor [eco_centre $register]
        foreach {pin value} $eco_pins($name) {
            if {$pin eq "D"} {
                eco_connect [$register findITerm D] [eco_near [eco_copy_net $value] $::eco_anchor]
            }
        }
    }
    set ties {}
    set points {}
    foreach {partition pin} $partition_pins {
        set box [[[$block findInst $partition] findITerm $pin] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach {partition pin} $partition_pins {
        set iterm [[$block findInst $partition] findITerm $pin]
        set ::eco_anchor [eco_mean $points]
        set old [$iterm getNet]
        eco_connect $iterm [eco_near [eco_copy_net [dict get $eco_pins($partition) $pin]] $::eco_anchor]
        if {$old ne "NULL" && [$old getFirstOutput] ne "NULL"
            && [string match TIE* [[[[$old getFirstOutput] getInst] getMaster] getName]]
            && [llength [$old getITerms]] == 1} {
            lappend ties [[$old getFirstOutput] getInst]
        }
    }

    # Remove the spare input ties that drive nothing now, then dead logic
    set removed {}
    foreach tie $ties {
        foreach iterm [$tie getITerms] {
            eco_touch [$iterm getNet]
        }
        lappend removed [$tie getName]
        odb::dbInst_destroy $tie
    }
    set removed [concat $removed [eco_sweep]]
    set ::eco_removed $removed
    utl::info FLW 953 "ECO $prefix reused [llength [lsort -unique $::eco_reused]] gates of the database:\
        [join [lsort -unique $::eco_reused] {, }]"
    utl::info FLW 949 "ECO $prefix added [llength $::eco_added] cells, took [llength $::eco_used_spares] spares\
        ([join [lmap inst $::eco_used_spares {$inst getName}] {, }]) and removed [llength $removed]\
        ([join $removed {, }])"
}

# List the registers and ports that a register's D cone reads
proc eco_cone_leaves {name} {
    global eco_pins eco_driver eco_master
    set leaves {}
    set seen {}
    set frontier {}
    foreach {pin net} $eco_pins($name) {
        if {$pin eq "D"} {
            lappend frontier $net
        }
    }
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net in $seen || ![info exists eco_driver($net)]} {
            continue
        }
        lappend seen $net
        set cell [lindex $eco_driver($net) 0]
        if {[eco_is_register $eco_master($cell)]} {
            lappend leaves $cell
            continue
        }
        set master [[ord::get_db] findMaster $eco_master($cell)]
        if {[$master isBlock]} {
            lappend leaves $cell
            continue
        }
        foreach {pin value} $eco_pins($cell) {
            if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
                lappend frontier $value
            }
        }
    }
    return [lsort -unique $leaves]
}

proc eco_mean {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Legalize the new cells only
proc eco_legalize {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_added $inst] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Route the change and fill the rows again
# Nets whose M2 wires end inside an M2 pin between M3 tracks are routed
# again with it, as in the lane's ECO, because the router stops on them.
proc eco_route_change {report} {
    set nets [eco_unroute]
    utl::info FLW 950 "Rerouting [llength $nets] nets: [join [lmap net $nets {$net getName}] {, }]"
    source $::env(TOP_ROOT)/flow/psr_lane/eco_route.tcl
    set stranded [eco_stranded_nets $nets]
    foreach net $stranded {
        odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 951 "Rerouting [llength $stranded] nets that end inside an M2 pin"
    # Layers by resistance, as the top's own global route assigns them
    global_route -end_incremental -resistance_aware
    eco_detailed_route $report
    check_antennas -report_file [file rootname $report]_antennas.log
    filler_placement $::env(FILL_CELLS)
    global_connect
    utl::info FLW 952 "Placement violations [check_placement -verbose]"
}
