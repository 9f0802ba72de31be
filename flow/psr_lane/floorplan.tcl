# psr_lane floorplan

source $::env(PSR_ROOT)/flow/common/floorplan.tcl

# Scan flops
source $::env(PSR_ROOT)/flow/common/scan_swap.tcl

# SRAM banks
# The banks stand in two columns of two, flush with the west and east core
# edges and with the south edge. Bank {t[0], h} takes commit word h, so the
# west column (banks 0 and 2) holds the first word of every tile and the
# east column (banks 1 and 3) the second, and each commit bus feeds one
# column. The logic column between them takes the beats at the north end and
# serves scanout at the south end. The west column is mirrored so that both
# pin edges face the logic.
set banks [sram_instances]
if {[llength $banks] != 4} {
  error "psr_lane floorplan: expected 4 SRAMs, found [llength $banks]"
}
lassign [core_box] core_left core_bottom core_right core_top
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_width [dbu_to_um [$sram getWidth]]
set sram_height [dbu_to_um [$sram getHeight]]
set east [expr {$core_right - $sram_width}]

# Leave a gap between the banks of a column. The lowest pin of the upper
# bank lies 48 nm above its edge, and a wire into it broke the M4 spacing to
# the obstruction of the bank below.
set upper [expr {$core_bottom + $sram_height + 0.24}]
place_sram [lindex $banks 0] $core_left $upper MY
place_sram [lindex $banks 1] $east $upper R0
place_sram [lindex $banks 2] $core_left $core_bottom MY
place_sram [lindex $banks 3] $east $core_bottom R0

# Pins
place_pin_file $::env(PSR_PIN_FILE)
