# psr_hash floorplan

source $::env(PSR_ROOT)/flow/common/floorplan.tcl

# Scan flops
source $::env(PSR_ROOT)/flow/common/scan_swap.tcl

# Hash store
# Both banks stand in one column, flush with the west and south core edges
# and mirrored so that their pin edges face the logic to the east. The
# merge stage sits between the pin edges and the stream inputs.
set banks [sram_instances]
if {[llength $banks] != 2} {
  error "psr_hash floorplan: expected 2 SRAMs, found [llength $banks]"
}
lassign [core_box] core_left core_bottom core_right core_top
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_height [dbu_to_um [$sram getHeight]]
place_sram [lindex $banks 0] $core_left $core_bottom MY

# Leave a gap between the banks. The lowest pin of the upper bank lies
# 48 nm above its edge, and a wire into it broke the M4 spacing to the
# obstruction of the bank below.
place_sram [lindex $banks 1] $core_left [expr {$core_bottom + $sram_height + 0.24}] MY

# Pins
place_pin_file $::env(PSR_PIN_FILE)
