# ----------------------------------------------------------------------------
# sfn_echo.toml
# Sign-off configuration of sfn_echo, revision A
# ----------------------------------------------------------------------------

include = "signoff/sfn_echo.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/sfn_echo.v"
def   = "build/layout/6_final.def"
gds   = "build/layout/6_final.gds"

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
input_ns = [0.0, 10.0]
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

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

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
reason = "core reset pin, asserted asynchronously and released through u_core_reset and its synchronizer in the ring domain"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset pin, asserted asynchronously and released through u_ring_reset and its synchronizer in the core domain"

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
