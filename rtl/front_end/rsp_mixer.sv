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

  // Latency 5 cycles

  // ==========================================================================
  // Operands and products
  // ==========================================================================

  logic signed [17:0] sample_i, sample_q, cos_r, nsin_r;

  // One sample copy per multiplier, kept apart so each can sit at its DSP
  (* keep *) always_ff @(posedge clk) begin
    sample_i <= 18'(sample);
    sample_q <= 18'(sample);
  end

  logic signed [35:0] product_i, product_q, held_i, held_q;

  always_ff @(posedge clk) begin
    cos_r     <= cos_in;
    nsin_r    <= -sin_in;
    product_i <= sample_i * cos_r;
    product_q <= sample_q * nsin_r;
    held_i    <= product_i;
    held_q    <= product_q;
  end

  // ==========================================================================
  // Round and saturate to 17 bits
  // ==========================================================================

  logic signed [35:0] rounded_i, rounded_q;
  logic signed [18:0] shifted_i, shifted_q;

  assign rounded_i = held_i + 36'sd8192;
  assign rounded_q = held_q + 36'sd8192;

  always_ff @(posedge clk) begin
    shifted_i <= rounded_i[32:14];
    shifted_q <= rounded_q[32:14];
    mix_i     <= sat17(48'(shifted_i));
    mix_q     <= sat17(48'(shifted_q));
  end

endmodule
