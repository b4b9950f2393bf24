# ============================================================================
# route.tcl
# Global and detailed routing, fill and routed reports
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
set ::stage_input 3_cts
set ::clock_tree_built 1
source flow/setup.tcl

set reports $::layout_dir/5_route

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

global_route -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Fill and detailed routing
# ----------------------------------------------------------------------------

# Decap cells break Metal1 spacing in this kit, so the rows get fill only.
filler_placement $::route(fill_cells)
connect_supplies

detailed_route
check_route_violations $reports.drc.rpt

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Setup, slew and hold are mended on extracted parasitics, and the touched
# nets are routed again. The extraction predicts the sign-off's (settings.tcl),
# so the repair aims at the release's setup margin itself. Slew and load keep
# a margin of their own.
set rules [read_signoff_extraction_rules]
repair_routed_paths $rules $::route(setup_margin) $::route(hold_margin) \
    -slew_margin $::route(slew_margin) -cap_margin $::route(cap_margin)
connect_supplies
check_route_violations $reports.drc_after_repair.rpt

check_antennas -report_file $reports.antenna.rpt
if {[ant::antenna_violation_count]} { stage_fail "antenna violations, see $reports.antenna.rpt" }

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so it is saved
# before the reports extract, and the constraints are checked after it.
check_macros
check_supplies
save_stage 5_route
write_verilog $::layout_dir/5_route.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_timing_parasitics
check_constraints $reports.check_setup.rpt
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 > $reports.setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports.hold_fast.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports.limits.rpt
