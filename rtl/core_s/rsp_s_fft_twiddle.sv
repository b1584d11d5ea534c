// ============================================================================
// rsp_s_fft_twiddle.sv : FFT twiddle multiplier after a stage pair
// ============================================================================

module rsp_s_fft_twiddle #(
  parameter int    PAIR       = 0,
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
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam int LATENCY = 5;

  // ==========================================================================
  // Exponent from the position in the block
  // ==========================================================================

  logic [5:0] count;
  logic [5:0] position;

  assign position = (in_valid && in_first) ? '0 : count;

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else     count <= position + 1'b1;
  end

  // W64**(n * rev2(q) * 4**PAIR) for position n + 16q (pair 0) or n + 4q (pair 1)
  logic [3:0] n;
  logic [1:0] q;
  logic [5:0] exponent;

  // n * q by shift and add, so no multiplier is inferred
  logic [5:0] product;

  assign product = (q[1] ? {1'b0, n, 1'b0} : 6'd0) + (q[0] ? {2'b00, n} : 6'd0);

  if (PAIR == 0) begin : g_pair_0
    assign n        = position[3:0];
    assign q        = {position[4], position[5]};
    assign exponent = product;
  end else begin : g_pair_1
    assign n        = {2'b00, position[1:0]};
    assign q        = {position[2], position[3]};
    assign exponent = product << 2;
  end

  // ==========================================================================
  // Table, {cos, sin} at 2**16
  // ==========================================================================

  (* rom_style = "logic" *) logic [35:0] table_rom [64];

  initial $readmemh(TABLE_FILE, table_rom);

  // ==========================================================================
  // Pipeline: exponent, table, products, sums, rounding
  // ==========================================================================

  logic [5:0]         exponent_r;
  logic signed [17:0] re_1, im_1, re_2, im_2;
  logic signed [17:0] cos_2, sin_2;
  logic signed [35:0] re_cos, im_sin, re_sin, im_cos;
  logic signed [36:0] sum_re, sum_im;

  always_ff @(posedge clk) begin
    exponent_r <= exponent;
    re_1       <= in_re;
    im_1       <= in_im;

    cos_2 <= table_rom[exponent_r][35:18];
    sin_2 <= table_rom[exponent_r][17:0];
    re_2  <= re_1;
    im_2  <= im_1;

    re_cos <= re_2 * cos_2;
    im_sin <= im_2 * sin_2;
    re_sin <= re_2 * sin_2;
    im_cos <= im_2 * cos_2;

    sum_re <= 37'(re_cos) - 37'(im_sin);
    sum_im <= 37'(re_sin) + 37'(im_cos);

    // |result| <= 92,684, so the rounded sum fits 18 bits
    out_re <= 18'((sum_re + 37'sd32768) >>> 16);
    out_im <= 18'((sum_im + 37'sd32768) >>> 16);
  end

  // ==========================================================================
  // Tags
  // ==========================================================================

  logic [2:0] tag [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LATENCY; i++) tag[i] <= '0;
    end else begin
      for (int i = LATENCY - 1; i > 0; i--) tag[i] <= tag[i-1];
      tag[0] <= {in_valid, in_valid && in_first, in_inverse};
    end
  end

  assign {out_valid, out_first, out_inverse} = tag[LATENCY-1];

endmodule
