# Floorplan procedures

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Join every VDD and VSS pin to its net. The rules do not persist in the
# database, so a later stage that adds cells states them again.
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Core box in um as {xmin ymin xmax ymax}
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [dbu_to_um [$core xMin]] [dbu_to_um [$core yMin]] \
    [dbu_to_um [$core xMax]] [dbu_to_um [$core yMax]]]
}

# SRAM instances, in name order
proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Place an SRAM by its lower-left corner in um. SRAMs are mirrored to turn
# their pin edge, and never rotated.
proc place_sram {inst x y orient} {
  if {$orient ni {R0 MX MY}} {
    error "place_sram: [$inst getName] must not be rotated ($orient)"
  }
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]

  # Raise the SRAM until its pins lie on M4 tracks. The pins are 24 nm
  # squares on M4, and half a pitch off the tracks the detailed router
  # found no path to some of them.
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set pin_y ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set shift 0
  foreach track [$tracks getGridY] {
    if {$track >= $pin_y} {
      set shift [expr {$track - $pin_y}]
      break
    }
  }
  $inst setLocation [um_to_dbu $x] [expr {[um_to_dbu $y] + $shift}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %s (%s) at %.3f %.3f to %.3f %.3f" [$inst getName] $orient \
    [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

# Expand name[a:b] into single bits, in the order written
proc expand_pin_name {name} {
  if {![regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base first last]} {
    return [list $name]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$base\[$bit\]"
  }
  return $bits
}

# Read the pin file into a list of {name side layer position_um}. A group
# whose first position is written centre or centre+OFFSET is centred on its
# edge, or OFFSET um east or north of that.
proc read_pin_file {path width height} {
  set groups {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "group"} {
      lappend groups [list {*}[lrange $line 1 4] {}]
      continue
    }
    if {![llength $groups]} {
      error "read_pin_file: $path names pin $line before any group"
    }
    set group [lindex $groups end]
    lset group 4 [concat [lindex $group 4] [expand_pin_name $line]]
    lset groups end $group
  }
  close $channel

  set pins {}
  foreach group $groups {
    lassign $group side layer first pitch names
    if {[regexp {^centre([+-][0-9.]+)?$} $first -> offset]} {
      set edge [expr {$side in {north south} ? $width : $height}]
      set span [expr {([llength $names] - 1) * $pitch}]
      set first [expr {($edge - $span) / 2.0 + ($offset eq "" ? 0 : $offset)}]
    }
    set position $first
    foreach name $names {
      lappend pins [list $name $side $layer $position]
      set position [expr {$position + $pitch}]
    }
  }
  return $pins
}

# Place every pin of the pin file on its track, and fail on a port that
# the file leaves out or names twice
proc place_pin_file {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [dbu_to_um [$die xMax]]
  set height [dbu_to_um [$die yMax]]
  set placed [dict create]
  foreach pin [read_pin_file $path $width $height] {
    lassign $pin name side layer position
    if {[$block findBTerm $name] eq "NULL"} {
      error "place_pin_file: $path names $name, which is no port of [$block getName]"
    }
    if {[dict exists $placed $name]} {
      error "place_pin_file: $path names $name twice"
    }
    dict set placed $name 1

    # Snap to the layer's routing track
    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$side in {north south}} {
      set grid [$tracks getGridX]
    } else {
      set grid [$tracks getGridY]
    }
    set want [um_to_dbu $position]
    set best [lindex $grid 0]
    foreach track $grid {
      if {abs($track - $want) < abs($best - $want)} {
        set best $track
      }
    }
    set along [dbu_to_um $best]

    set thickness [expr {$layer eq "M6" ? 0.032 : 0.024}]
    switch $side {
      north {set location [list $along $height]; set size [list $thickness 0.192]}
      south {set location [list $along 0]; set size [list $thickness 0.192]}
      west {set location [list 0 $along]; set size [list 0.192 $thickness]}
      east {set location [list $width $along]; set size [list 0.192 $thickness]}
      default {error "place_pin_file: unknown side $side"}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }

  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $placed [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "place_pin_file: $path leaves out [llength $missing] ports: [lrange $missing 0 9]"
  }
  puts "Placed [dict size $placed] pins from $path"
}
