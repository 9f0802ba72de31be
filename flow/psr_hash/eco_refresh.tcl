# Hash ECO b, forced refresh

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note the pins of every net that the change touches
# A net is rerouted at the end when it gained a pin or lost a pin of a cell
# that stays.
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

proc microns {point} {
  return [format "%.3f, %.3f" [expr {double([lindex $point 0]) / $::dbu}] \
    [expr {double([lindex $point 1]) / $::dbu}]]
}

# Start the incremental global route before the first edit
# The fillers go until the route is done, as in the lane's ECO, because
# with them in place a flop's SE pin had no access point (DRT-1231).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Find the force request register and its next state
set force [$block findInst {u_frame.force_request$_SDFFE_PP1P_}]
set reset [$block findInst {reset$_DFF_P_}]
if {$force eq "NULL" || $reset eq "NULL"} {
  error "eco_refresh: the force request or the reset register is missing"
}
set force_next [[$force findITerm D] getNet]
utl::info FLW 980 "[$force getName] at [microns [centre $force]] takes its next state from [$force_next getName]"

# Find a spare group for each set of gates
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(nand2x1|invx1|bufx2)$} [$inst getName] -> group kind]} {
    dict set spares $group $kind $inst
  }
}
proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_spare {kinds point} {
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
    set length [distance [centre [dict get $gates [lindex $kinds 0]]] $point]
    if {$best eq "" || $length < $best_length} {
      set best $group
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "eco_refresh: no spare group has a free $kinds"
  }
  set gates [dict get $::spares $best]
  foreach kind $kinds {
    [dict get $gates $kind] setDoNotTouch 0
  }
  return $gates
}

# Take the groups nearest the pin and nearest the force request
set refresh_gates [nearest_spare {nand2x1 invx1 bufx2} [port_centre {spare_in[0]}]]
set refresh_nand [dict get $refresh_gates nand2x1]
set refresh_inverter [dict get $refresh_gates invx1]
set port_buffer [dict get $refresh_gates bufx2]
set force_gates [nearest_spare {nand2x1 invx1} [centre $force]]
set force_nand [dict get $force_gates nand2x1]
set force_inverter [dict get $force_gates invx1]

# Read the chains as the base stitched them
set chains {}
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] "\n"] {
  if {[string match "chain *" $line]} {
    lappend chains [list $line {}]
  } elseif {$line ne ""} {
    set inst [$block findInst $line]
    if {$inst eq "NULL"} {
      error "eco_refresh: $line of $::env(ECO_CHAINS) is not in the design"
    }
    lset chains end 1 [concat [lindex $chains end 1] [list $inst]]
  }
}
close $channel

# Follow a clock net up through buffers and inverters
# A leaf below a clock gate runs only in the cycles that its gate enables,
# so the new register must join a leaf that clk reaches through buffers.
proc ungated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set source [driver $net]
    if {$source eq ""} {
      return 0
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[lindex [loads_of_inst $inst] 0] getNet]
  }
  return 0
}

proc loads_of_inst {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result $iterm
    }
  }
  return $result
}

# Find the chain hop for the new register
# The register joins a hop between two flops of one ungated clock leaf whose
# QN drives the next SI with no hold buffer between. Its two new hops are
# then of the same kind as one that held in the base. The hop nearest the
# middle of the two spare groups splits the register's two long wires, its
# D from the group at the pin and its QN to the group at the force request.
lassign [centre $refresh_nand] refresh_x refresh_y
lassign [centre $force_nand] force_x force_y
set target [list [expr {($refresh_x + $force_x) / 2}] [expr {($refresh_y + $force_y) / 2}]]
set hop ""
foreach chain $chains {
  lassign $chain header flops
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set previous [lindex $flops [expr {$index - 1}]]
    set next [lindex $flops $index]
    set link [output_net $previous QN]
    set leaf [[$next findITerm CLK] getNet]
    if {$link ne [[$next findITerm SI] getNet]
        || [[$previous findITerm CLK] getNet] ne $leaf || ![ungated $leaf]} {
      continue
    }
    set length [distance [centre $next] $target]
    if {$hop eq "" || $length < $hop_length} {
      set hop [list $header $previous $next]
      set hop_length $length
    }
  }
}
if {$hop eq ""} {
  error "eco_refresh: no chain has a direct hop inside one clock leaf"
}
lassign $hop hop_header previous next

