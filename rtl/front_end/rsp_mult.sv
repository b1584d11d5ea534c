// ============================================================================
// rsp_mult.sv : pipelined 18 x 18 signed multiplier
// ============================================================================

module rsp_mult (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  // The product of a and b leaves four cycles later. Two registers on each
  // side of the MULT18X18D give the placer a hop to and from a DSP row that
  // lies away from the rest of the channel. Yosys merges equal registers of
  // different multipliers unless their process is kept.
  logic signed [17:0] a_near, b_near, a_dsp, b_dsp;
  logic signed [35:0] product_dsp;

  (* keep *) always_ff @(posedge clk) begin
    a_near  <= a;
    b_near  <= b;
    a_dsp   <= a_near;
    b_dsp   <= b_near;
  end

  always_ff @(posedge clk) begin
    product_dsp <= a_dsp * b_dsp;
    product     <= product_dsp;
  end

endmodule
