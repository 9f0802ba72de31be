# Top clock buffer helpers

# Add one clock buffer
proc clock_buffer {name master location input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Run a buffered wire from one point to another
# Repeaters stand at most 80 um apart, down or up first, then across.
proc clock_wire {prefix master input from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count [expr {max(1, int(ceil($length / 80.0)))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / $count}]
        if {$along <= abs($y1 - $y0)} {
            set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
        } else {
            set rest [expr {$along - abs($y1 - $y0)}]
            set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
        }
        set net [clock_buffer ${prefix}_$step $master $point $net]
    }
    return $net
}

proc centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
