# ============================================================================
# synth_ooc.tcl : out-of-context synthesis of one core-S unit
# ============================================================================

yosys -import

# Device primitives instanced in the RTL (MULT18X18D, DP16KD) are read as
# blackboxes, and the simulation checks stay out of the netlist.
read_slang -D SYNTHESIS --empty-blackboxes -v $::env(OOC_PRIMITIVES) \
  --top $::env(OOC_TOP) {*}$::env(OOC_SOURCES)

hierarchy -check -top $::env(OOC_TOP)
synth_ecp5 -top $::env(OOC_TOP) -nowidelut -json $::env(OOC_NETLIST)
tee -o $::env(OOC_STAT) stat
