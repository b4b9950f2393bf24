# ============================================================================
# shift.sdc
# Scan shift mode constraints of sfn_echo
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Once the tree is built, set ::clock_tree_built and source this file again,
# so that clocks are propagated and the port budgets follow the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test inputs
# ============================================================================

# Shift mode: every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The resets follow their ports during test, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load -pin_load 0.010 [get_ports {res_valid res_data[*] scan_out[*]}]
set_load -pin_load 0.020 [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]

set_max_fanout 8 [current_design]

# ============================================================================
# Scan ports
# ============================================================================

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# The tester changes inputs at 0 ns, strobes at 10 ns and clocks at 20 ns
# of each 40 ns cycle, so scan inputs settle 20 ns after the launching edge
# and outputs must be valid 30 ns after it.
# Chains 0 to 6 are clocked by clk and chain 7 by ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 20.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0  $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0  $core_scan_outputs

set_input_delay  {*}$ring_clock -max 20.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_clock -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0  [get_ports {scan_out[7]}]

# ============================================================================
# Core interface (clk)
# ============================================================================

set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_hdr smp_hdr_mode[*] res_ready}]
set_input_delay {*}$core_clock -max 3.4 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs

set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -max 3.8 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# ============================================================================
# Ring interface (ring_clk)
# ============================================================================

set ring_inputs [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 25.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0  $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 25.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0  $ring_outputs

# ============================================================================
# Resets
# ============================================================================

# With test_mode set, rst_n and ring_rst_n reach every flip-flop of their
# domain directly. The tester holds them while it shifts, so bound them to
# half a shift period rather than time them against a clock.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Held static during shift, so removal needs no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Ring crossings
# ============================================================================

# Chains never cross domains, and the functional paths between the domains
# keep the bound of functional mode: a toggle handshake through two-flop
# synchronizers with held words launched no later than the toggle.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The receiving synchronizer decides the sampling cycle, so no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledge and read data return the same way, from held core registers.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# As above, the ring-side synchronizer decides the sampling cycle.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