# Place the refresh register beside the next flop of the hop
# It takes that flop's master, clock leaf and scan enable. Only the new
# register is legalized, every other cell is locked where it stands.
set register {refresh$_SDFF_PP0_}
set flop [odb::dbInst_create $block [$next getMaster] $register]
lassign [$next getLocation] x y
$flop setOrient [$next getOrient]
$flop setLocation $x $y
$flop setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $flop && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach pin {CLK SE} {
  touch [[$next findITerm $pin] getNet]
  [$flop findITerm $pin] connect [[$next findITerm $pin] getNet]
}
utl::info FLW 981 "$register placed at [microns [$flop getLocation]] beside [$next getName], clock [[[$flop findITerm CLK] getNet] getName]"

# Join the register into its chain
set refresh_n [new_net refresh_n]
[$flop findITerm QN] connect $refresh_n
set link [[$next findITerm SI] getNet]
touch $link
[$flop findITerm SI] connect $link
attach [$next findITerm SI] $refresh_n
utl::info FLW 982 "$hop_header: $register joined between [$previous getName] and [$next getName]"

# Write the chains of the ECO netlist
set channel [open $::env(RESULTS_DIR)/scan_chains_clock.txt w]
foreach chain $chains {
  lassign $chain header flops
  puts $channel $header
  foreach inst $flops {
    if {$inst eq $next} {
      puts $channel $register
    }
    puts $channel [$inst getName]
  }
}
close $channel

# Load the refresh register from spare_in[0] while the partition is out of reset
# Its D is spare_in[0] and not reset, from the spare NAND2 and inverter on
# the net of the reset register's buffered inverse nearest the NAND2.
set reset_n ""
set frontier [list [output_net $reset QN]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set here [centre [[driver $net] getInst]]
  if {$reset_n eq "" || [distance $here [centre $refresh_nand]] < $reset_distance} {
    set reset_n $net
    set reset_distance [distance $here [centre $refresh_nand]]
  }
  foreach iterm [loads $net] {
    if {[is_buffer [$iterm getInst]]} {
      lappend frontier [output_net [$iterm getInst] Y]
    }
  }
}
set spare_in [[$block findBTerm {spare_in[0]}] getNet]
if {$spare_in eq "NULL"} {
  set spare_in [new_net {spare_in[0]}]
  [$block findBTerm {spare_in[0]}] connect $spare_in
}

# Buffer the pin as every other input is, with the group's spare buffer
set spare_in_buffered [new_net spare_in_buffered]
attach [$port_buffer findITerm A] $spare_in
[$port_buffer findITerm Y] connect $spare_in_buffered

set refresh_next_n [new_net refresh_next_n]
set refresh_next [new_net refresh_next]
attach [$refresh_nand findITerm A] $spare_in_buffered
attach [$refresh_nand findITerm B] $reset_n
[$refresh_nand findITerm Y] connect $refresh_next_n
attach [$refresh_inverter findITerm A] $refresh_next_n
[$refresh_inverter findITerm Y] connect $refresh_next
[$flop findITerm D] connect $refresh_next
utl::info FLW 983 "[$port_buffer getName], [$refresh_nand getName] and [$refresh_inverter getName] load $register from spare_in\[0\] and [$reset_n getName]"

# Set the force request after the take when refresh is high
# The new next state is the base's OR refresh, a NAND2 of the base's
# inverse and the refresh register's QN.
set force_base_n [new_net force_request_base_n]
set force_request_next [new_net force_request_next]
attach [$force_inverter findITerm A] $force_next
[$force_inverter findITerm Y] connect $force_base_n
attach [$force_nand findITerm A] $force_base_n
attach [$force_nand findITerm B] $refresh_n
[$force_nand findITerm Y] connect $force_request_next
attach [$force findITerm D] $force_request_next
foreach gate [list $port_buffer $refresh_nand $refresh_inverter $force_nand $force_inverter] {
  $gate setDoNotTouch 1
}
utl::info FLW 984 "[$force_inverter getName] and [$force_nand getName] set [$force getName] from [$force_next getName] and refresh_n"

# Check that no pin is left without a driver
set open {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [driver $net] eq "" && ![llength [$net getBTerms]] && [llength [loads $net]]} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "eco_refresh: nets without a driver after the change: $open"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_CHANGE)

# Reroute every net that gained a pin or lost one that stays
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
eco_detailed_route $::env(REPORTS_DIR)/5_5_eco_refresh_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_refresh_antennas.log

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 968 "Placement violations [check_placement -verbose]"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
