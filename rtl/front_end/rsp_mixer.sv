// ============================================================================
// rsp_mixer.sv : complex mixer, sample times exp(-j*phase)
// ============================================================================

module rsp_mixer
  import rsp_fe_pkg::*;
(
  input  logic               clk,
  input  logic signed [13:0] sample,
  input  logic signed [17:0] sin_in,
  input  logic signed [17:0] cos_in,
  output logic signed [16:0] mix_i,
  output logic signed [16:0] mix_q
);

  // Latency 7 cycles

  // ==========================================================================
  // Operands and products
  // ==========================================================================

  logic signed [17:0] sample_r, cos_r, nsin_r;
  logic signed [35:0] product_i, product_q;

  always_ff @(posedge clk) begin
    sample_r <= 18'(sample);
    cos_r    <= cos_in;
    nsin_r   <= -sin_in;
  end

  rsp_mult i_mult (.clk(clk), .a(sample_r), .b(cos_r), .product(product_i));
  rsp_mult q_mult (.clk(clk), .a(sample_r), .b(nsin_r), .product(product_q));

  // ==========================================================================
  // Round and saturate to 17 bits
  // ==========================================================================

  logic signed [35:0] rounded_i, rounded_q;
  logic signed [18:0] shifted_i, shifted_q;

  assign rounded_i = product_i + 36'sd8192;
  assign rounded_q = product_q + 36'sd8192;

  always_ff @(posedge clk) begin
    shifted_i <= rounded_i[32:14];
    shifted_q <= rounded_q[32:14];
    mix_i     <= sat17(48'(shifted_i));
    mix_q     <= sat17(48'(shifted_q));
  end

endmodule
