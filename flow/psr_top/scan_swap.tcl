# Top scan flop swap

# Every DFFHQN becomes an SDFHx1 of the same Vt with SE on scan_en, as in the
# partitions. The reset synchronizers keep their DFFASRHQN, because no scan
# flop has an asynchronous reset. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "psr_top has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# Allow only the reset synchronizers as plain flops
# They are the only flops whose asynchronous reset comes from a reset pin.
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $master]} {
        continue
    }
    set reset_pins {}
    set reset_term [$inst findITerm RESETN]
    if {$reset_term ne "NULL" && [$reset_term getNet] ne "NULL"} {
        set reset_pins [lmap bterm [[$reset_term getNet] getBTerms] {$bterm getName}]
    }
    if {![string match {DFFASRHQN*} $master] || [llength $reset_pins] != 1 ||
        [lindex $reset_pins 0] ni {rst_n ring_rst_n}} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    utl::error FLW 912 "Registers without a scan twin: [join $plain {, }]"
}
utl::info FLW 913 "Swapped $swapped flops to SDFHx1"
