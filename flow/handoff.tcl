# ============================================================================
# handoff.tcl
# Timing view, parasitics and layout views of one corner
# ============================================================================

source flow/settings.tcl
source tools/layout_commands.tcl
set_thread_count 4

set corner     $::env(HANDOFF_CORNER)
set handoff    $::env(HANDOFF_DIR)
set layout_dir $::env(LAYOUT_DIR)
set work       $handoff/work
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams      {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# Liberty corners, and the capacitance of each against the nominal rules
# (maximum RC at the slow corner, minimum at the fast one)
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C   1.00}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $corners $corner] cell_lib sram_lib capacitance

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded a fast view can take the
# slow corner's clock-to-output and hide hold misses at the top.
read_liberty $platform/lib/$cell_lib.lib
foreach sram $srams { read_liberty $sram_dir/lib/${sram}_$sram_lib.lib }
read_db $layout_dir/6_final.odb

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

# Written once, by the typical session, and before extraction, which drops
# the router's patches from the database.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef

    write_verilog -include_pwr_gnd $handoff/sfn_echo_physical.v
    write_verilog -remove_cells $::route(fill_cells) $handoff/sfn_echo.v

    # Supply stripes, against which the abstract's supply pins are checked
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set channel [open $work/stripes.txt w]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $::routing(top_supply)} continue
                puts $channel [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] $::routing(top_supply) \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The views are timed without the ports' driving cell, whose delay would
# otherwise be counted into every arc.
set ::clock_tree_built 1
read_sdc $work/views.sdc
source $platform/setRC.tcl
foreach {layer ohms} $::extraction(cut_resistance) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

select_signoff_extraction_engine
read_extraction_rules $platform/rcx_patterns.rules
extract_parasitics
write_spef $work/$corner.spef

# The rules hold one nominal corner, so the corner's capacitance is set by
# the SPEF unit.
set channel [open $work/$corner.spef]
set text [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance PF" text]} {
    puts "ERROR: no capacitance unit in the written SPEF"
    exit 1
}
set channel [open $handoff/sfn_echo_$corner.spef w]
puts -nonewline $channel $text
close $channel
file delete $work/$corner.spef
read_spef $handoff/sfn_echo_$corner.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

report_clock_latency -digits 3
write_timing_model -library_name sfn_echo_$corner $work/sfn_echo_$corner.lib
