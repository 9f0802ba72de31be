# Netlist with power pins

read_db $::env(HANDOFF_DB)

# Leave out fillers, taps and decaps, which have no signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "Wrote $::env(HANDOFF_NETLIST) without [llength $physical] physical-only masters"
