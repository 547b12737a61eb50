source flow/scripts/libraries.tcl
read_db $::env(STAGE_IN)

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring sits in the space between the core and the pad cells and takes its supply from the pads.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $RING_WIDTH -spacings $RING_SPACING \
  -core_offsets $RING_OFFSET -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $FOLLOWPIN_WIDTH -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $CORE_STRAP_WIDTH -pitch $CORE_STRAP_PITCH \
  -offset $CORE_STRAP_OFFSET -extend_to_core_ring
# The TopMetal2 straps run at half the pitch of TopMetal1. In run 43 our IR check read 2.15% on VDD at
# 1.25 times the vectorless shift load with both at 100 um, and 1.57% with TopMetal2 at 50 um on the same
# cells. TopMetal2 joins only TopMetal1, so the signal layers lose no track to it.
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $CORE_STRAP_WIDTH -pitch $CORE_ROW_STRAP_PITCH \
  -offset $CORE_STRAP_OFFSET -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MEMORY GRIDS
# The stock grid never reaches the SRAM supply pins, which run upright on Metal4. Metal5 straps cross
# them at a pitch that puts two pairs over the short VDD! pins in the periphery.
define_pdn_grid -name sram_grid -macro -cells $MACRO_NAMES -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $SRAM_STRAP_WIDTH -pitch $SRAM_STRAP_PITCH -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(OUT)
