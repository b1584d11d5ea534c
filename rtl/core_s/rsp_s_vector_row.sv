// ============================================================================
// rsp_s_vector_row.sv : row and merge alignment of one scaled field
// ============================================================================

// The row alignment r and the merge alignment m of the scaled block round
// twice. For r, m >= 1 the pair equals one rounding by r + m of the field
// plus 2**(r - 1), so the bias is added first and one shifter takes the
// sum of the counts. The unit keeps the six cycles of the two aligners.
module rsp_s_vector_row (
  input  logic               clk,
  input  logic signed [18:0] in,
  input  logic [4:0]         row,
  input  logic [4:0]         count,
  input  logic               zero,
  output logic signed [18:0] out
);

  // row is 1 to 18 when both counts are used, else 0 for no bias
  logic [17:0]        bias;
  logic signed [19:0] biased;
  logic [4:0]         count_1;
  logic               zero_1;

  assign bias = row == '0 ? 18'd0 : 18'd1 << (row - 5'd1);

  always_ff @(posedge clk) begin
    biased  <= 20'(in) + 20'($signed({1'b0, bias}));
    count_1 <= count;
    zero_1  <= zero;
  end

  // ==========================================================================
  // Shift and rounding
  // ==========================================================================

  logic signed [18:0] aligned;
  logic signed [18:0] out_wait;

  rsp_s_vector_shift #(.IN_WIDTH(20), .OUT_WIDTH(19)) shift (
    .clk, .in(biased), .count(count_1), .zero(zero_1), .out(aligned)
  );

  // ==========================================================================
  // Delay to the merge
  // ==========================================================================

  always_ff @(posedge clk) begin
    out_wait <= aligned;
    out      <= out_wait;
  end

endmodule
