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

# Input constraints against the slew at the pin
# write_timing_model gives each input's setup and hold as a scalar, taken
# at the slew that the session's constraints give the pin. The first cell
# inside a pin (a buffer or a hold delay cell) slows down with the slew that
# the top's net brings: in run top-s16-c, top nets reached lane inputs with
# up to 0.67 ns at SS, and flat timing missed setup by 108.8 ps where the top
# passed on views taken at zero slew. So the model is written once for each
# input slew of the list below, and view_tables.py merges the scalars into
# tables over the constrained pin's transition, with the last slew as each
# input's max_transition. That last slew is the standard cells' own
# default_max_transition, which a cell input inside the partition would be
# held to in a flat design.
set slews {5 40 100 200 320}
set name $::env(DESIGN_NAME)_$corner
set scratch $::env(PSR_VIEWS_DIR)/slews
file mkdir $scratch
set models {}
foreach slew $slews {
  set_input_transition $slew [all_inputs -no_clocks]
  set model $scratch/${name}_$slew.lib
  write_timing_model -library_name $name $model
  lappend models $slew $model
  puts "Wrote $model at an input slew of $slew ps"
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $::env(PSR_ROOT)/flow/common/view_tables.py \
  --out $::env(PSR_VIEWS_DIR)/$name.lib {*}$models]
puts "Wrote $::env(PSR_VIEWS_DIR)/$name.lib"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PSR_VIEWS_DIR)/$::env(DESIGN_NAME).lef
  puts "Wrote $::env(PSR_VIEWS_DIR)/$::env(DESIGN_NAME).lef"
}
