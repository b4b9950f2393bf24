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
