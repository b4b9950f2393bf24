# ============================================================================
# global_place.tcl
# Global placement, scan stitching and spare cells
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
set ::stage_input 1_floorplan
source flow/setup.tcl
source flow/scan.tcl

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# Chains are stitched by location, so a quick placement comes first.
global_placement_seeded $::place(seed) -density $::place(density)
scan_stitch_chains
connect_supplies

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

source flow/spares.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement_seeded $::place(seed) -timing_driven -skip_initial_place -density $::place(density)

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

check_macros
check_supplies -floorplanning
check_constraints $::layout_dir/2_1_global_place.check_setup.rpt
save_stage 2_1_global_place
