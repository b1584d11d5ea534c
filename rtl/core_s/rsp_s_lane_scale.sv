// ============================================================================
// rsp_s_lane_scale.sv : block normalization of one field on read
// ============================================================================

module rsp_s_lane_scale (
  input  logic               clk,
  input  logic signed [19:0] in,
  input  logic signed [5:0]  shift,
  input  logic               clear,
  output logic signed [18:0] out
);

  logic [4:0]         amount;
  logic signed [22:0] coarse;
  logic [1:0]         fine_count;

  // A right shift by r is a left shift by 4 - r before the fixed rounding
  // of 4 bits, so both directions share one shifter.
  assign amount = 5'(shift + 6'sd4);

  always_ff @(posedge clk) begin
    if (clear) coarse <= '0;
    else       coarse <= 23'(in) <<< {amount[4:2], 2'b00};
    fine_count <= amount[1:0];
  end

  // ==========================================================================
  // Fine step and rounding
  // ==========================================================================

  logic signed [19:0] fine;

  assign fine = 20'((coarse <<< fine_count) >>> 3);

  always_ff @(posedge clk) out <= 19'((fine + 20'sd1) >>> 1);

endmodule
