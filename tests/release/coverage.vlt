// ============================================================================
// coverage.vlt : line coverage of the RTL only
// ============================================================================

`verilator_config

// Testbench functions with coverage points count as impure, which Verilator
// rejects in a wait condition, so the testbench files carry no points.
coverage_off -file "tests/*"
coverage_off -file "*/tests/*"
