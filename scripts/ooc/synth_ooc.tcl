# ============================================================================
# synth_ooc.tcl : out-of-context synthesis of one front-end unit
# ============================================================================
yosys -import

set top     $::env(OOC_TOP)
set sources [split [string trim $::env(OOC_SOURCES)]]

read_slang -D SYNTHESIS --top $top {*}$sources
hierarchy -check -top $top
synth_ecp5 -top $top -nowidelut
tee -o $::env(OOC_STAT) stat
write_json $::env(OOC_NETLIST)
