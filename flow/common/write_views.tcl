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
#
# On-chip variation inside the partition
# write_timing_model leaves the constraints' timing derates out: a lane
# model written with the 5% derates and one written with none were equal,
# while the derated path from in_data[4] to its beat buffer register had
# 30 ps less slack than the plain one. The top derates the views' own delay
# arcs, clock to output, but not their setup and hold constraints, and in
# run top-s17-f flat timing missed setup by 10.6 ps on a lane input where
# the top's timing on the views read +10.6 ps. So the session also finds
# each input's worst setup and hold constraint from its paths, for a rising
# and a falling pin, at each slew with the partition's derates and without
# them, and view_tables.py adds the difference to each constraint.
set slews {5 30 60 100 140 180 240 320}
set name $::env(DESIGN_NAME)_$corner
set scratch $::env(PSR_VIEWS_DIR)/slews
file mkdir $scratch
set inputs [all_inputs -no_clocks]

proc write_input_constraints {path inputs} {
  # For each input, rising and falling, the worst setup (max) and hold (min)
  # constraint that its paths to registers set, less a constant of the
  # clock: arrival at the pin plus setup slack, negated, for max, and
  # arrival at the pin less hold slack for min. The input's own arrival
  # counts from the clock of its input delay, which moves with the derates.
  set channel [open $path w]
  set count 0
  foreach port $inputs {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      foreach check {max min} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from $port -path_delay $check \
            -group_path_count 4 -endpoint_path_count 1] {
          if {[get_property [$end pin] is_port]} {
            continue
          }
          set slack [sta::time_sta_ui [$end slack]]
          set arrival [sta::time_sta_ui [[[$end path] start_path] arrival]]
          set value [expr {$check eq "max" ? -($arrival + $slack) : $arrival - $slack}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          puts $channel "$port_name $edge $check $worst"
          incr count
        }
      }
    }
  }
  close $channel
  return $count
}

# The derates' share changes slowly and almost linearly with the slew (at
# most 3 ps from 5 to 320 ps in the hash partition at SS, and within 0.2 ps
# of a line through three of the slews), so it is found at three slews and
# view_tables.py interpolates it for the others.
set derate_slews {5 140 320}
set models {}
foreach slew $slews {
  set_input_transition $slew $inputs
  set model $scratch/${name}_$slew.lib
  write_timing_model -library_name $name $model
  lappend models $slew $model
  puts "Wrote $model at an input slew of $slew ps"
  if {$slew in $derate_slews} {
    set count [write_input_constraints $scratch/${name}_${slew}_derated.txt $inputs]
    puts "Wrote $count derated input constraints at an input slew of $slew ps"
  }
}
unset_timing_derate
set derates {}
foreach slew $derate_slews {
  set_input_transition $slew $inputs
  set count [write_input_constraints $scratch/${name}_${slew}_plain.txt $inputs]
  lappend derates --derate $slew $scratch/${name}_${slew}_derated.txt $scratch/${name}_${slew}_plain.txt
  puts "Wrote $count input constraints without derates at an input slew of $slew ps"
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python $::env(PSR_ROOT)/flow/common/view_tables.py \
  --out $::env(PSR_VIEWS_DIR)/$name.lib {*}$derates {*}$models]
puts "Wrote $::env(PSR_VIEWS_DIR)/$name.lib"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PSR_VIEWS_DIR)/$::env(DESIGN_NAME).lef
  puts "Wrote $::env(PSR_VIEWS_DIR)/$::env(DESIGN_NAME).lef"
}
