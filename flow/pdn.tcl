# ============================================================================
# pdn.tcl
# Block power grid up to TopMetal1
# ============================================================================

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# TopMetal2 is left to the chip, which feeds the TopMetal1 stripes from above,
# so the block has no ring and its pins are the stripes themselves.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so
# horizontal Metal5 straps cross them and rise to the TopMetal1 stripes.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
