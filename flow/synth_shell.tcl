# ============================================================================
# synth_shell.tcl : shell netlist shared by every image
# ============================================================================
yosys -import

set sources [split [string trim $::env(SHELL_SOURCES)]]
set output  $::env(SHELL_NETLIST)

# Device primitives as blackboxes for the SystemVerilog frontend
read_verilog -lib -specify +/ecp5/cells_bb.v
read_slang -D SYNTHESIS --top rsp_shell {*}$sources
hierarchy -top rsp_shell
synth_ecp5 -top rsp_shell -nowidelut
stat
write_json $output
