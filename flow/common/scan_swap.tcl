# Scan flop swap

# Yosys maps every register to DFFHQN. Each becomes SDFHx1 of the same Vt,
# which has the same QN output, with SE on scan_en. SI stays open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: [$block getName] has no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    lappend flops [list $inst $vt]
  }
}

foreach entry $flops {
  lassign $entry inst vt
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx1_ASAP7_75t_$vt in the libraries"
  }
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
}

# Stop on any register that has no scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
    puts "scan_swap: [$inst getName] is a $master, which has no scan twin"
    incr plain
  }
}
if {$plain} {
  error "scan_swap: $plain registers are not scan flops"
}
puts "Swapped [llength $flops] flops to SDFHx1"
