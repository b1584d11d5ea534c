# ============================================================================
# synth_shell.tcl : shell netlist shared by every image
# ============================================================================
yosys -import

set sources [split [string trim $::env(SHELL_SOURCES)]]
set output  $::env(SHELL_NETLIST)

# Device primitives, empty modules that the frontend keeps as blackboxes
set primitives [file join [file dirname [exec which yosys]] .. share yosys ecp5 cells_bb.v]
read_slang -D SYNTHESIS --empty-blackboxes -v $primitives --top rsp_shell {*}$sources
hierarchy -top rsp_shell
synth_ecp5 -top rsp_shell -nowidelut
stat
write_json $output
