# Lane ECO, detailed route

# Route, routing again the nets of pins without access points
# An ECO route can stop on a pin with no access point (DRT-1231), on a net
# that the ECO did not touch. The net keeps its guides, so its wires are
# destroyed and the route runs again.
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set output [utl::redirectStringEnd]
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
