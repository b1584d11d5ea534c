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
lint_off -rule PROCASSINIT -file "*rtl/shell/rsp_shell.sv"

// Chip selects and the idle SSI clock start high at configuration, because
// the synchronous ctrl_clk reset only acts once the Ethernet PLL has locked.
lint_off -rule PROCASSINIT -file "*rtl/shell/shell_spi_master.sv"
lint_off -rule PROCASSINIT -file "*rtl/shell/ssi_receiver.sv"

// A domain reset is a synchronous reset in its own domain and the
// asynchronous input of the reset synchronizer that carries it into the
// other domain of a crossing.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/*.sv"

// Outputs of shared units that a particular user does not need are left
// open on purpose.
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/rsp_shell.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/shell_io.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/*.sv"

// Package constants serve several units, and the shell uses a few.
lint_off -rule UNUSEDPARAM -file "*rtl/shell/eth_crc_pkg.sv"
