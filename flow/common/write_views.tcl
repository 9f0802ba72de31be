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
