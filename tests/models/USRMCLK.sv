// ============================================================================
// USRMCLK.sv : ECP5 configuration clock access, no behaviour
// ============================================================================

module USRMCLK (
  input wire USRMCLKI,
  input wire USRMCLKTS
);
endmodule
