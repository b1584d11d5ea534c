# ============================================================================
# synth_ooc.tcl : out-of-context synthesis of one front-end unit
# ============================================================================
yosys -import

set top     $::env(OOC_TOP)
set sources [split [string trim $::env(OOC_SOURCES)]]
set tables  $::env(OOC_TABLES)
set output  $::env(OOC_NETLIST)

read_slang -D SYNTHESIS --top $top \
  -G SINE_FILE=\"$tables/fe_qsin.hex\" \
  -G LOWPASS_FILE=\"$tables/fe_lowpass.hex\" \
  {*}$sources
hierarchy -top $top
synth_ecp5 -top $top -nowidelut
stat
write_json $output
