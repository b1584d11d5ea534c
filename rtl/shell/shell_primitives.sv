// ============================================================================
// shell_primitives.sv : ECP5 cell declarations for the SystemVerilog reader
// ============================================================================

// read_slang sees the parameters of a cell only where it parses the cell's
// declaration, and the yosys library read with read_verilog -lib gives it
// the ports alone. The shell sets parameters on these two cells, so they are
// declared here as black boxes for synthesis, with the parameters the shell
// sets. Lint and simulation take the cells from the yosys library or the
// testbench models instead.
`ifdef SYNTHESIS

(* blackbox *)
module EHXPLLL #(
  parameter CLKI_DIV        = 1,
  parameter CLKFB_DIV       = 1,
  parameter FEEDBK_PATH     = "CLKOP",
  parameter CLKOP_ENABLE    = "ENABLED",
  parameter CLKOP_DIV       = 8,
  parameter CLKOP_CPHASE    = 0,
  parameter CLKOP_FPHASE    = 0,
  parameter CLKOS_ENABLE    = "DISABLED",
  parameter CLKOS_DIV       = 8,
  parameter CLKOS_CPHASE    = 0,
  parameter CLKOS_FPHASE    = 0,
  parameter CLKOS2_ENABLE   = "DISABLED",
  parameter CLKOS2_DIV      = 8,
  parameter CLKOS2_CPHASE   = 0,
  parameter CLKOS2_FPHASE   = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter PLLRST_ENA      = "DISABLED",
  parameter INTFB_WAKE      = "DISABLED",
  parameter STDBY_ENABLE    = "DISABLED",
  parameter DPHASE_SOURCE   = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
endmodule

(* blackbox *)
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);
endmodule

`endif
