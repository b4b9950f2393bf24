# ----------------------------------------------------------------------------
# sfn_echo.limits.toml
# Sign-off limits of the SFN echo analyzer
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Ceiling at twice the estimated 31,000 cells as placed
cells = 62000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, block grid up to TopMetal1
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ============================================================================
# Clocks
# ============================================================================

# Core clock of the 135 MHz grade; 7.40 ns meets the 117.5 MHz (8.51 ns) part too
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.40
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ============================================================================
# Port budgets
# ============================================================================

# Sample input and result ready
[[timing.port]]
name     = ["smp_*", "res_ready"]
modes    = ["func"]
input_ns = [0.0, 3.4]
driver   = "sg13g2_buf_4"
load_ff  = 10

# Result stream
[[timing.port]]
name      = ["res_valid", "res_data*"]
modes     = ["func"]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Register ring
[[timing.port]]
name     = ["ring_in_*"]
modes    = ["func"]
input_ns = [0.0, 25.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [0.0, 25.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ============================================================================
# Goals
# ============================================================================

# Every PN945 frame analyzed: marker to last result word within one frame
[[goal]]
figure = "bench_frame_cycles"
max    = 73400

# Outline frozen at RTL freeze: 52% starting utilization, 2,499.36 x 1,670.76 um
[[goal]]
figure = "die_area_um2"
max    = 4176000
