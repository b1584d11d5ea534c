# ============================================================================
# synth_ooc.tcl : out-of-context synthesis of one core-S unit
# ============================================================================

yosys -import

read_slang --top $::env(OOC_TOP) {*}$::env(OOC_SOURCES)

hierarchy -check -top $::env(OOC_TOP)
synth_ecp5 -top $::env(OOC_TOP) -json $::env(OOC_NETLIST)
tee -o $::env(OOC_STAT) stat
