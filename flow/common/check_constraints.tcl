# Constraint check of one mode

# Each mode is read into a fresh session, so that nothing left by the flow's
# own constraints can hide a missing delay. The slow corner is enough here.
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set mode $::env(PSR_MODE)

# Count the names that match nothing while the constraints are read
set ::unmatched_names 0
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    incr ::unmatched_names
  }
  ::sta::sta_warn_counted $id $message
}
read_sdc $::env(PSR_ROOT)/constraints/$::env(DESIGN_NAME)_$mode.sdc
set failures {}
if {$::unmatched_names} {
  lappend failures "$::unmatched_names names in the $mode constraints match nothing"
}

# Every endpoint is constrained and clocked. Shift mode is left out, because
# OpenSTA passes no clock edge through a clock gate whose test input is held
# high, and signoff times those registers.
if {$mode ne "shift" && ![check_setup -verbose]} {
  lappend failures "the $mode constraints leave logic unconstrained or unclocked"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAILED: $failure"
  }
  error "the $mode constraints failed their check"
}
puts "The $mode constraints passed their check"
