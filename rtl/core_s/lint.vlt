// ============================================================================
// lint.vlt : Verilator waivers for core S
// ============================================================================

`verilator_config

// The shared package holds constants for every unit, and core S uses only a few.
lint_off -rule UNUSEDPARAM -file "*rtl/common/rsp_pkg.sv"
