# Clock tree completion and timing repair

source $::env(PSR_ROOT)/flow/common/floorplan.tcl
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# Follow a clock net up through buffers and inverters to its source, which
# is the clock port or a clock gate
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return gate
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return none
    }
    set net $next
  }
  return none
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each SRAM clock gate on the register tree
# Each gate is placed beside its SRAM's clock pin and driven from two levels
# above the nearest leaf that clocks registers straight from clk, so that
# the SRAM leads the registers by about one stage. On a register leaf its
# 25 fF pin made it up to 90 ps later than the registers. The lead covers
# most of its 50 ps hold time, and its read paths have hundreds of ps to
# spare.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net ne "NULL" && [clock_source $net] eq "port"} {
    lappend leaves [list $net {*}[iterm_centre $iterm]]
  }
}
if {![llength $leaves]} {
  error "no register is clocked straight from clk"
}
foreach pair $::sram_clock_gates {
  lassign $pair gate_name sram_name
  set gate [$block findInst $gate_name]
  lassign [iterm_centre [[$block findInst $sram_name] findITerm clk]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent $best
  for {set level 0} {$level < 2} {incr level} {
    foreach pin [$parent getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set parent [$pin getNet]
      }
    }
  }
  [$gate findITerm CLK] connect $parent
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "Hung %s/clk through %s on %s, %.1f um from its register" $sram_name $gate_name \
    [$parent getName] [dbu_to_um $best_distance]]
}
connect_supplies
detailed_placement

# Order the scan chains by clock leaf
source $::env(PSR_ROOT)/flow/common/scan_reorder.tcl

# Measure the insertion delay at the slow corner
# It counts from the tree's first buffer, so the port's driving cell,
# which stands for the top's last buffer, is left out.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc slow_latency {} {
  set registers [mean_clock_arrival clk slow]
  set root ""
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq "slow"} {
          dict lappend root [$iterm getName] [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  set first [tcl::mathfunc::min {*}[lmap {name times} $root {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
  }]]
  puts [format "Slow corner: mean register clock arrival %.1f ps, first buffer %.1f ps" $registers $first]
  return [expr {$registers - $first}]
}
set latency [slow_latency]
puts [format "Insertion delay from the first buffer at the slow corner: %.1f ps" $latency]

# Delay the root to the partition's insertion delay
# The top delivers clk early by PSR_CLOCK_LATENCY, so a tree that is short
# by more than PSR_CLOCK_LATENCY_TOLERANCE is padded with buffers between
# the clock port and its first buffer.
set target $::env(PSR_CLOCK_LATENCY)
set root_master [[ord::get_db] findMaster $::env(PSR_CLOCK_ROOT_BUFFER)]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pads 0
while {$target - $latency > $::env(PSR_CLOCK_LATENCY_TOLERANCE) && $pads < 12} {
  set port_net [[$block findBTerm clk] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell [$root_master getName] \
    -buffer_name clock_pad_$pads -net_name clock_pad_net_$pads \
    -location [list [dbu_to_um [$pin_box xMin]] [dbu_to_um [$pin_box yMin]]]
  incr pads
  estimate_parasitics -placement
  set latency [slow_latency]
}
puts [format "Added %d root buffers, insertion delay at the slow corner %.1f ps" $pads $latency]

# Time the tree with the port budgets at the registers' mean arrival
set ::clock_tree_built 1
source $::env(PSR_ROOT)/constraints/$::env(DESIGN_NAME)_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$::env(CTS_SNAPSHOTS)} {
  write_db $::env(RESULTS_DIR)/4_1_before_repair.odb
}

# Repair setup at the slow corner, then hold at the fast one
# Hold repair may use the kit's delay cell, which the platform's *xp*
# pattern bars. One HB4xp67 gives about the delay of three BUFx2.
set ::env(SETUP_SLACK_MARGIN) $::env(PSR_SETUP_MARGIN)
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_R]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "After the tree, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/cts_timing.rpt
