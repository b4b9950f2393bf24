# ============================================================================
# place.tcl
# Design repair, detailed placement and placement reports
# ============================================================================

source flow/settings.tcl
source flow/lib.tcl
set ::stage_input 2_1_global_place
source flow/setup.tcl

set reports $::layout_dir/2_place

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own between the pin and its
# register. Timing repair removes buffers and can join a port to logic again,
# so the port buffers are kept.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $::pins(clock_ports) || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
}

# Fanout, slew and load, which also builds the scan_en buffer tree. Sign-off
# extracts 12% more capacitance at the slow corner than the flow, so slew and
# load keep a margin.
estimate_parasitics -placement
repair_design -slew_margin $::place(slew_margin) -cap_margin $::place(cap_margin)
connect_supplies

detailed_placement
file delete $reports.check_placement.rpt
if {[catch {check_placement -verbose -report_file_name $reports.check_placement.rpt} message]} {
    stage_fail "illegal placement ($message), see $reports.check_placement.rpt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} > $reports.setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports.hold_fast.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports.limits.rpt

# Fanout of the scan enable tree, from the port down
set enable_fanout [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "scan_en: the port drives $enable_fanout pins"
if {$enable_fanout > 8} { stage_fail "scan_en is not buffered ($enable_fanout pins on the port net)" }

set routable [estimate_routability $reports.congestion.rpt]
puts "routability estimate: [expr {$routable ? {clean} : {overflow, see the congestion report}}]"

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_constraints $reports.check_setup.rpt
save_stage 2_place
write_verilog $::layout_dir/2_place.v
