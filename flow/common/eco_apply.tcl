# Timing ECO on the routed database, second session

# The routed database before the ECO stays as 5_3_fillcell.odb, so that
# this stage can run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Apply the swaps listed by the first session
set channel [open $::env(RESULTS_DIR)/eco_swaps.txt]
set count 0
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $channel
puts "Swapped $count cells to SLVT"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
