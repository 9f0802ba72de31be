# Lane ECO, timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) [file rootname $::env(ECO_INPUT)].sdc
set block [ord::get_db_block]

# Read the extracted parasitics and the constraints on them
# The port budgets count from the registers' mean clock arrival, so the
# flow constraints are read again on the extracted layout, as sign-off
# reads them. The SDC sets port loads, so the parasitics are read once
# more after it.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(PSR_ROOT)/constraints/$::env(DESIGN_NAME)_flow.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
report_slack "Before the repair"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/eco_repair_before.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/eco_repair_before.rpt

# Note every cell as it stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair hold at both corners, then setup
# The margins sit just under the routed base's own sign-off slack (setup
# +22.6 ps, hold +8.5 ps), so only paths that the change made worse get
# buffers or new sizes.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_slack "After the repair, before routing"

# Legalize the new and resized cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 970 "Repair changed [llength $changed] cells: [lmap inst $changed {$inst getName}]"

# Reroute the nets of every changed cell
# A repair that changes no cell keeps the routed layout as it is: a route
# of the same layout would only meet again the wire ends inside M2 pins
# that the router writes itself. Otherwise the nets that end inside an M2
# pin between M3 tracks are routed again with those of the changed cells,
# as in the change's own route.
source $::env(PSR_ROOT)/flow/psr_lane/eco_route.tcl
if {[llength $changed] == 0} {
  utl::info FLW 973 "Repair changed no cell, so the routed layout is kept"
} else {
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 971 "Rerouting [llength $nets] nets"
  set stranded [eco_stranded_nets $nets]
  foreach net $stranded {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 969 "Rerouting [llength $stranded] nets that end inside an M2 pin"
  global_route -end_incremental
  eco_detailed_route $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt
}
check_antennas -report_file $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_antennas.log

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 972 "Placement violations [check_placement -verbose]"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
