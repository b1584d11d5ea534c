// ============================================================================
// rsp_s_lane_align.sv : merge alignment of one field
// ============================================================================

module rsp_s_lane_align (
  input  logic               clk,
  input  logic signed [18:0] in,
  input  logic [6:0]         amount,
  input  logic               clear,
  output logic signed [18:0] out
);

  logic [4:0]         limited;
  logic signed [19:0] coarse;
  logic [1:0]         fine_count;

  // any amount of 21 or more leaves zero
  assign limited = (amount[6:5] != 2'b00) ? 5'd31 : amount[4:0];

  // The doubled input carries the rounding bit below the kept ones, so an
  // amount of 0 passes the input unchanged.
  always_ff @(posedge clk) begin
    if (clear) coarse <= '0;
    else       coarse <= $signed({in, 1'b0}) >>> {limited[4:2], 2'b00};
    fine_count <= limited[1:0];
  end

  logic signed [19:0] fine;

  assign fine = coarse >>> fine_count;

  always_ff @(posedge clk) out <= 19'((fine + 20'sd1) >>> 1);

endmodule
