# Lane ECO a, arbiter change

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note the pins of every net that the change touches
# A net is rerouted at the end when it gained a pin in a new place or lost
# a pin of a cell that stays. One that only lost pins of removed cells, or
# whose pin was taken over in the same place by credits_low (its clock
# leaf, scan enable and scan input), keeps its wires.
set touched {}
set pins_before {}

proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend places [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $places
}

proc touch {net} {
  if {$net ne "NULL"} {
    lappend ::touched [$net getName]
    if {![dict exists $::pins_before [$net getName]]} {
      dict set ::pins_before [$net getName] [pin_places $net]
    }
  }
}

proc attach {iterm net} {
  touch [$iterm getNet]
  touch $net
  $iterm disconnect
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc output_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Start the incremental global route before the first edit, so that it
# follows every change of the session
# The base routed its nets before the fillers were placed, and with them in
# place a flop's SE pin had no access point (DRT-1231), so the fillers go
# until the route is done.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Find the lost-grant registers of the four bank arbiters
set lost {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*\.u_arbiter)\.lost\\?\[([01])\\?\]} [$inst getName] -> arbiter bit]} {
    dict set lost $arbiter $bit $inst
  }
}
if {[dict size $lost] != 4} {
  error "eco_arbiter: found [dict size $lost] arbiters with lost-grant registers, not 4"
}
set lost_flops {}
dict for {arbiter pair} $lost {
  if {[dict size $pair] != 2} {
    error "eco_arbiter: $arbiter has [dict size $pair] lost-grant registers, not 2"
  }
  lappend lost_flops {*}[dict values $pair]
}
set lost_names [lmap inst $lost_flops {$inst getName}]

# Find the loads of scanout_first by their function of the two registers
# Synthesis folds scanout_first into the grant logic and keeps no name for
# it, so each arbiter's two registers are simulated over the truth tables
# of (lost[1], lost[0]). A net of lost == 2 is 0b0100 and one of lost != 2
# is 0b1011. The loads outside that cone are the grant logic that
# credits_low takes over; loads of other functions of lost must die with
# the registers.
set functions {}
proc pin_function {master pin} {
  set key $master/$pin
  if {![dict exists $::functions $key]} {
    set function ""
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[$port name] eq $pin} {
          set function [$port function]
        }
      }
      $ports finish
    }
    dict set ::functions $key $function
  }
  return [dict get $::functions $key]
}

proc evaluate {function values} {
  set expression [string map {! ~ * & + |} $function]
  regsub -all {\m([A-Za-z_]\w*)\M} $expression {$value(\1)} expression
  array set value $values
  return [expr "([subst -nocommands -nobackslashes $expression]) & 15"]
}

set positive {}
set inverse {}
dict for {arbiter pair} $lost {
  set known {}
  foreach {bit table} {0 10 1 12} {
    dict set known [[output_net [dict get $pair $bit] QN] getName] [expr {~$table & 15}]
  }
  set frontier [dict keys $known]
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach name $frontier {
      foreach iterm [loads [$block findNet $name]] {
        set inst [$iterm getInst]
        set values {}
        set complete 1
        foreach input [$inst getITerms] {
          if {![$input isInputSignal]} {
            continue
          }
          set net [$input getNet]
          if {$net eq "NULL" || ![dict exists $known [$net getName]]} {
            set complete 0
            break
          }
          lappend values [[$input getMTerm] getName] [dict get $known [$net getName]]
        }
        if {!$complete} {
          continue
        }
        foreach output [$inst getITerms] {
          set net [$output getNet]
          if {![$output isOutputSignal] || $net eq "NULL" || [dict exists $known [$net getName]]} {
            continue
          }
          set function [pin_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
          if {$function eq ""} {
            continue
          }
          dict set known [$net getName] [evaluate $function $values]
          lappend next [$net getName]
        }
      }
    }
    set frontier $next
  }

  # Move the loads of the first net of each polarity
  # A net of lost == 2 or its inverse that is driven from another such net
  # (an inverter of it, say) stays behind the moved loads.
  set found 0
  dict for {name value} $known {
    if {$value != 4 && $value != 11} {
      continue
    }
    set net [$block findNet $name]
    set first 1
    foreach input [[[driver $net] getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"
          && [dict exists $known [[$input getNet] getName]]
          && [dict get $known [[$input getNet] getName]] in {4 11}} {
        set first 0
      }
    }
    if {!$first} {
      continue
    }
    foreach iterm [loads $net] {
      if {[[$iterm getInst] getName] in $::lost_names} {
        continue
      }
      if {$value == 4} {
        lappend positive $iterm
      } else {
        lappend inverse $iterm
      }
      incr found
    }
    utl::info FLW 960 [format "%s: %s carries lost %s 2" $arbiter $name [expr {$value == 4 ? "==" : "!="}]]
  }
  if {!$found} {
    error "eco_arbiter: no net of $arbiter carries lost == 2 or its inverse"
  }
}
set grant_loads [concat $positive $inverse]
utl::info FLW 961 "[llength $inverse] grant logic pins read lost != 2 and [llength $positive] read lost == 2"

