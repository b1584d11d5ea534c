// ============================================================================
// DELAYF.sv : behavioural ECP5 input delay with dynamic taps
// ============================================================================

`timescale 1ns / 1ps

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  // Assumed 25 ps per tap over 128 taps
  localparam real TAP_NS = 0.025;

  integer taps = DEL_VALUE;

  assign CFLAG = (taps == 127 && !DIRECTION) || (taps == 0 && DIRECTION);

  always @(negedge LOADN) taps = DEL_VALUE;

  // DIRECTION low adds delay, high removes it
  always @(posedge MOVE) begin
    if (LOADN) begin
      if (!DIRECTION && taps < 127) taps = taps + 1;
      if (DIRECTION && taps > 0)    taps = taps - 1;
    end
  end

  always @(A) Z <= #(taps * TAP_NS) A;

endmodule
