// ============================================================================
// IDDRX1F.sv : behavioural ECP5 input DDR register
// ============================================================================

`timescale 1ns / 1ps

module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg rise_bit, fall_bit;

  // Q0 is the bit taken on a rising edge and Q1 the bit of the falling edge
  // after it; both leave together on the next rising edge.
  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_bit <= 1'b0;
      Q0       <= 1'b0;
      Q1       <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0       <= rise_bit;
      Q1       <= fall_bit;
    end
  end

endmodule
