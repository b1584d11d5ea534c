// ============================================================================
// rsp_s_lane_align.sv : merge alignment of one field
// ============================================================================

module rsp_s_lane_align #(
  parameter int IN_WIDTH = 19
) (
  input  logic               clk,
  input  logic signed [18:0] in,
  input  logic [4:0]         amount,
  input  logic               clear,
  output logic signed [18:0] out
);

  logic signed [IN_WIDTH-1:0] field;
  logic signed [IN_WIDTH:0]   coarse;
  logic [1:0]                 fine_count;

  assign field = in[IN_WIDTH-1:0];

  if (IN_WIDTH < 19) begin : g_high
    logic unused_high;
    assign unused_high = ^in[18:IN_WIDTH];
  end

  // The amount is below IN_WIDTH, because a field of IN_WIDTH bits aligned
  // by more is zero and enters as a clear. The doubled input carries the
  // rounding bit below the kept ones, so an amount of 0 passes the input
  // unchanged.
  always_ff @(posedge clk) begin
    if (clear) coarse <= '0;
    else       coarse <= $signed({field, 1'b0}) >>> {amount[4:2], 2'b00};
    fine_count <= amount[1:0];
  end

  logic signed [IN_WIDTH:0] fine;

  assign fine = coarse >>> fine_count;

  always_ff @(posedge clk) out <= 19'((fine + (IN_WIDTH + 1)'(1)) >>> 1);

endmodule
