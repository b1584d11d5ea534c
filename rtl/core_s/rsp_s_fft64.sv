// ============================================================================
// rsp_s_fft64.sv : streaming 64-point FFT and inverse, radix 2^2
// ============================================================================

module rsp_s_fft64 #(
  parameter         TABLE_FILE = "rtl/tables/s_twiddle.hex"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_inverse,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_inverse,
  output logic [5:0]         out_bin,
  output logic signed [19:0] out_re,
  output logic signed [19:0] out_im
);

  // ==========================================================================
  // Input, I and Q swapped for the inverse
  // ==========================================================================

  logic               a_valid, a_first, a_inverse;
  logic signed [17:0] a_re, a_im;

  always_ff @(posedge clk) begin
    if (rst) {a_valid, a_first, a_inverse} <= '0;
    else     {a_valid, a_first, a_inverse} <= {in_valid, in_valid && in_first, in_inverse};
    a_re <= in_inverse ? in_im : in_re;
    a_im <= in_inverse ? in_re : in_im;
  end

  // ==========================================================================
  // Stage pair 0
  // ==========================================================================

  logic               b_valid, b_first, b_inverse;
  logic signed [18:0] b_re, b_im;
  logic               c_valid, c_first, c_inverse;
  logic signed [19:0] c_re, c_im;

  rsp_s_fft_stage #(.SPAN(32), .IN_W(18), .TRIVIAL(1'b0)) stage_0a (
    .clk, .rst,
    .in_valid(a_valid), .in_first(a_first), .in_inverse(a_inverse), .in_re(a_re), .in_im(a_im),
    .out_valid(b_valid), .out_first(b_first), .out_inverse(b_inverse), .out_re(b_re), .out_im(b_im)
  );

  rsp_s_fft_stage #(.SPAN(16), .IN_W(19), .TRIVIAL(1'b1)) stage_0b (
    .clk, .rst,
    .in_valid(b_valid), .in_first(b_first), .in_inverse(b_inverse), .in_re(b_re), .in_im(b_im),
    .out_valid(c_valid), .out_first(c_first), .out_inverse(c_inverse), .out_re(c_re), .out_im(c_im)
  );

  logic               e_valid, e_first, e_inverse;
  logic signed [17:0] e_re, e_im;

  rsp_s_fft_twiddle #(.PAIR(0), .TABLE_FILE(TABLE_FILE)) twiddle_0 (
    .clk, .rst,
    .in_valid(c_valid), .in_first(c_first), .in_inverse(c_inverse), .in_re(c_re), .in_im(c_im),
    .out_valid(e_valid), .out_first(e_first), .out_inverse(e_inverse), .out_re(e_re), .out_im(e_im)
  );

  // ==========================================================================
  // Stage pair 1
  // ==========================================================================

  logic               f_valid, f_first, f_inverse;
  logic signed [18:0] f_re, f_im;
  logic               g_valid, g_first, g_inverse;
  logic signed [19:0] g_re, g_im;

  rsp_s_fft_stage #(.SPAN(8), .IN_W(18), .TRIVIAL(1'b0)) stage_1a (
    .clk, .rst,
    .in_valid(e_valid), .in_first(e_first), .in_inverse(e_inverse), .in_re(e_re), .in_im(e_im),
    .out_valid(f_valid), .out_first(f_first), .out_inverse(f_inverse), .out_re(f_re), .out_im(f_im)
  );

  rsp_s_fft_stage #(.SPAN(4), .IN_W(19), .TRIVIAL(1'b1)) stage_1b (
    .clk, .rst,
    .in_valid(f_valid), .in_first(f_first), .in_inverse(f_inverse), .in_re(f_re), .in_im(f_im),
    .out_valid(g_valid), .out_first(g_first), .out_inverse(g_inverse), .out_re(g_re), .out_im(g_im)
  );

  logic               i_valid, i_first, i_inverse;
  logic signed [17:0] i_re, i_im;

  rsp_s_fft_twiddle #(.PAIR(1), .TABLE_FILE(TABLE_FILE)) twiddle_1 (
    .clk, .rst,
    .in_valid(g_valid), .in_first(g_first), .in_inverse(g_inverse), .in_re(g_re), .in_im(g_im),
    .out_valid(i_valid), .out_first(i_first), .out_inverse(i_inverse), .out_re(i_re), .out_im(i_im)
  );

  // ==========================================================================
  // Stage pair 2
  // ==========================================================================

  logic               j_valid, j_first, j_inverse;
  logic signed [18:0] j_re, j_im;
  logic               k_valid, k_first, k_inverse;
  logic signed [19:0] k_re, k_im;

  rsp_s_fft_stage #(.SPAN(2), .IN_W(18), .TRIVIAL(1'b0)) stage_2a (
    .clk, .rst,
    .in_valid(i_valid), .in_first(i_first), .in_inverse(i_inverse), .in_re(i_re), .in_im(i_im),
    .out_valid(j_valid), .out_first(j_first), .out_inverse(j_inverse), .out_re(j_re), .out_im(j_im)
  );

  rsp_s_fft_stage #(.SPAN(1), .IN_W(19), .TRIVIAL(1'b1)) stage_2b (
    .clk, .rst,
    .in_valid(j_valid), .in_first(j_first), .in_inverse(j_inverse), .in_re(j_re), .in_im(j_im),
    .out_valid(k_valid), .out_first(k_first), .out_inverse(k_inverse), .out_re(k_re), .out_im(k_im)
  );

  // ==========================================================================
  // Output, bit-reversed bins
  // ==========================================================================

  logic [5:0] count;
  logic [5:0] position;

  assign position = (k_valid && k_first) ? '0 : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      {out_valid, out_first, out_inverse} <= '0;
    end else begin
      count <= position + 1'b1;
      {out_valid, out_first, out_inverse} <= {k_valid, k_valid && k_first, k_inverse};
    end
    out_bin <= {position[0], position[1], position[2], position[3], position[4], position[5]};
    out_re  <= k_inverse ? k_im : k_re;
    out_im  <= k_inverse ? k_re : k_im;
  end

endmodule
