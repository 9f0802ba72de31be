# Lane ECO, detailed route

# Find the nets whose wires end inside an M2 pin between M3 tracks
# The D and SE pins of SDFHx1 have M2 shapes. Where the base route ended an
# M2 wire inside such a shape off the M3 tracks, the router reads the end as
# a pin without an access point (DRT-1231) and stops, on a net that the ECO
# never touched. Such nets get their wires destroyed and are routed again
# with the change.
proc eco_stranded_nets {skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
  set tracks {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend tracks [$grid getGridPatternX $index]
  }
  set stranded {}
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
              dict set masters [$master getName] [$mterm getName] 1
            }
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $master]} {
      continue
    }
    foreach pin [dict keys [dict get $masters $master]] {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL" || $net in $skip || $net in $stranded} {
        continue
      }
      set ends [m2_points $net]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getName] ne "M2"} {
          continue
        }
        foreach point $ends {
          lassign $point x y
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]
              && ![on_track $tracks $x]} {
            lappend stranded $net
            utl::info FLW 976 [format "%s ends inside %s/%s between M3 tracks, at %.3f, %.3f" \
              [$net getName] [$inst getName] $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            break
          }
        }
        if {$net in $stranded} {
          break
        }
      }
    }
  }
  return $stranded
}

proc on_track {tracks x} {
  foreach pattern $tracks {
    lassign $pattern origin count step
    if {$x >= $origin && ($x - $origin) % $step == 0 && ($x - $origin) / $step < $count} {
      return 1
    }
  }
  return 0
}

proc m2_points {net} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && $layer eq "M2"} {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
  }
  return $points
}

# Route, routing again the nets of pins without access points
# A stop on another pin without an access point destroys that pin's net
# too, and the route runs again. The router's own lines go to a file as it
# runs, so that a long route can be followed.
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  set progress [file rootname $report]_progress.log
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectFileBegin $progress
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    utl::redirectFileEnd
    set channel [open $progress]
    set output [read $channel]
    close $channel
    puts -nonewline $output
    if {!$failed} {
      return
    }
    if {$attempt == 6 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
      utl::error FLW 979 "ECO route stopped: $message"
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 978 "$inst_name/$pin_name has no access point, so [$net getName] is routed again"
  }
}
