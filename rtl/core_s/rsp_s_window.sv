// ============================================================================
// rsp_s_window.sv : window multiply with block shift
// ============================================================================

module rsp_s_window #(
  parameter RECT_FILE     = "rtl/tables/s_window_rect.hex",
  parameter HAMMING_FILE  = "rtl/tables/s_window_hamming.hex",
  parameter BLACKMAN_FILE = "rtl/tables/s_window_blackman.hex"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [1:0]         in_select,
  input  logic [5:0]         in_index,
  input  logic [4:0]         in_shift,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic               out_valid,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam int LATENCY = 5;

  // ==========================================================================
  // Tables: rectangular, Hamming, Blackman
  // ==========================================================================

  logic [17:0] window_rom [256];

  initial begin
    for (int i = 0; i < 256; i++) window_rom[i] = '0;
    $readmemh(RECT_FILE, window_rom, 0, 63);
    $readmemh(HAMMING_FILE, window_rom, 64, 127);
    $readmemh(BLACKMAN_FILE, window_rom, 128, 191);
  end

  // ==========================================================================
  // Pipeline: table, product, rounding constant, shift
  // ==========================================================================

  logic signed [17:0] weight_1, weight, re_1, im_1, re_2, im_2;
  logic [4:0]         shift_1, shift_2, shift_3, shift_4;
  logic signed [35:0] product_re, product_im;
  logic signed [36:0] sum_re, sum_im;

  always_ff @(posedge clk) begin
    // block RAM read with its output register
    weight_1 <= window_rom[{in_select, in_index}];
    re_1     <= in_re;
    im_1     <= in_im;
    shift_1  <= in_shift;

    weight  <= weight_1;
    re_2    <= re_1;
    im_2    <= im_1;
    shift_2 <= shift_1;

    product_re <= re_2 * weight;
    product_im <= im_2 * weight;
    shift_3    <= shift_2;

    // (x * w + 2**(16 - shift)) >> (17 - shift), shift 0 .. 16
    sum_re  <= 37'(product_re) + (37'sd1 <<< (5'd16 - shift_3));
    sum_im  <= 37'(product_im) + (37'sd1 <<< (5'd16 - shift_3));
    shift_4 <= shift_3;

    out_re <= 18'(sum_re >>> (5'd17 - shift_4));
    out_im <= 18'(sum_im >>> (5'd17 - shift_4));
  end

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