# Read the chains as the base stitched them
set chains {}
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] "\n"] {
  if {[string match "chain *" $line]} {
    lappend chains [list $line {}]
  } elseif {$line ne ""} {
    set inst [$block findInst $line]
    if {$inst eq "NULL"} {
      error "eco_arbiter: $line of $::env(ECO_CHAINS) is not in the design"
    }
    lset chains end 1 [concat [lindex $chains end 1] [list $inst]]
  }
}
close $channel

# Find the runs of lost-grant registers in the chains
# A run is replaced by a wire from the net ahead of its first register to
# the path behind its last one, so the hold buffers on both sides stay.
set runs {}
foreach chain $chains {
  lassign $chain header flops
  set run {}
  foreach inst $flops {
    if {[$inst getName] in $lost_names} {
      lappend run $inst
    } elseif {[llength $run]} {
      lappend runs [list $header $run $inst]
      set run {}
    }
  }
  if {[llength $run]} {
    error "eco_arbiter: $header ends on a lost-grant register"
  }
}

# Place credits_low where the lost-grant register nearest its loads was
# The new register takes that register's master, orientation, clock leaf
# and scan enable, and its place in the chain.
set sum_x 0
set sum_y 0
foreach iterm $grant_loads {
  lassign [centre [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set target [list [expr {$sum_x / [llength $grant_loads]}] [expr {$sum_y / [llength $grant_loads]}]]
set old ""
foreach inst $lost_flops {
  if {$old eq "" || [distance [centre $inst] $target] < [distance [centre $old] $target]} {
    set old $inst
  }
}
set register {credits_low$_SDFF_PP0_}
set flop [odb::dbInst_create $block [$old getMaster] $register]
lassign [$old getLocation] x y
$flop setOrient [$old getOrient]
$flop setLocation $x $y
$flop setPlacementStatus PLACED
foreach pin {CLK SE} {
  touch [[$old findITerm $pin] getNet]
  [$flop findITerm $pin] connect [[$old findITerm $pin] getNet]
}
set credits_low_n [new_net credits_low_n]
[$flop findITerm QN] connect $credits_low_n
utl::info FLW 962 [format "%s placed at %.3f, %.3f in place of %s, clock %s" $register \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$old getName] [[[$flop findITerm CLK] getNet] getName]]

# Join the chains again around each run
proc chain_path {net goal} {
  foreach iterm [loads $net] {
    if {$iterm eq $goal} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [output_net $inst Y]
      if {$output ne "NULL" && [chain_path $output $goal] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

foreach run $runs {
  lassign $run header run_flops next
  set ahead [[[lindex $run_flops 0] findITerm SI] getNet]
  set behind [chain_path [output_net [lindex $run_flops end] QN] [$next findITerm SI]]
  if {$behind eq ""} {
    error "eco_arbiter: no path from [[lindex $run_flops end] getName] to [$next getName]/SI"
  }
  if {$old in $run_flops} {
    touch $ahead
    [$flop findITerm SI] connect $ahead
    attach $behind $credits_low_n
    set joined "through $register"
  } else {
    attach $behind $ahead
    set joined "directly"
  }
  utl::info FLW 963 "$header: [llength $run_flops] lost-grant registers ahead of [$next getName] joined $joined"
}
if {[[$flop findITerm SI] getNet] eq "NULL"} {
  error "eco_arbiter: [$old getName] is in no chain"
}

# Write the chains of the ECO netlist
set channel [open $::env(RESULTS_DIR)/scan_chains_clock.txt w]
foreach chain $chains {
  lassign $chain header flops
  puts $channel $header
  foreach inst $flops {
    if {$inst eq $old} {
      puts $channel $register
    } elseif {[$inst getName] ni $lost_names} {
      puts $channel [$inst getName]
    }
  }
}
close $channel

# Find a spare group for each gate that the change needs
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(nand2x1|invx1|bufx2)$} [$inst getName] -> group kind]} {
    dict set spares $group $kind $inst
  }
}
proc nearest_spare {kinds points} {
  set best ""
  dict for {group gates} $::spares {
    set free 1
    foreach kind $kinds {
      if {![dict exists $gates $kind]} {
        set free 0
        continue
      }
      set output [output_net [dict get $gates $kind] Y]
      if {$output ne "NULL" && [llength [loads $output]]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set length 0
    foreach point $points {
      incr length [distance [centre [dict get $gates [lindex $kinds 0]]] $point]
    }
    if {$best eq "" || $length < $best_length} {
      set best $group
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "eco_arbiter: no spare group has a free $kinds"
  }
  set gates [dict get $::spares $best]
  foreach kind $kinds {
    [dict get $gates $kind] setDoNotTouch 0
  }
  return $gates
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive the loads of lost == 2 through a spare inverter
if {[llength $positive]} {
  set inverter [dict get [nearest_spare invx1 [list [centre $flop]]] invx1]
  set credits_low_q [new_net credits_low_q]
  attach [$inverter findITerm A] $credits_low_n
  [$inverter findITerm Y] connect $credits_low_q
  foreach iterm $positive {
    attach $iterm $credits_low_q
  }
  $inverter setDoNotTouch 1
  utl::info FLW 964 "[$inverter getName] drives [llength $positive] pins of lost == 2"
}
foreach iterm $inverse {
  attach $iterm $credits_low_n
}

# Load credits_low from spare_in[0] while the lane is out of reset
# Its D is spare_in[0] and not reset, a spare NAND2 and inverter on the
# nearest net of the reset register's inverted output. The pin reaches the
# NAND2 through the group's spare buffer, as every other input reaches its
# logic through a buffer. The group is the one with the shortest way from
# the pin to the register.
set gates [nearest_spare {nand2x1 invx1 bufx2} [list [centre $flop] [port_centre {spare_in[0]}]]]
set nand [dict get $gates nand2x1]
set inverter [dict get $gates invx1]
set buffer [dict get $gates bufx2]
set reset [$block findInst {reset$_DFF_P_}]
if {$reset eq "NULL"} {
  error "eco_arbiter: the reset register is missing"
}
set reset_n ""
set frontier [list [output_net $reset QN]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set here [centre [[driver $net] getInst]]
  if {$reset_n eq "" || [distance $here [centre $nand]] < $reset_distance} {
    set reset_n $net
    set reset_distance [distance $here [centre $nand]]
  }
  foreach iterm [loads $net] {
    if {[is_buffer [$iterm getInst]]} {
      lappend frontier [output_net [$iterm getInst] Y]
    }
  }
}
set spare_in [[$block findBTerm {spare_in[0]}] getNet]
set spare_in_buffered [new_net spare_in_buffered]
set next_n [new_net credits_low_next_n]
set next [new_net credits_low_next]
attach [$buffer findITerm A] $spare_in
[$buffer findITerm Y] connect $spare_in_buffered
attach [$nand findITerm A] $spare_in_buffered
attach [$nand findITerm B] $reset_n
[$nand findITerm Y] connect $next_n
attach [$inverter findITerm A] $next_n
[$inverter findITerm Y] connect $next
[$flop findITerm D] connect $next
$buffer setDoNotTouch 1
$nand setDoNotTouch 1
$inverter setDoNotTouch 1
utl::info FLW 965 "[$buffer getName], [$nand getName] and [$inverter getName] load $register from spare_in\[0\] and [$reset_n getName]"

# Remove the lost-grant registers and the logic that only they read
# A cell goes once none of its outputs has a load, unless it had none in
# the base (spare gates, ties and dummy clock loads).
set removed 0
foreach inst $lost_flops {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [loads $net]] || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}
set candidates {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set source [driver $net]
  if {$source ne "" && [$source getInst] ne $flop} {
    lappend candidates [$source getInst]
  }
}
set candidates [lsort -unique $candidates]
while {[llength $candidates]} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE|TAP|FILL|DECAP)} [$master getName]]
      || [string match spare_* [$inst getName]] || [string match clkload* [$inst getName]]
      || ![unloaded $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      if {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $inputs {
    set source [driver $net]
    if {$source ne "" && [lsearch -exact $candidates [$source getInst]] < 0} {
      lappend candidates [$source getInst]
    }
  }
}

# Drop the nets that are left with no pin
set dropped 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
utl::info FLW 966 "Removed $removed cells and $dropped nets, added $register"

# Check that no pin is left without a driver
set open {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [driver $net] eq "" && ![llength [$net getBTerms]] && [llength [loads $net]]} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "eco_arbiter: nets without a driver after the change: $open"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_CHANGE)

# Reroute every net that gained a pin in a new place or lost one that stays
set nets {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set before [lmap place [dict get $pins_before $name] {lrange $place 1 end}]
  set changed 0
  foreach place [pin_places $net] {
    if {[lrange $place 1 end] ni $before} {
      set changed 1
    }
  }
  foreach place [dict get $pins_before $name] {
    set inst [$block findInst [lindex $place 0]]
    if {$inst ne "NULL" && [[$inst findITerm [lindex $place 1]] getNet] ne $net} {
      set changed 1
    }
  }
  if {$changed} {
    lappend nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 967 "Rerouting [llength $nets] nets: [lmap net $nets {$net getName}]"

# Reroute the nets that end inside an M2 pin between M3 tracks
source $::env(PSR_ROOT)/flow/psr_lane/eco_route.tcl
set stranded [eco_stranded_nets $nets]
foreach net $stranded {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 969 "Rerouting [llength $stranded] nets that end inside an M2 pin"
global_route -end_incremental
eco_detailed_route $::env(REPORTS_DIR)/5_5_eco_arbiter_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_arbiter_antennas.log

# Fill the rows where cells were removed
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 968 "Placement violations [check_placement -verbose]"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
