// ============================================================================
// lint.vlt : Verilator waivers for core S
// ============================================================================

`verilator_config

// The shared package holds constants for every unit, and core S uses only a few.
lint_off -rule UNUSEDPARAM -file "*rtl/common/rsp_pkg.sv"

// The clock of the top-bit encoder is used only in its registered form.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core_s/rsp_s_top_bit.sv" -match "*'clk'*"
