`verilator_config
// ============================================================================
// lint.vlt
// Lint waivers of the RTL, each with its reason
// ============================================================================

// scan chains are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/sfn_echo.v" -match "*'scan_in'*"

// nets kept for the revision B change
lint_off -rule UNUSEDSIGNAL -file "*rtl/sfn_echo.v" -match "*'period_start'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sfn_echo.v" -match "*'sat_event'*"

// both reference SRAMs are always read together, so one valid serves both
lint_off -rule PINCONNECTEMPTY -file "*rtl/ref_mem.v" -match "*'rvalid'*"

// bits below the rebuilt sample's scale
lint_off -rule UNUSEDSIGNAL -file "*rtl/mer_rebuild.v" -match "*'total_shifted'*"

// each reset pin clears its own domain asynchronously and reaches the other
// domain only as data through a synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/sfn_echo.v" -match "*'rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/sfn_echo.v" -match "*'ring_rst_n'*"

// the gating plan's assertions sample the core reset at clk
lint_off -rule SYNCASYNCNET -file "*rtl/sfn_echo.v" -match "*.core_rst_n'*"
