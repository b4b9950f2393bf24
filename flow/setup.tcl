# ============================================================================
# setup.tcl
# Libraries, design, constraints and routing set-up
# ============================================================================

set_thread_count 4
source tools/layout_commands.tcl

proc env_or {name fallback} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $fallback
}

set ::layout_dir  [env_or LAYOUT_DIR build/layout]
set ::netlist     [env_or NETLIST build/synth/sfn_echo.v]
set ::sdc_file    [env_or SDC constraints/func.sdc]
file mkdir $::layout_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams     {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::stage_input]} {
    read_db $::layout_dir/$::stage_input.odb
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams { read_lef $sram_dir/lef/$sram.lef }
    read_verilog $::netlist
    link_design sfn_echo
}

read_constraints $::sdc_file

# ----------------------------------------------------------------------------
# Parasitics and routing layers
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
foreach {layer ohms} $::extraction(cut_resistance) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The platform's tracks miss the cells' pin grid, so every routing layer gets
# 0.48 um in x and 0.42 um in y. The floorplan makes them.
set ::track_pitch {
    Metal1    {0.48 0.42 0.0  0.0}
    Metal2    {0.48 0.42 0.0  0.0}
    Metal3    {0.48 0.42 0.0  0.0}
    Metal4    {0.48 0.42 0.0  0.0}
    Metal5    {0.48 0.42 0.0  0.0}
    TopMetal1 {2.28 2.28 1.46 1.46}
}

# Layers need tracks first, so the floorplan calls this after making them.
proc set_block_routing {} {
    set_routing_layers -signal $::routing(signal_layers) -clock $::routing(clock_layers)

    # Crowding Metal2 beside the cell pins slows detailed routing most.
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

if {[info exists ::stage_input]} { set_block_routing }
