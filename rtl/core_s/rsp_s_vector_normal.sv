// ============================================================================
// rsp_s_vector_normal.sv : normalization of one field on read
// ============================================================================

// The shift s (-3 to 16) enters as amount = s + 3. The field is moved left
// by the amount and the three low bits are dropped with half-up rounding,
// so a right shift and a left shift share one shifter.
module rsp_s_vector_normal (
  input  logic               clk,
  input  logic signed [19:0] in,
  input  logic [4:0]         amount,
  output logic signed [18:0] out
);

  logic signed [21:0] coarse;
  logic [1:0]         fine_count;
  logic signed [19:0] fine;

  // ==========================================================================
  // Coarse and fine steps
  // ==========================================================================

  always_ff @(posedge clk) begin
    coarse     <= 22'(in) <<< {amount[4:2], 2'b00};
    fine_count <= amount[1:0];
    fine       <= 20'((coarse <<< fine_count) >>> 2);
  end

  // ==========================================================================
  // Rounding bit
  // ==========================================================================

  always_ff @(posedge clk) out <= 19'((fine + 20'sd1) >>> 1);

endmodule
