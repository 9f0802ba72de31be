# Scan chain order by clock leaf

set block [ord::get_db_block]

proc first_stage {inst} {
  return [regexp {\.stage1(\\?\[|\$)} [$inst getName]]
}

# Remove buffers and inverters that drive nothing any more
proc prune_net {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Read the chains as stitched
set chains {}
set channel [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) } $line -> index]} {
    lappend chains [list $index {}]
  } elseif {$line ne ""} {
    set inst [$block findInst $line]
    if {$inst eq "NULL"} {
      error "scan_reorder: $line of the chain file is not in the design"
    }
    set chain [lindex $chains end]
    lset chain 1 [concat [lindex $chain 1] [list $inst]]
    lset chains end $chain
  }
}
close $channel

# The stitched order stays in scan_chains.txt, so that the tree stage can
# run again from the placed database
set chain_file [open $::env(RESULTS_DIR)/scan_chains_clock.txt w]
foreach chain $chains {
  lassign $chain index flops
  set start_net [[[lindex $flops 0] findITerm SI] getNet]
  set end_net [[[lindex $flops end] findITerm QN] getNet]

  # Find the load that carries the chain to scan_out. It is the port
  # itself or a buffer in front of it, and the walk back from the port stops
  # at a net that also feeds logic, whose loads must keep their driver.
  set sink_name "scan_out\[$index\]"
  set load [$block findBTerm $sink_name]
  set end_load $load
  set net [$load getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL" && $net ne $end_net} {incr depth} {
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks != 1 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        set net [$iterm getNet]
      }
    }
    set end_load $load
  }

  # Check that the rest of the way back leads to the chain's last flop
  for {set depth 0} {$depth < 20 && $net ne "NULL" && $net ne $end_net} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$net ne $end_net} {
    error "scan_reorder: $sink_name is not driven by the last flop of chain $index"
  }

  # Group the flops by leaf, in chain order
  # Neighbours in a chain on different leaves see the on-chip variation of
  # the whole tree on their shift path, which cost thousands of hold
  # buffers. The chain keeps its flops, and the leaves keep the order in
  # which the chain first reached them.
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order {}
  dict for {leaf members} $leaves {
    lappend order {*}$members
  }

  # Keep a synchronizer's first stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap > 0 && [first_stage [lindex $order $swap]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $order $last]
    lset order $last [lindex $order $swap]
    lset order $swap $moved
  }

  # Stitch the chain again
  set old_nets {}
  foreach flop $order {
    set iterm [$flop findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $end_load disconnect
  set net $start_net
  set hops 0
  set changed 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    if {$net ne [lindex $old_nets $hops]} {
      incr changed
    }
    set net [[$flop findITerm QN] getNet]
    incr hops
  }
  $end_load connect $net
  foreach old $old_nets {
    prune_net $old
  }
  prune_net $end_net

  puts $chain_file "chain $index scan_in\[$index\] $sink_name"
  foreach flop $order {
    puts $chain_file [$flop getName]
  }
  puts "Scan chain $index: [llength $order] flops on [dict size $leaves] clock leaves, $changed hops changed"
}
close $chain_file
