# ============================================================================
# settings.tcl
# Sizes and targets of the sfn_echo layout
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was frozen at RTL freeze. The core lies inside the die by the
# margins (x, y) and was sized for 52% utilization at the floorplan. The
# floorplan stops above utilization_max, the memory self-test's allowance.
set ::floorplan(die)                 {2499.36 1670.76}
set ::floorplan(core_margin)         {4.8 3.78}
set ::floorplan(utilization)         0.52
set ::floorplan(utilization_max)     0.524
set ::floorplan(aspect_min)          1.35
set ::floorplan(aspect_max)          1.65
set ::floorplan(corridor)            60.0
set ::floorplan(spine)               420.0
set ::floorplan(channel_a)           140.0
set ::floorplan(channel_b)           170.0
set ::floorplan(south_band)          640.0
set ::floorplan(slot_gap)            16.8
set ::floorplan(back_gap)            7.56
set ::floorplan(halo)                4.8
set ::floorplan(pin_halo)            12.0
set ::floorplan(pin_soft)            24.0
set ::floorplan(pin_density)         50

# Rows from north to south: orientation, two west slots, east slot.
# R0 puts the macro pins on the south edge, MX on the north edge.
set ::floorplan(rows) {
    {R0 {profile 0} {profile 1} {profile 2}}
    {MX {profile 3} {profile 4} {profile 5}}
    {R0 {capture 0} {capture 1} {profile 6}}
    {MX {capture 2} {capture 3} {profile 7}}
    {R0 {capture 4} {capture 5} {reference 0 reference 1}}
}
set ::floorplan(memories) {
    profile   {u_profile_mem[./]u_ram%d[./]u_macro}
    capture   {u_capture_mem[./]u_ram%d[./]u_macro}
    reference {u_ref_mem[./]u_ram%d[./]u_macro}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set ::pins(order_file)         doc/pin_order.rst
set ::pins(vertical_layer)     Metal2
set ::pins(horizontal_layer)   Metal3
set ::pins(south_pitch)        4.8
set ::pins(side_pitch)         4.2
set ::pins(clock_ports)        {clk ring_clk}

# ----------------------------------------------------------------------------
# Routing and grid
# ----------------------------------------------------------------------------

set ::routing(signal_layers)   Metal2-Metal5
set ::routing(clock_layers)    Metal3-Metal5
set ::routing(top_signal)      Metal5
set ::routing(top_supply)      TopMetal1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set ::scan(cell)               sg13g2_sdfrbpq_1
set ::scan(plain_cells)        {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set ::scan(chains)             {clk clk clk clk clk clk clk ring_clk}
set ::scan(reset_ports)        {rst_n ring_rst_n}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

set ::spares(prefix)           spare_
set ::spares(radius)           75.0
set ::spares(share_min)        0.02
set ::spares(share_max)        0.03
set ::spares(gates)            {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor4_1 sg13g2_inv_1
                                sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1}
set ::spares(flop)             sg13g2_sdfrbpq_1
set ::spares(tie)              sg13g2_tielo
set ::spares(tie_fanout)       8
set ::spares(leaf_module)      u_accum

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set ::place(density)           0.60
set ::place(seed)              1
set ::place(slew_margin)       20
set ::place(cap_margin)        20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set ::clock(leaf_fanout)       8
set ::clock(leaf_sinks)        7
set ::clock(max_skew)          0.3
set ::clock(sram_advance)      -0.5
set ::clock(buffers)           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock(hold_margin)       0.1
set ::clock(max_pin_slew)      0.150
set ::clock(port_window)       0.03
set ::clock(port_window_min)   0.5
set ::clock(unbudgeted_ports)  {clk ring_clk rst_n ring_rst_n scan_en test_mode}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set ::route(fill_cells)        {sg13g2_fill_1 sg13g2_fill_2}
set ::route(setup_margin)      0.25
set ::route(hold_margin)       0.08
set ::route(slew_margin)       15
set ::route(cap_margin)        15

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Routed timing reads the parasitics as the sign-off extracts them at its slow
# corner: the cut resistances of the kit's technology LEF, which the
# platform's wire settings lower tenfold, and the capacitance of the nominal
# rules raised by the slow corner's factor. Hold at the fast corner is read
# on the same file, 0.002 to 0.037 ns above the sign-off (runs 35 and 38),
# which the hold margin covers.
set ::extraction(cut_resistance) {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::extraction(capacitance)  1.12
