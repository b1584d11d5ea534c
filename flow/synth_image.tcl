# ============================================================================
# synth_image.tcl : one image around the fixed shell netlist
# ============================================================================
yosys -import

set top     $::env(IMAGE_TOP)
set sources [split [string trim $::env(IMAGE_SOURCES)]]
set shell   $::env(SHELL_NETLIST)
set output  $::env(IMAGE_NETLIST)

# Core and top
# Device primitives, empty modules that the frontend keeps as blackboxes
set primitives [file join [file dirname [exec which yosys]] .. share yosys ecp5 cells_bb.v]
read_slang -D SYNTHESIS --empty-blackboxes -v $primitives --top $top --blackboxed-module rsp_shell {*}$sources
hierarchy -top $top

# The frontend copies the shell's local parameters onto the blackbox
# instance. They are cleared so the instance matches the shared netlist.
set dump [file rootname $output].shell_cell.il
tee -q -o $dump dump */t:rsp_shell
set handle [open $dump]
set cell_text [read $handle]
close $handle
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cell_text] {
  setparam -unset $name */t:rsp_shell
}

synth_ecp5 -top $top -nowidelut
delete =A:blackbox

# Shell cells come from the shared netlist, so they are identical in every image
read_json $shell
setattr -set rsp_shell_cell 1 rsp_shell/t:*
hierarchy -top $top
flatten
delete {t:$scopeinfo}
opt_clean
stat
write_json $output
