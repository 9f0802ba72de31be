# Partition views

# Load only the libraries of the view's corner. With several corners in one
# session, every view gets the slow corner's clock-to-output.
set corner $::env(PSR_VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(PSR_VIEW_DB)
puts "Writing the $corner view of [[ord::get_db_block] getName] from $::env(PSR_VIEW_DB)"

# Parasitics of the final layout, or estimates before routing
set spef [file rootname $::env(PSR_VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
read_sdc $::env(PSR_ROOT)/constraints/$::env(DESIGN_NAME)_views.sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Keep the clock's source latency out of the arcs, because the top adds its own
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(PSR_VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(PSR_VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "Wrote $::env(PSR_VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PSR_VIEWS_DIR)/$::env(DESIGN_NAME).lef
  puts "Wrote $::env(PSR_VIEWS_DIR)/$::env(DESIGN_NAME).lef"
}

# Record the partition's insertion delay at this corner
# The view's clock tree path gives only its earliest and latest register,
# whose midpoint stood 18.6 ps below a lane's mean at the slow corner. The
# top balances each partition pin against this mean instead: the registers'
# mean clock arrival from the tree's first buffer, as the clock report
# measures it (scripts/clock_report.py), under the partition's functional
# constraints, once the views are written.
read_sdc $::env(PSR_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
proc midpoint_arrival {pin_name} {
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $pin_name] vertices] 0] rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}
report_worst_slack -max
set block [ord::get_db_block]
set starts {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set time [midpoint_arrival [$iterm getName]]
  if {$time ne ""} {
    lappend starts $time
  }
}
set times {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]] || [string match {DFF*} [[$inst getMaster] getName]]} {
    set time [midpoint_arrival [$inst getName]/CLK]
    if {$time ne ""} {
      lappend times $time
    }
  }
}
if {![llength $starts] || ![llength $times]} {
  utl::error FLW 901 "No clock arrival at the registers or the first buffer of [$block getName]"
}
set insertion [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [tcl::mathfunc::min {*}$starts]}]
file mkdir $::env(PSR_VIEWS_DIR)
set output [open $::env(PSR_VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
puts $output [format "%.2f" $insertion]
close $output
puts [format "Mean register clock arrival from the first buffer at the %s corner: %.2f ps (%d registers)" \
  $corner $insertion [llength $times]]
