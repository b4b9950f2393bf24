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

# The router's own check, read from its report, which stays empty when clean
proc check_route_violations {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    set text ""
    if {[file exists $report]} {
        set channel [open $report]
        set text [read $channel]
        close $channel
    }
    set violations [regexp -all -line {^\s*violation type} $text]
    puts "router violations: $violations"
    if {$violations || [string trim $text] ne ""} { stage_fail "routing violations, see $report" }
}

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

# Slew and hold are mended on extracted parasitics, and the touched nets are
# routed again.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_extraction_rules_file $rules
repair_routed_timing -extract_args [list -ext_model_file $rules] -hold_margin $::route(hold_margin)
connect_supplies
check_route_violations $reports.drc_after_repair.rpt

check_antennas -report_file $reports.antenna.rpt
if {[ant::antenna_violation_count]} { stage_fail "antenna violations, see $reports.antenna.rpt" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -for_timing
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 > $reports.setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports.hold_fast.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports.limits.rpt

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_constraints $reports.check_setup.rpt
save_stage 5_route
write_verilog $::layout_dir/5_route.v
