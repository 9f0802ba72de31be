# Partition power grid

# Supply nets
source $::env(PSR_ROOT)/flow/common/floorplan.tcl
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M6 straps are the partition's supply pins. The top's M7 straps cross
# every one of them, so the via points repeat every strap pitch in y.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $::env(PSR_M5_PITCH) -offset $::env(PSR_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
    -pitch $::env(PSR_M6_PITCH) -offset $::env(PSR_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply
# The fakeram supply pins are horizontal M4 rails across the whole macro.
# The M5 straps run over the macro and take a via at every rail crossing.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo "$::env(PSR_SRAM_HALO_X) $::env(PSR_SRAM_HALO_Y)" -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $::env(PSR_M5_PITCH) -offset $::env(PSR_M5_OFFSET)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
