# ---------------------------------------------------------------------------
# pdn.tcl   Core ring, top-metal mesh, rails and SRAM straps
# ---------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 2_scan

set block [ord::get_db_block]
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
    -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
    -offset $stripe_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch \
    -offset $stripe_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM straps
# ---------------------------------------------------------------------------
# Metal5 straps cross the Metal4 pins VDD! (lower 38.8 um of the pin edge),
# VDDARRAY! (the rest) and VSS! (full height). A 40 um pitch puts a VDD strap
# inside the VDD! band in both orientations of both macro sizes.
define_pdn_grid -macro -name sram_grid -cells $macro_masters -grid_over_boundary \
    -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -spacing $sram_strap_spacing
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

save_checkpoint 3_pdn
