# Placement report

source $::env(PSR_ROOT)/flow/common/floorplan.tcl
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/place_timing.rpt
estimate_parasitics -placement

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Slack with the flow constraints
report_slack "Flow constraints"
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report

# Slack in functional mode
read_sdc $::env(PSR_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
report_slack "Functional mode"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
read_sdc $::env(PSR_ROOT)/constraints/$::env(DESIGN_NAME)_flow.sdc

# Cells, Vt mix and utilization
set cell_area 0
set sram_area 0
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ni {CORE_WELLTAP ENDCAP} && [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
lassign [core_box] left bottom right top
set core_area [expr {($right - $left) * ($top - $bottom)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
puts [format "Cells %d (LVT %d, RVT %d, SLVT %d = %.1f%%)" $cells [dict get $counts L] \
  [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [format "Standard-cell area %.1f um2, core %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
  $cell_area $core_area $sram_area $utilization]


# Every cell now sits on a row, so the whole grid must be connected
foreach net {VDD VSS} {
  check_power_grid -net $net
}
