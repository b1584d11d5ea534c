// ============================================================================
// ssi_encoder_model.sv : synchronous-serial angle encoder
// ============================================================================

`timescale 1ns / 1ps

module ssi_encoder_model #(
  parameter int  BITS        = 16,
  parameter bit  GRAY        = 1'b1,
  parameter real MONOFLOP_NS = 15000.0
) (
  input  wire  ssi_clk,
  output logic data
);

  // The angle is latched at the first falling clock edge of a frame and
  // shifted out MSB first on each rising edge, so it is stable at the end
  // of every high half. After the last bit the line stays low for the
  // monoflop time, then idles high.
  logic [BITS-1:0] angle = '0;
  logic [BITS-1:0] shift;
  int              bit_index = -1;
  int unsigned     frames = 0;
  realtime         last_edge = -1.0e9;

  function automatic logic [BITS-1:0] to_gray(input logic [BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  initial data = 1'b1;

  always @(negedge ssi_clk) begin
    if (bit_index < 0 && $realtime - last_edge > MONOFLOP_NS) begin
      shift     = GRAY ? to_gray(angle) : angle;
      bit_index = BITS - 1;
      frames++;
    end
    last_edge = $realtime;
  end

  always @(posedge ssi_clk) begin
    last_edge = $realtime;
    if (bit_index >= 0) begin
      data = shift[bit_index];
      bit_index--;
    end else begin
      data = 1'b0;
    end
  end

  // Back to idle after the monoflop time
  always begin
    #1000;
    if (bit_index < 0 && $realtime - last_edge > MONOFLOP_NS) data = 1'b1;
  end

endmodule
