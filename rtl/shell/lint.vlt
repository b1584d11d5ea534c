// ============================================================================
// lint.vlt : Verilator waivers for the shell
// ============================================================================

`verilator_config

// The shared package declares sizes for every unit, and each unit uses few.
lint_off -rule UNUSEDPARAM -file "*rtl/common/rsp_pkg.sv"

// Power-up values on free-running and reset-chain registers are the FPGA
// initial state and are wanted together with the asynchronous assertion.
lint_off -rule PROCASSINIT -file "*rtl/shell/shell_reset_sync.sv"
lint_off -rule PROCASSINIT -file "*rtl/shell/clock_monitor.sv"

// A domain reset is a synchronous reset in its own domain and the
// asynchronous input of the reset synchronizer that carries it into the
// other domain of a crossing.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/*.sv"
