# Timing ECO on the routed database, first session

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Extract the routed layout
# Extraction drops the router's patches from the database, so this session
# writes only the list of swaps, and a fresh session applies it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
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
report_slack "Before the ECO"

# Swap the logic cells of the worst setup paths to SLVT
# The SLVT twin of a cell has the same footprint and pins, so the routing
# stays as it is. Flops, clock cells and cells already in SLVT are left.
# Paths within 10 ps of a miss are taken too, because sign-off extracts
# again.
set margin 10
set swaps {}
for {set round 0} {$round < 20} {incr round} {
  if {[sta::worst_slack -corner slow -max] >= $margin} {
    break
  }
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack \
                      -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set cell [[$inst cell] name]
      if {[regexp {^(clkbuf|clkload|delaybuf|clock_)} [get_full_name $inst]]} {
        continue
      }
      if {![regexp {^((?!SDF|ICG|DFF)\w+_ASAP7_75t_)(L|R)$} $cell -> stem]} {
        continue
      }
      set name [get_full_name $inst]
      if {[lsearch -exact -index 0 $swaps $name] >= 0} {
        continue
      }
      set twin [get_lib_cells -quiet */${stem}SL]
      if {![llength $twin]} {
        continue
      }
      replace_cell $inst [lindex $twin 0]
      lappend swaps [list $name ${stem}SL]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
report_slack "After [llength $swaps] swaps"

# Keep the hold margin of the flow
if {[sta::worst_slack -corner fast -min] < $::env(HOLD_SLACK_MARGIN) / 2.0} {
  error "the swaps leave less than half the hold margin at the fast corner"
}

set output [open $::env(RESULTS_DIR)/eco_swaps.txt w]
foreach swap $swaps {
  puts $output $swap
}
close $output
