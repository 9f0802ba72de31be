# Spare gates and placement checks

source $::env(PSR_ROOT)/flow/common/floorplan.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Spare gates
# Each group shares one tie cell for its inputs. The groups stand on a grid
# over the rows between the SRAMs. Spares are dont_touch, so no repair uses
# them before an ECO does, and hold no flop, which would stop the tree
# builder.
set spare_cells {NAND2x1 NOR2x1 INVx1 BUFx2 AOI21x1 OAI21x1}

# Take the Vt of the scan flops, which is the first one the flow names
set vt ""
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    break
  }
}
lassign [core_box] core_left core_bottom core_right core_top

# Find the widest stretch of core that no SRAM covers
set free [list [list $core_left $core_right]]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set left [expr {[dbu_to_um [$box xMin]] - $::env(PSR_SRAM_HALO_X)}]
  set right [expr {[dbu_to_um [$box xMax]] + $::env(PSR_SRAM_HALO_X)}]
  set next {}
  foreach span $free {
    lassign $span span_left span_right
    if {$right <= $span_left || $left >= $span_right} {
      lappend next $span
      continue
    }
    if {$left > $span_left} {
      lappend next [list $span_left $left]
    }
    if {$right < $span_right} {
      lappend next [list $right $span_right]
    }
  }
  set free $next
}
set widest [lindex [lsort -real -decreasing -command {apply {{a b} {
  expr {([lindex $a 1] - [lindex $a 0]) - ([lindex $b 1] - [lindex $b 0])}}}} $free] 0]
lassign $widest free_left free_right

# Lay the groups out in two columns and as many rows as they need
set groups $::env(PSR_SPARE_GROUPS)
set columns 2
set rows [expr {($groups + $columns - 1) / $columns}]
set group 0
set spares {}
for {set row 0} {$row < $rows && $group < $groups} {incr row} {
  for {set column 0} {$column < $columns && $group < $groups} {incr column} {
    set x [expr {$free_left + ($column + 0.5) * ($free_right - $free_left) / $columns}]
    set y [expr {$core_bottom + ($row + 0.5) * ($core_top - $core_bottom) / $rows}]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] "spare_$group\_tie"]
    set tie_net [odb::dbNet_create $block "spare_$group\_low"]
    [$tie findITerm L] connect $tie_net
    $tie setLocation [um_to_dbu $x] [um_to_dbu $y]
    $tie setPlacementStatus PLACED
    set cell_index 0
    foreach cell $spare_cells {
      set master [$db findMaster ${cell}_ASAP7_75t_$vt]
      set spare [odb::dbInst_create $block $master "spare_$group\_[string tolower $cell]"]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$spare findITerm [$mterm getName]] connect $tie_net
        }
      }
      $spare setLocation [um_to_dbu [expr {$x + 0.6 * (1 + $cell_index)}]] [um_to_dbu $y]
      $spare setPlacementStatus PLACED
      lappend spares [$spare getName]
      incr cell_index
    }
    lappend spares [$tie getName]
    incr group
  }
}

# Connect the supplies first, because global_connect skips dont_touch cells
connect_supplies
set_dont_touch [get_cells $spares]
puts "Added $groups spare groups of [llength $spare_cells] gates"

# Checks that stop the flow
set failures {}

# SRAMs lie inside the core, unrotated, on the grid and apart
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set macros [sram_instances]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY}} {
    lappend failures "$name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# Every supply pin reaches the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
# The cells are not on their rows yet, so the grid is checked with the
# SRAMs and taps alone.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAILED: $failure"
  }
  error "[llength $failures] placement checks failed"
}
puts "Placement checks passed: SRAM placement and supplies"
