# Clock tree preparation

source $::env(PSR_ROOT)/flow/common/floorplan.tcl

# Estimate clock wires on M5, which has 19 ohm/um. The platform's clock
# estimate of 51 ohm/um gives a deeper tree than routing needs.
set_wire_rc -clock -layer M5

# Take the SRAM clock gates off clk while the tree is built
# Each SRAM has a clock gate of its own in front of its clock pin. The tree
# builder would give the gates a macro tree of their own, clocked well
# before the registers. They are hung on the register tree afterwards.
set ::sram_clock_gates {}
foreach inst [sram_instances] {
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/clk is not connected"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]/clk is not driven by a clock gate"
  }
  lappend ::sram_clock_gates [list [$gate getName] [$inst getName]]
  [$gate findITerm CLK] disconnect
}
puts "Disconnected [llength $::sram_clock_gates] SRAM clock gates for the tree"

# Split large clock gates
# A gate with more than PSR_GATE_SINKS registers gets clones, and its
# registers are shared out among them by location. Each gated branch then
# needs one level of tree less, which keeps the insertion delay of the
# partition near that of its ungated registers.
proc split_by_location {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x > $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_by_location [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set parts [expr {int(ceil(double([llength $sinks]) / $::env(PSR_GATE_SINKS)))}]
  if {$parts <= 1} {
    continue
  }
  set groups [split_by_location $sinks $parts]
  for {set part 1} {$part < $parts} {incr part} {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$part"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$part"]
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach sink [lindex $groups $part] {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [lindex $groups $part]]
    $clone setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  puts "Split [$gate getName] ([llength $sinks] registers) into $parts gates"
}
connect_supplies
if {$clones} {
  detailed_placement
}
