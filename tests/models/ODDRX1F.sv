// ============================================================================
// ODDRX1F.sv : behavioural ECP5 output DDR register
// ============================================================================

`timescale 1ns / 1ps

module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output reg  Q
);

  reg d1_held;

  // D0 leaves on the rising edge, D1 is taken there and leaves on the falling one
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q       <= 1'b0;
      d1_held <= 1'b0;
    end else begin
      Q       <= D0;
      d1_held <= D1;
    end
  end

  always @(negedge SCLK) begin
    if (!RST) Q <= d1_held;
  end

endmodule
