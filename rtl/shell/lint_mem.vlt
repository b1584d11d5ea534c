// ============================================================================
// lint_mem.vlt : lint waivers for the shell memory and Ethernet blocks
// ============================================================================

`verilator_config

// Synchronizer and reset-bridge registers take their power-up value from the
// declaration because they carry the other domain's state and have no reset.
lint_off -rule PROCASSINIT -file "*fifo_*.sv"

// Level and free-space outputs of the generic FIFOs are left open where a
// user does not need them.
lint_off -rule PINCONNECTEMPTY -file "*shell/fifo_*.sv"
lint_off -rule PINCONNECTEMPTY -file "*shell/ct_*.sv"
lint_off -rule PINCONNECTEMPTY -file "*shell/eth_*.sv"

// The ECP5 cell library is read as black boxes for the I/O primitives.
lint_off -file "*/ecp5/cells_bb.v"
