# ----------------------------------------------------------------------------
# sfn_echo_revb.toml
# Sign-off configuration of sfn_echo, revision B
# ----------------------------------------------------------------------------

# Revision B is held to revision A's locked limits, since a metal-only
# change moves none of them.
include = "signoff/sfn_echo.limits.toml"
name    = "sfn_echo_revb"
design  = "designs/sfn_echo_revb.json"

# Gate simulation and the rtl proof of 63,000 cells outlast the stock time-outs.
patience = 3

# The patched RTL is synthesized alone for the equiv check. The layout is
# revision A's, rewired.
[files]
synth = "build/revb/synth/sfn_echo.v"
def   = "build/revb/6_final.def"
gds   = "build/revb/6_final.gds"

# ============================================================================
# Benches
# ============================================================================

# An all-zero profile at THRESHOLD 1, beside the main testbench
[[extra_bench]]
top      = "sfn_echo_silent_tb"
files    = ["tests/bench/silent_tb.sv"]
plusargs = ["+seed=1"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Clock, reset and test pins have a driver and no budget.
[[timing.port]]
name   = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

# Scan ports in functional mode, where only the last flip-flop of each chain
# drives its output. Chain 7 is on ring_clk with a budget of 25 ns.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 3.4]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Scan shift at 40 ns keeps the functional budgets on every other port.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name     = ["smp_*", "res_ready"]
modes    = ["shift"]
input_ns = [0.0, 3.4]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = ["res_valid", "res_data*"]
modes     = ["shift"]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["shift"]
input_ns = [0.0, 25.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["shift"]
output_ns = [0.0, 25.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ============================================================================
# Macros
# ============================================================================

# The testbench's own SRAM models follow the kit's exactly when no fault is
# set (make mem_model_check) and take the self-test run's faults.

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/models/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = "tb/models/sram_models.sv"

# ============================================================================
# Crossings
# ============================================================================

# test_mode bypasses the reset synchronizers, so test modes come first
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "with test_mode set the resets follow their ports to every flip-flop, and the tester holds them while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously in the core through u_core_reset, and taken into the ring domain for assertion and release by the synchronizer u_ring_bridge.u_core_reset_ring"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset pin, asserted asynchronously in the ring domain through u_ring_reset, and taken into the core domain for assertion and release by the synchronizer u_ring_bridge.u_ring_reset_core"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.req_toggle", "u_ring_bridge.ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_data",
          "u_ring_bridge.held_rdata", "u_ring_bridge.held_performed"]
reason = "held request and answer words, stable from before their toggle until the other side has taken them"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test pins that the tester sets before a test and holds, and that stay low in functional operation"

# ============================================================================
# Inserted test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the eight chains stitched in the layout, and the RTL ties scan_out low until then"

# ============================================================================
# Metal-only change
# ============================================================================

# Revision B is routed from the copy of revision A's final layout that the
# change started from. The flag flop was already a sink of its clk leaf, so
# the tree is kept as well. Netlist and logic are left out, since the spare
# cells are rewired.
[frozen]
start  = "build/revb/reva/6_final.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "revision B rewires spare cells in metal only, and every cell keeps its place"

# ============================================================================
# Faults of the project's own checks
# ============================================================================

# One net of the routed netlist stuck at the value that the first detected
# check names: the stuck-at patterns must then fail their simulation.
[[fault]]
name    = "patterns_stuck_net"
build   = "python3 scripts/atpg/netlist_plant.py stuck --netlist build/revb/6_final.v --checks build/atpg/revb/atpg_checks.txt --out build/revb/6_final.v"
command = "make atpg_sim NETLIST=build/revb/6_final.v OUT=build/atpg/revb ATPG_SIM_ARGS=+first_fail"
says    = "ATPG PATTERNS FAIL"
needs   = ["build/revb/6_final.v", "build/atpg/revb/atpg_bench.svh", "build/atpg/revb/atpg_care.hex", "build/atpg/revb/atpg_checks.svh", "build/atpg/revb/atpg_checks.txt", "build/atpg/revb/atpg_clock.hex", "build/atpg/revb/atpg_expect.hex", "build/atpg/revb/atpg_load.hex", "build/atpg/revb/atpg_pi.hex", "build/atpg/revb/atpg_po.hex", "build/atpg/revb/atpg_po_care.hex"]

# ============================================================================
# Hand-off views
# ============================================================================

# The committed abstract and timing views equal the ones that make handoff
# builds from this layout (make views copies them).
[[rebuilt]]
committed = "views/revb/*.lef"
built     = "build/handoff/revb/*.lef"

[[rebuilt]]
committed = "views/revb/sfn_echo_slow.lib"
built     = "build/handoff/revb/sfn_echo_slow.lib"

[[rebuilt]]
committed = "views/revb/sfn_echo_fast.lib"
built     = "build/handoff/revb/sfn_echo_fast.lib"

# ============================================================================
# Supply feed points
# ============================================================================

# Generated by scripts/power_sources.py from build/revb/6_final.def; do not edit.
# Chip straps on TopMetal2 every 150 um, VDD from y = 37.5 um
# and VSS from y = 112.5 um, each fed where it crosses a TopMetal1 stripe of its net.
[power]
sources.VDD = [
    ["TopMetal1", 56.20, 37.50], ["TopMetal1", 56.20, 187.50], ["TopMetal1", 56.20, 337.50], ["TopMetal1", 56.20, 487.50],
    ["TopMetal1", 56.20, 637.50], ["TopMetal1", 56.20, 787.50], ["TopMetal1", 56.20, 937.50], ["TopMetal1", 56.20, 1087.50],
    ["TopMetal1", 56.20, 1237.50], ["TopMetal1", 56.20, 1387.50], ["TopMetal1", 56.20, 1537.50], ["TopMetal1", 131.80, 37.50],
    ["TopMetal1", 131.80, 187.50], ["TopMetal1", 131.80, 337.50], ["TopMetal1", 131.80, 487.50], ["TopMetal1", 131.80, 637.50],
    ["TopMetal1", 131.80, 787.50], ["TopMetal1", 131.80, 937.50], ["TopMetal1", 131.80, 1087.50], ["TopMetal1", 131.80, 1237.50],
    ["TopMetal1", 131.80, 1387.50], ["TopMetal1", 131.80, 1537.50], ["TopMetal1", 207.40, 37.50], ["TopMetal1", 207.40, 187.50],
    ["TopMetal1", 207.40, 337.50], ["TopMetal1", 207.40, 487.50], ["TopMetal1", 207.40, 637.50], ["TopMetal1", 207.40, 787.50],
    ["TopMetal1", 207.40, 937.50], ["TopMetal1", 207.40, 1087.50], ["TopMetal1", 207.40, 1237.50], ["TopMetal1", 207.40, 1387.50],
    ["TopMetal1", 207.40, 1537.50], ["TopMetal1", 283.00, 37.50], ["TopMetal1", 283.00, 187.50], ["TopMetal1", 283.00, 337.50],
    ["TopMetal1", 283.00, 487.50], ["TopMetal1", 283.00, 637.50], ["TopMetal1", 283.00, 787.50], ["TopMetal1", 283.00, 937.50],
    ["TopMetal1", 283.00, 1087.50], ["TopMetal1", 283.00, 1237.50], ["TopMetal1", 283.00, 1387.50], ["TopMetal1", 283.00, 1537.50],
    ["TopMetal1", 358.60, 37.50], ["TopMetal1", 358.60, 187.50], ["TopMetal1", 358.60, 337.50], ["TopMetal1", 358.60, 487.50],
    ["TopMetal1", 358.60, 637.50], ["TopMetal1", 358.60, 787.50], ["TopMetal1", 358.60, 937.50], ["TopMetal1", 358.60, 1087.50],
    ["TopMetal1", 358.60, 1237.50], ["TopMetal1", 358.60, 1387.50], ["TopMetal1", 358.60, 1537.50], ["TopMetal1", 434.20, 37.50],
    ["TopMetal1", 434.20, 187.50], ["TopMetal1", 434.20, 337.50], ["TopMetal1", 434.20, 487.50], ["TopMetal1", 434.20, 637.50],
    ["TopMetal1", 434.20, 787.50], ["TopMetal1", 434.20, 937.50], ["TopMetal1", 434.20, 1087.50], ["TopMetal1", 434.20, 1237.50],
    ["TopMetal1", 434.20, 1387.50], ["TopMetal1", 434.20, 1537.50], ["TopMetal1", 509.80, 37.50], ["TopMetal1", 509.80, 187.50],
    ["TopMetal1", 509.80, 337.50], ["TopMetal1", 509.80, 487.50], ["TopMetal1", 509.80, 637.50], ["TopMetal1", 509.80, 787.50],
    ["TopMetal1", 509.80, 937.50], ["TopMetal1", 509.80, 1087.50], ["TopMetal1", 509.80, 1237.50], ["TopMetal1", 509.80, 1387.50],
    ["TopMetal1", 509.80, 1537.50], ["TopMetal1", 585.40, 37.50], ["TopMetal1", 585.40, 187.50], ["TopMetal1", 585.40, 337.50],
    ["TopMetal1", 585.40, 487.50], ["TopMetal1", 585.40, 637.50], ["TopMetal1", 585.40, 787.50], ["TopMetal1", 585.40, 937.50],
    ["TopMetal1", 585.40, 1087.50], ["TopMetal1", 585.40, 1237.50], ["TopMetal1", 585.40, 1387.50], ["TopMetal1", 585.40, 1537.50],
    ["TopMetal1", 661.00, 37.50], ["TopMetal1", 661.00, 187.50], ["TopMetal1", 661.00, 337.50], ["TopMetal1", 661.00, 487.50],
    ["TopMetal1", 661.00, 637.50], ["TopMetal1", 661.00, 787.50], ["TopMetal1", 661.00, 937.50], ["TopMetal1", 661.00, 1087.50],
    ["TopMetal1", 661.00, 1237.50], ["TopMetal1", 661.00, 1387.50], ["TopMetal1", 661.00, 1537.50], ["TopMetal1", 736.60, 37.50],
    ["TopMetal1", 736.60, 187.50], ["TopMetal1", 736.60, 337.50], ["TopMetal1", 736.60, 487.50], ["TopMetal1", 736.60, 637.50],
    ["TopMetal1", 736.60, 787.50], ["TopMetal1", 736.60, 937.50], ["TopMetal1", 736.60, 1087.50], ["TopMetal1", 736.60, 1237.50],
    ["TopMetal1", 736.60, 1387.50], ["TopMetal1", 736.60, 1537.50], ["TopMetal1", 812.20, 37.50], ["TopMetal1", 812.20, 187.50],
    ["TopMetal1", 812.20, 337.50], ["TopMetal1", 812.20, 487.50], ["TopMetal1", 812.20, 637.50], ["TopMetal1", 812.20, 787.50],
    ["TopMetal1", 812.20, 937.50], ["TopMetal1", 812.20, 1087.50], ["TopMetal1", 812.20, 1237.50], ["TopMetal1", 812.20, 1387.50],
    ["TopMetal1", 812.20, 1537.50], ["TopMetal1", 887.80, 37.50], ["TopMetal1", 887.80, 187.50], ["TopMetal1", 887.80, 337.50],
    ["TopMetal1", 887.80, 487.50], ["TopMetal1", 887.80, 637.50], ["TopMetal1", 887.80, 787.50], ["TopMetal1", 887.80, 937.50],
    ["TopMetal1", 887.80, 1087.50], ["TopMetal1", 887.80, 1237.50], ["TopMetal1", 887.80, 1387.50], ["TopMetal1", 887.80, 1537.50],
    ["TopMetal1", 963.40, 37.50], ["TopMetal1", 963.40, 187.50], ["TopMetal1", 963.40, 337.50], ["TopMetal1", 963.40, 487.50],
    ["TopMetal1", 963.40, 637.50], ["TopMetal1", 963.40, 787.50], ["TopMetal1", 963.40, 937.50], ["TopMetal1", 963.40, 1087.50],
    ["TopMetal1", 963.40, 1237.50], ["TopMetal1", 963.40, 1387.50], ["TopMetal1", 963.40, 1537.50], ["TopMetal1", 1039.00, 37.50],
    ["TopMetal1", 1039.00, 187.50], ["TopMetal1", 1039.00, 337.50], ["TopMetal1", 1039.00, 487.50], ["TopMetal1", 1039.00, 637.50],
    ["TopMetal1", 1039.00, 787.50], ["TopMetal1", 1039.00, 937.50], ["TopMetal1", 1039.00, 1087.50], ["TopMetal1", 1039.00, 1237.50],
    ["TopMetal1", 1039.00, 1387.50], ["TopMetal1", 1039.00, 1537.50], ["TopMetal1", 1114.60, 37.50], ["TopMetal1", 1114.60, 187.50],
    ["TopMetal1", 1114.60, 337.50], ["TopMetal1", 1114.60, 487.50], ["TopMetal1", 1114.60, 637.50], ["TopMetal1", 1114.60, 787.50],
    ["TopMetal1", 1114.60, 937.50], ["TopMetal1", 1114.60, 1087.50], ["TopMetal1", 1114.60, 1237.50], ["TopMetal1", 1114.60, 1387.50],
    ["TopMetal1", 1114.60, 1537.50], ["TopMetal1", 1190.20, 37.50], ["TopMetal1", 1190.20, 187.50], ["TopMetal1", 1190.20, 337.50],
    ["TopMetal1", 1190.20, 487.50], ["TopMetal1", 1190.20, 637.50], ["TopMetal1", 1190.20, 787.50], ["TopMetal1", 1190.20, 937.50],
    ["TopMetal1", 1190.20, 1087.50], ["TopMetal1", 1190.20, 1237.50], ["TopMetal1", 1190.20, 1387.50], ["TopMetal1", 1190.20, 1537.50],
    ["TopMetal1", 1265.80, 37.50], ["TopMetal1", 1265.80, 187.50], ["TopMetal1", 1265.80, 337.50], ["TopMetal1", 1265.80, 487.50],
    ["TopMetal1", 1265.80, 637.50], ["TopMetal1", 1265.80, 787.50], ["TopMetal1", 1265.80, 937.50], ["TopMetal1", 1265.80, 1087.50],
    ["TopMetal1", 1265.80, 1237.50], ["TopMetal1", 1265.80, 1387.50], ["TopMetal1", 1265.80, 1537.50], ["TopMetal1", 1341.40, 37.50],
    ["TopMetal1", 1341.40, 187.50], ["TopMetal1", 1341.40, 337.50], ["TopMetal1", 1341.40, 487.50], ["TopMetal1", 1341.40, 637.50],
    ["TopMetal1", 1341.40, 787.50], ["TopMetal1", 1341.40, 937.50], ["TopMetal1", 1341.40, 1087.50], ["TopMetal1", 1341.40, 1237.50],
    ["TopMetal1", 1341.40, 1387.50], ["TopMetal1", 1341.40, 1537.50], ["TopMetal1", 1417.00, 37.50], ["TopMetal1", 1417.00, 187.50],
    ["TopMetal1", 1417.00, 337.50], ["TopMetal1", 1417.00, 487.50], ["TopMetal1", 1417.00, 637.50], ["TopMetal1", 1417.00, 787.50],
    ["TopMetal1", 1417.00, 937.50], ["TopMetal1", 1417.00, 1087.50], ["TopMetal1", 1417.00, 1237.50], ["TopMetal1", 1417.00, 1387.50],
    ["TopMetal1", 1417.00, 1537.50], ["TopMetal1", 1492.60, 37.50], ["TopMetal1", 1492.60, 187.50], ["TopMetal1", 1492.60, 337.50],
    ["TopMetal1", 1492.60, 487.50], ["TopMetal1", 1492.60, 637.50], ["TopMetal1", 1492.60, 787.50], ["TopMetal1", 1492.60, 937.50],
    ["TopMetal1", 1492.60, 1087.50], ["TopMetal1", 1492.60, 1237.50], ["TopMetal1", 1492.60, 1387.50], ["TopMetal1", 1492.60, 1537.50],
    ["TopMetal1", 1568.20, 37.50], ["TopMetal1", 1568.20, 187.50], ["TopMetal1", 1568.20, 337.50], ["TopMetal1", 1568.20, 487.50],
    ["TopMetal1", 1568.20, 637.50], ["TopMetal1", 1568.20, 787.50], ["TopMetal1", 1568.20, 937.50], ["TopMetal1", 1568.20, 1087.50],
    ["TopMetal1", 1568.20, 1237.50], ["TopMetal1", 1568.20, 1387.50], ["TopMetal1", 1568.20, 1537.50], ["TopMetal1", 1643.80, 37.50],
    ["TopMetal1", 1643.80, 187.50], ["TopMetal1", 1643.80, 337.50], ["TopMetal1", 1643.80, 487.50], ["TopMetal1", 1643.80, 637.50],
    ["TopMetal1", 1643.80, 787.50], ["TopMetal1", 1643.80, 937.50], ["TopMetal1", 1643.80, 1087.50], ["TopMetal1", 1643.80, 1237.50],
    ["TopMetal1", 1643.80, 1387.50], ["TopMetal1", 1643.80, 1537.50], ["TopMetal1", 1719.40, 37.50], ["TopMetal1", 1719.40, 187.50],
    ["TopMetal1", 1719.40, 337.50], ["TopMetal1", 1719.40, 487.50], ["TopMetal1", 1719.40, 637.50], ["TopMetal1", 1719.40, 787.50],
    ["TopMetal1", 1719.40, 937.50], ["TopMetal1", 1719.40, 1087.50], ["TopMetal1", 1719.40, 1237.50], ["TopMetal1", 1719.40, 1387.50],
    ["TopMetal1", 1719.40, 1537.50], ["TopMetal1", 1795.00, 37.50], ["TopMetal1", 1795.00, 187.50], ["TopMetal1", 1795.00, 337.50],
    ["TopMetal1", 1795.00, 487.50], ["TopMetal1", 1795.00, 637.50], ["TopMetal1", 1795.00, 787.50], ["TopMetal1", 1795.00, 937.50],
    ["TopMetal1", 1795.00, 1087.50], ["TopMetal1", 1795.00, 1237.50], ["TopMetal1", 1795.00, 1387.50], ["TopMetal1", 1795.00, 1537.50],
    ["TopMetal1", 1870.60, 37.50], ["TopMetal1", 1870.60, 187.50], ["TopMetal1", 1870.60, 337.50], ["TopMetal1", 1870.60, 487.50],
    ["TopMetal1", 1870.60, 637.50], ["TopMetal1", 1870.60, 787.50], ["TopMetal1", 1870.60, 937.50], ["TopMetal1", 1870.60, 1087.50],
    ["TopMetal1", 1870.60, 1237.50], ["TopMetal1", 1870.60, 1387.50], ["TopMetal1", 1870.60, 1537.50], ["TopMetal1", 1946.20, 37.50],
    ["TopMetal1", 1946.20, 187.50], ["TopMetal1", 1946.20, 337.50], ["TopMetal1", 1946.20, 487.50], ["TopMetal1", 1946.20, 637.50],
    ["TopMetal1", 1946.20, 787.50], ["TopMetal1", 1946.20, 937.50], ["TopMetal1", 1946.20, 1087.50], ["TopMetal1", 1946.20, 1237.50],
    ["TopMetal1", 1946.20, 1387.50], ["TopMetal1", 1946.20, 1537.50], ["TopMetal1", 2021.80, 37.50], ["TopMetal1", 2021.80, 187.50],
    ["TopMetal1", 2021.80, 337.50], ["TopMetal1", 2021.80, 487.50], ["TopMetal1", 2021.80, 637.50], ["TopMetal1", 2021.80, 787.50],
    ["TopMetal1", 2021.80, 937.50], ["TopMetal1", 2021.80, 1087.50], ["TopMetal1", 2021.80, 1237.50], ["TopMetal1", 2021.80, 1387.50],
    ["TopMetal1", 2021.80, 1537.50], ["TopMetal1", 2097.40, 37.50], ["TopMetal1", 2097.40, 187.50], ["TopMetal1", 2097.40, 337.50],
    ["TopMetal1", 2097.40, 487.50], ["TopMetal1", 2097.40, 637.50], ["TopMetal1", 2097.40, 787.50], ["TopMetal1", 2097.40, 937.50],
    ["TopMetal1", 2097.40, 1087.50], ["TopMetal1", 2097.40, 1237.50], ["TopMetal1", 2097.40, 1387.50], ["TopMetal1", 2097.40, 1537.50],
    ["TopMetal1", 2173.00, 37.50], ["TopMetal1", 2173.00, 187.50], ["TopMetal1", 2173.00, 337.50], ["TopMetal1", 2173.00, 487.50],
    ["TopMetal1", 2173.00, 637.50], ["TopMetal1", 2173.00, 787.50], ["TopMetal1", 2173.00, 937.50], ["TopMetal1", 2173.00, 1087.50],
    ["TopMetal1", 2173.00, 1237.50], ["TopMetal1", 2173.00, 1387.50], ["TopMetal1", 2173.00, 1537.50], ["TopMetal1", 2248.60, 37.50],
    ["TopMetal1", 2248.60, 187.50], ["TopMetal1", 2248.60, 337.50], ["TopMetal1", 2248.60, 487.50], ["TopMetal1", 2248.60, 637.50],
    ["TopMetal1", 2248.60, 787.50], ["TopMetal1", 2248.60, 937.50], ["TopMetal1", 2248.60, 1087.50], ["TopMetal1", 2248.60, 1237.50],
    ["TopMetal1", 2248.60, 1387.50], ["TopMetal1", 2248.60, 1537.50], ["TopMetal1", 2324.20, 37.50], ["TopMetal1", 2324.20, 187.50],
    ["TopMetal1", 2324.20, 337.50], ["TopMetal1", 2324.20, 487.50], ["TopMetal1", 2324.20, 637.50], ["TopMetal1", 2324.20, 787.50],
    ["TopMetal1", 2324.20, 937.50], ["TopMetal1", 2324.20, 1087.50], ["TopMetal1", 2324.20, 1237.50], ["TopMetal1", 2324.20, 1387.50],
    ["TopMetal1", 2324.20, 1537.50], ["TopMetal1", 2399.80, 37.50], ["TopMetal1", 2399.80, 187.50], ["TopMetal1", 2399.80, 337.50],
    ["TopMetal1", 2399.80, 487.50], ["TopMetal1", 2399.80, 637.50], ["TopMetal1", 2399.80, 787.50], ["TopMetal1", 2399.80, 937.50],
    ["TopMetal1", 2399.80, 1087.50], ["TopMetal1", 2399.80, 1237.50], ["TopMetal1", 2399.80, 1387.50], ["TopMetal1", 2399.80, 1537.50],
    ["TopMetal1", 2475.40, 37.50], ["TopMetal1", 2475.40, 187.50], ["TopMetal1", 2475.40, 337.50], ["TopMetal1", 2475.40, 487.50],
    ["TopMetal1", 2475.40, 637.50], ["TopMetal1", 2475.40, 787.50], ["TopMetal1", 2475.40, 937.50], ["TopMetal1", 2475.40, 1087.50],
    ["TopMetal1", 2475.40, 1237.50], ["TopMetal1", 2475.40, 1387.50], ["TopMetal1", 2475.40, 1537.50],
]
sources.VSS = [
    ["TopMetal1", 18.40, 112.50], ["TopMetal1", 18.40, 262.50], ["TopMetal1", 18.40, 412.50], ["TopMetal1", 18.40, 562.50],
    ["TopMetal1", 18.40, 712.50], ["TopMetal1", 18.40, 862.50], ["TopMetal1", 18.40, 1012.50], ["TopMetal1", 18.40, 1162.50],
    ["TopMetal1", 18.40, 1312.50], ["TopMetal1", 18.40, 1462.50], ["TopMetal1", 18.40, 1612.50], ["TopMetal1", 94.00, 112.50],
    ["TopMetal1", 94.00, 262.50], ["TopMetal1", 94.00, 412.50], ["TopMetal1", 94.00, 562.50], ["TopMetal1", 94.00, 712.50],
    ["TopMetal1", 94.00, 862.50], ["TopMetal1", 94.00, 1012.50], ["TopMetal1", 94.00, 1162.50], ["TopMetal1", 94.00, 1312.50],
    ["TopMetal1", 94.00, 1462.50], ["TopMetal1", 94.00, 1612.50], ["TopMetal1", 169.60, 112.50], ["TopMetal1", 169.60, 262.50],
    ["TopMetal1", 169.60, 412.50], ["TopMetal1", 169.60, 562.50], ["TopMetal1", 169.60, 712.50], ["TopMetal1", 169.60, 862.50],
    ["TopMetal1", 169.60, 1012.50], ["TopMetal1", 169.60, 1162.50], ["TopMetal1", 169.60, 1312.50], ["TopMetal1", 169.60, 1462.50],
    ["TopMetal1", 169.60, 1612.50], ["TopMetal1", 245.20, 112.50], ["TopMetal1", 245.20, 262.50], ["TopMetal1", 245.20, 412.50],
    ["TopMetal1", 245.20, 562.50], ["TopMetal1", 245.20, 712.50], ["TopMetal1", 245.20, 862.50], ["TopMetal1", 245.20, 1012.50],
    ["TopMetal1", 245.20, 1162.50], ["TopMetal1", 245.20, 1312.50], ["TopMetal1", 245.20, 1462.50], ["TopMetal1", 245.20, 1612.50],
    ["TopMetal1", 320.80, 112.50], ["TopMetal1", 320.80, 262.50], ["TopMetal1", 320.80, 412.50], ["TopMetal1", 320.80, 562.50],
    ["TopMetal1", 320.80, 712.50], ["TopMetal1", 320.80, 862.50], ["TopMetal1", 320.80, 1012.50], ["TopMetal1", 320.80, 1162.50],
    ["TopMetal1", 320.80, 1312.50], ["TopMetal1", 320.80, 1462.50], ["TopMetal1", 320.80, 1612.50], ["TopMetal1", 396.40, 112.50],
    ["TopMetal1", 396.40, 262.50], ["TopMetal1", 396.40, 412.50], ["TopMetal1", 396.40, 562.50], ["TopMetal1", 396.40, 712.50],
    ["TopMetal1", 396.40, 862.50], ["TopMetal1", 396.40, 1012.50], ["TopMetal1", 396.40, 1162.50], ["TopMetal1", 396.40, 1312.50],
    ["TopMetal1", 396.40, 1462.50], ["TopMetal1", 396.40, 1612.50], ["TopMetal1", 472.00, 112.50], ["TopMetal1", 472.00, 262.50],
    ["TopMetal1", 472.00, 412.50], ["TopMetal1", 472.00, 562.50], ["TopMetal1", 472.00, 712.50], ["TopMetal1", 472.00, 862.50],
    ["TopMetal1", 472.00, 1012.50], ["TopMetal1", 472.00, 1162.50], ["TopMetal1", 472.00, 1312.50], ["TopMetal1", 472.00, 1462.50],
    ["TopMetal1", 472.00, 1612.50], ["TopMetal1", 547.60, 112.50], ["TopMetal1", 547.60, 262.50], ["TopMetal1", 547.60, 412.50],
    ["TopMetal1", 547.60, 562.50], ["TopMetal1", 547.60, 712.50], ["TopMetal1", 547.60, 862.50], ["TopMetal1", 547.60, 1012.50],
    ["TopMetal1", 547.60, 1162.50], ["TopMetal1", 547.60, 1312.50], ["TopMetal1", 547.60, 1462.50], ["TopMetal1", 547.60, 1612.50],
    ["TopMetal1", 623.20, 112.50], ["TopMetal1", 623.20, 262.50], ["TopMetal1", 623.20, 412.50], ["TopMetal1", 623.20, 562.50],
    ["TopMetal1", 623.20, 712.50], ["TopMetal1", 623.20, 862.50], ["TopMetal1", 623.20, 1012.50], ["TopMetal1", 623.20, 1162.50],
    ["TopMetal1", 623.20, 1312.50], ["TopMetal1", 623.20, 1462.50], ["TopMetal1", 623.20, 1612.50], ["TopMetal1", 698.80, 112.50],
    ["TopMetal1", 698.80, 262.50], ["TopMetal1", 698.80, 412.50], ["TopMetal1", 698.80, 562.50], ["TopMetal1", 698.80, 712.50],
    ["TopMetal1", 698.80, 862.50], ["TopMetal1", 698.80, 1012.50], ["TopMetal1", 698.80, 1162.50], ["TopMetal1", 698.80, 1312.50],
    ["TopMetal1", 698.80, 1462.50], ["TopMetal1", 698.80, 1612.50], ["TopMetal1", 774.40, 112.50], ["TopMetal1", 774.40, 262.50],
    ["TopMetal1", 774.40, 412.50], ["TopMetal1", 774.40, 562.50], ["TopMetal1", 774.40, 712.50], ["TopMetal1", 774.40, 862.50],
    ["TopMetal1", 774.40, 1012.50], ["TopMetal1", 774.40, 1162.50], ["TopMetal1", 774.40, 1312.50], ["TopMetal1", 774.40, 1462.50],
    ["TopMetal1", 774.40, 1612.50], ["TopMetal1", 850.00, 112.50], ["TopMetal1", 850.00, 262.50], ["TopMetal1", 850.00, 412.50],
    ["TopMetal1", 850.00, 562.50], ["TopMetal1", 850.00, 712.50], ["TopMetal1", 850.00, 862.50], ["TopMetal1", 850.00, 1012.50],
    ["TopMetal1", 850.00, 1162.50], ["TopMetal1", 850.00, 1312.50], ["TopMetal1", 850.00, 1462.50], ["TopMetal1", 850.00, 1612.50],
    ["TopMetal1", 925.60, 112.50], ["TopMetal1", 925.60, 262.50], ["TopMetal1", 925.60, 412.50], ["TopMetal1", 925.60, 562.50],
    ["TopMetal1", 925.60, 712.50], ["TopMetal1", 925.60, 862.50], ["TopMetal1", 925.60, 1012.50], ["TopMetal1", 925.60, 1162.50],
    ["TopMetal1", 925.60, 1312.50], ["TopMetal1", 925.60, 1462.50], ["TopMetal1", 925.60, 1612.50], ["TopMetal1", 1001.20, 112.50],
    ["TopMetal1", 1001.20, 262.50], ["TopMetal1", 1001.20, 412.50], ["TopMetal1", 1001.20, 562.50], ["TopMetal1", 1001.20, 712.50],
    ["TopMetal1", 1001.20, 862.50], ["TopMetal1", 1001.20, 1012.50], ["TopMetal1", 1001.20, 1162.50], ["TopMetal1", 1001.20, 1312.50],
    ["TopMetal1", 1001.20, 1462.50], ["TopMetal1", 1001.20, 1612.50], ["TopMetal1", 1076.80, 112.50], ["TopMetal1", 1076.80, 262.50],
    ["TopMetal1", 1076.80, 412.50], ["TopMetal1", 1076.80, 562.50], ["TopMetal1", 1076.80, 712.50], ["TopMetal1", 1076.80, 862.50],
    ["TopMetal1", 1076.80, 1012.50], ["TopMetal1", 1076.80, 1162.50], ["TopMetal1", 1076.80, 1312.50], ["TopMetal1", 1076.80, 1462.50],
    ["TopMetal1", 1076.80, 1612.50], ["TopMetal1", 1152.40, 112.50], ["TopMetal1", 1152.40, 262.50], ["TopMetal1", 1152.40, 412.50],
    ["TopMetal1", 1152.40, 562.50], ["TopMetal1", 1152.40, 712.50], ["TopMetal1", 1152.40, 862.50], ["TopMetal1", 1152.40, 1012.50],
    ["TopMetal1", 1152.40, 1162.50], ["TopMetal1", 1152.40, 1312.50], ["TopMetal1", 1152.40, 1462.50], ["TopMetal1", 1152.40, 1612.50],
    ["TopMetal1", 1228.00, 112.50], ["TopMetal1", 1228.00, 262.50], ["TopMetal1", 1228.00, 412.50], ["TopMetal1", 1228.00, 562.50],
    ["TopMetal1", 1228.00, 712.50], ["TopMetal1", 1228.00, 862.50], ["TopMetal1", 1228.00, 1012.50], ["TopMetal1", 1228.00, 1162.50],
    ["TopMetal1", 1228.00, 1312.50], ["TopMetal1", 1228.00, 1462.50], ["TopMetal1", 1228.00, 1612.50], ["TopMetal1", 1303.60, 112.50],
    ["TopMetal1", 1303.60, 262.50], ["TopMetal1", 1303.60, 412.50], ["TopMetal1", 1303.60, 562.50], ["TopMetal1", 1303.60, 712.50],
    ["TopMetal1", 1303.60, 862.50], ["TopMetal1", 1303.60, 1012.50], ["TopMetal1", 1303.60, 1162.50], ["TopMetal1", 1303.60, 1312.50],
    ["TopMetal1", 1303.60, 1462.50], ["TopMetal1", 1303.60, 1612.50], ["TopMetal1", 1379.20, 112.50], ["TopMetal1", 1379.20, 262.50],
    ["TopMetal1", 1379.20, 412.50], ["TopMetal1", 1379.20, 562.50], ["TopMetal1", 1379.20, 712.50], ["TopMetal1", 1379.20, 862.50],
    ["TopMetal1", 1379.20, 1012.50], ["TopMetal1", 1379.20, 1162.50], ["TopMetal1", 1379.20, 1312.50], ["TopMetal1", 1379.20, 1462.50],
    ["TopMetal1", 1379.20, 1612.50], ["TopMetal1", 1454.80, 112.50], ["TopMetal1", 1454.80, 262.50], ["TopMetal1", 1454.80, 412.50],
    ["TopMetal1", 1454.80, 562.50], ["TopMetal1", 1454.80, 712.50], ["TopMetal1", 1454.80, 862.50], ["TopMetal1", 1454.80, 1012.50],
    ["TopMetal1", 1454.80, 1162.50], ["TopMetal1", 1454.80, 1312.50], ["TopMetal1", 1454.80, 1462.50], ["TopMetal1", 1454.80, 1612.50],
    ["TopMetal1", 1530.40, 112.50], ["TopMetal1", 1530.40, 262.50], ["TopMetal1", 1530.40, 412.50], ["TopMetal1", 1530.40, 562.50],
    ["TopMetal1", 1530.40, 712.50], ["TopMetal1", 1530.40, 862.50], ["TopMetal1", 1530.40, 1012.50], ["TopMetal1", 1530.40, 1162.50],
    ["TopMetal1", 1530.40, 1312.50], ["TopMetal1", 1530.40, 1462.50], ["TopMetal1", 1530.40, 1612.50], ["TopMetal1", 1606.00, 112.50],
    ["TopMetal1", 1606.00, 262.50], ["TopMetal1", 1606.00, 412.50], ["TopMetal1", 1606.00, 562.50], ["TopMetal1", 1606.00, 712.50],
    ["TopMetal1", 1606.00, 862.50], ["TopMetal1", 1606.00, 1012.50], ["TopMetal1", 1606.00, 1162.50], ["TopMetal1", 1606.00, 1312.50],
    ["TopMetal1", 1606.00, 1462.50], ["TopMetal1", 1606.00, 1612.50], ["TopMetal1", 1681.60, 112.50], ["TopMetal1", 1681.60, 262.50],
    ["TopMetal1", 1681.60, 412.50], ["TopMetal1", 1681.60, 562.50], ["TopMetal1", 1681.60, 712.50], ["TopMetal1", 1681.60, 862.50],
    ["TopMetal1", 1681.60, 1012.50], ["TopMetal1", 1681.60, 1162.50], ["TopMetal1", 1681.60, 1312.50], ["TopMetal1", 1681.60, 1462.50],
    ["TopMetal1", 1681.60, 1612.50], ["TopMetal1", 1757.20, 112.50], ["TopMetal1", 1757.20, 262.50], ["TopMetal1", 1757.20, 412.50],
    ["TopMetal1", 1757.20, 562.50], ["TopMetal1", 1757.20, 712.50], ["TopMetal1", 1757.20, 862.50], ["TopMetal1", 1757.20, 1012.50],
    ["TopMetal1", 1757.20, 1162.50], ["TopMetal1", 1757.20, 1312.50], ["TopMetal1", 1757.20, 1462.50], ["TopMetal1", 1757.20, 1612.50],
    ["TopMetal1", 1832.80, 112.50], ["TopMetal1", 1832.80, 262.50], ["TopMetal1", 1832.80, 412.50], ["TopMetal1", 1832.80, 562.50],
    ["TopMetal1", 1832.80, 712.50], ["TopMetal1", 1832.80, 862.50], ["TopMetal1", 1832.80, 1012.50], ["TopMetal1", 1832.80, 1162.50],
    ["TopMetal1", 1832.80, 1312.50], ["TopMetal1", 1832.80, 1462.50], ["TopMetal1", 1832.80, 1612.50], ["TopMetal1", 1908.40, 112.50],
    ["TopMetal1", 1908.40, 262.50], ["TopMetal1", 1908.40, 412.50], ["TopMetal1", 1908.40, 562.50], ["TopMetal1", 1908.40, 712.50],
    ["TopMetal1", 1908.40, 862.50], ["TopMetal1", 1908.40, 1012.50], ["TopMetal1", 1908.40, 1162.50], ["TopMetal1", 1908.40, 1312.50],
    ["TopMetal1", 1908.40, 1462.50], ["TopMetal1", 1908.40, 1612.50], ["TopMetal1", 1984.00, 112.50], ["TopMetal1", 1984.00, 262.50],
    ["TopMetal1", 1984.00, 412.50], ["TopMetal1", 1984.00, 562.50], ["TopMetal1", 1984.00, 712.50], ["TopMetal1", 1984.00, 862.50],
    ["TopMetal1", 1984.00, 1012.50], ["TopMetal1", 1984.00, 1162.50], ["TopMetal1", 1984.00, 1312.50], ["TopMetal1", 1984.00, 1462.50],
    ["TopMetal1", 1984.00, 1612.50], ["TopMetal1", 2059.60, 112.50], ["TopMetal1", 2059.60, 262.50], ["TopMetal1", 2059.60, 412.50],
    ["TopMetal1", 2059.60, 562.50], ["TopMetal1", 2059.60, 712.50], ["TopMetal1", 2059.60, 862.50], ["TopMetal1", 2059.60, 1012.50],
    ["TopMetal1", 2059.60, 1162.50], ["TopMetal1", 2059.60, 1312.50], ["TopMetal1", 2059.60, 1462.50], ["TopMetal1", 2059.60, 1612.50],
    ["TopMetal1", 2135.20, 112.50], ["TopMetal1", 2135.20, 262.50], ["TopMetal1", 2135.20, 412.50], ["TopMetal1", 2135.20, 562.50],
    ["TopMetal1", 2135.20, 712.50], ["TopMetal1", 2135.20, 862.50], ["TopMetal1", 2135.20, 1012.50], ["TopMetal1", 2135.20, 1162.50],
    ["TopMetal1", 2135.20, 1312.50], ["TopMetal1", 2135.20, 1462.50], ["TopMetal1", 2135.20, 1612.50], ["TopMetal1", 2210.80, 112.50],
    ["TopMetal1", 2210.80, 262.50], ["TopMetal1", 2210.80, 412.50], ["TopMetal1", 2210.80, 562.50], ["TopMetal1", 2210.80, 712.50],
    ["TopMetal1", 2210.80, 862.50], ["TopMetal1", 2210.80, 1012.50], ["TopMetal1", 2210.80, 1162.50], ["TopMetal1", 2210.80, 1312.50],
    ["TopMetal1", 2210.80, 1462.50], ["TopMetal1", 2210.80, 1612.50], ["TopMetal1", 2286.40, 112.50], ["TopMetal1", 2286.40, 262.50],
    ["TopMetal1", 2286.40, 412.50], ["TopMetal1", 2286.40, 562.50], ["TopMetal1", 2286.40, 712.50], ["TopMetal1", 2286.40, 862.50],
    ["TopMetal1", 2286.40, 1012.50], ["TopMetal1", 2286.40, 1162.50], ["TopMetal1", 2286.40, 1312.50], ["TopMetal1", 2286.40, 1462.50],
    ["TopMetal1", 2286.40, 1612.50], ["TopMetal1", 2362.00, 112.50], ["TopMetal1", 2362.00, 262.50], ["TopMetal1", 2362.00, 412.50],
    ["TopMetal1", 2362.00, 562.50], ["TopMetal1", 2362.00, 712.50], ["TopMetal1", 2362.00, 862.50], ["TopMetal1", 2362.00, 1012.50],
    ["TopMetal1", 2362.00, 1162.50], ["TopMetal1", 2362.00, 1312.50], ["TopMetal1", 2362.00, 1462.50], ["TopMetal1", 2362.00, 1612.50],
    ["TopMetal1", 2437.60, 112.50], ["TopMetal1", 2437.60, 262.50], ["TopMetal1", 2437.60, 412.50], ["TopMetal1", 2437.60, 562.50],
    ["TopMetal1", 2437.60, 712.50], ["TopMetal1", 2437.60, 862.50], ["TopMetal1", 2437.60, 1012.50], ["TopMetal1", 2437.60, 1162.50],
    ["TopMetal1", 2437.60, 1312.50], ["TopMetal1", 2437.60, 1462.50], ["TopMetal1", 2437.60, 1612.50],
]
# End of the generated feed points

# ============================================================================
# Goals
# ============================================================================

# Workload power of release 1.1, 27% below release 1.0's 38.2 mW
[[goal]]
figure = "power_mw"
max    = 28.0

# The block's share of the 3% static drop per rail, from its TopMetal1 supply
# pins to the cells; the chip's grid above them takes the other 2.5%.
[[goal]]
figure = "ir_drop_pct"
max    = 0.5

# ============================================================================
# Decks
# ============================================================================

# As for revision A, the kit's extra rules are left out over 10,000 cells.
[decks]
extra_rules = false

