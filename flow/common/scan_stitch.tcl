# Scan chain stitching

set block [ord::get_db_block]

# Spread the cells once to order the chains by location. The pins are
# already placed, so the flow skipped its own placement without them.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)
}

# Collect the scan flops with their locations
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chain_count $::env(PSR_SCAN_CHAINS)
if {[llength $flops] < $chain_count} {
  error "scan_stitch: only [llength $flops] scan flops for $chain_count chains"
}

# Cut the flops into chains of equal length, west to east. Each chain runs
# north along the west half of its strip and back south along the east
# half, so both ends lie near the scan pins on the south edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $north $south] {lindex $entry 0}]
}

# A chain must not end on a synchronizer's first stage, because scan_out
# would then be a second path out of it. psr_sync names that register
# stage1, so such an end is swapped inward.
proc first_stage {inst} {
  return [regexp {\.stage1(\\?\[|\$)} [$inst getName]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set end [expr {[llength $order] - 1}]
  set swap $end
  while {$swap > 0 && [first_stage [lindex $order $swap]]} {
    incr swap -1
  }
  if {$swap != $end} {
    set moved [lindex $order $end]
    lset order $end [lindex $order $swap]
    lset order $swap $moved
    lset chains $chain $order
  }
}

# Stitch scan_in through every SI to scan_out. SDFHx1 has only QN, so
# every flop inverts the shifted bit.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [$block findBTerm "scan_in\[$chain\]"]
  set sink [$block findBTerm "scan_out\[$chain\]"]
  if {$source eq "NULL" || $sink eq "NULL"} {
    error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set net [$source getNet]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $net
    puts $chain_file [$flop getName]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
  }

  # Replace the tie that held scan_out low
  set tie_net [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Scan chain $chain: [llength [lindex $chains $chain]] flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
close $chain_file
