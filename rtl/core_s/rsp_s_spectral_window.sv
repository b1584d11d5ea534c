// ============================================================================
// rsp_s_spectral_window.sv : stretched window, block shift and window sums
// ============================================================================

module rsp_s_spectral_window #(
  parameter RECT_FILE     = "rtl/tables/s_window_rect.hex",
  parameter HAMMING_FILE  = "rtl/tables/s_window_hamming.hex",
  parameter BLACKMAN_FILE = "rtl/tables/s_window_blackman.hex"
) (
  input  logic               clk,
  input  logic               rst,

  // dwell length, held from prepare until the last sample has left
  input  logic               prepare,
  input  logic [5:0]         length_m1,
  output logic               prepared,

  // samples in pulse order, H and V lanes
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [1:0]         in_select,
  input  logic [4:0]         in_shift,
  input  logic signed [17:0] in_h_re,
  input  logic signed [17:0] in_h_im,
  input  logic signed [17:0] in_v_re,
  input  logic signed [17:0] in_v_im,

  output logic               out_valid,
  output logic               out_first,
  output logic signed [17:0] out_h_re,
  output logic signed [17:0] out_h_im,
  output logic signed [17:0] out_v_re,
  output logic signed [17:0] out_v_im,

  // sums of the block since its first sample, final LATENCY cycles after the last
  output logic [23:0]        energy_q16,
  output logic [23:0]        lag_q16
);

  localparam int LATENCY = 14;
  localparam int WEIGHT_AT = 8;
  localparam logic [16:0] POSITION_SPAN = 17'd129024;

  // ==========================================================================
  // Position step 2 * 63 * 1024 / (L - 1), quotient and remainder
  // ==========================================================================

  logic [16:0] step_quotient;
  logic [5:0]  step_remainder;
  logic [16:0] dividend;
  logic [5:0]  partial;
  logic [4:0]  divide_count;
  logic        dividing;
  logic [6:0]  trial;

  assign trial = {partial, dividend[16]} - {1'b0, length_m1};

  always_ff @(posedge clk) begin
    if (rst) begin
      dividing <= 1'b0;
      prepared <= 1'b0;
    end else if (prepare) begin
      dividing     <= 1'b1;
      prepared     <= 1'b0;
      divide_count <= 5'd16;
      dividend     <= POSITION_SPAN;
      partial      <= '0;
    end else if (dividing) begin
      // restoring division, one quotient bit per cycle
      dividend <= {dividend[15:0], !trial[6]};
      partial  <= trial[6] ? {partial[4:0], dividend[16]} : trial[5:0];
      divide_count <= divide_count - 1'b1;
      if (divide_count == '0) begin
        dividing <= 1'b0;
        prepared <= 1'b1;
      end
    end
  end

  assign step_quotient  = dividend;
  assign step_remainder = partial;

  // ==========================================================================
  // Position of pulse n, rounded: p = (floor(2N / D) + 1) >> 1
  // ==========================================================================

  logic [22:0] whole;
  logic [5:0]  fraction_remainder;
  logic [22:0] whole_next;
  logic [6:0]  remainder_sum;
  logic [5:0]  pulse;
  logic        live_0;

  assign remainder_sum = (in_first ? 7'd0 : {1'b0, fraction_remainder}) + {1'b0, step_remainder};
  assign whole_next    = (in_first ? 23'd0 : whole) + 23'(step_quotient)
                         + 23'(remainder_sum >= {1'b0, length_m1});

  logic               first_1, live_1;
  logic [15:0]        position_1;
  logic [1:0]         select_1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      whole              <= whole_next;
      fraction_remainder <= remainder_sum >= {1'b0, length_m1} ? 6'(remainder_sum - {1'b0, length_m1})
                                                               : remainder_sum[5:0];
      pulse              <= in_first ? 6'd1 : pulse + 1'b1;
    end
    position_1 <= 16'(((in_first ? 23'd0 : whole) + 23'd1) >> 1);
    live_1     <= live_0;
    select_1   <= in_select;
    first_1    <= in_first;
  end

  assign live_0 = (in_first ? 6'd0 : pulse) <= length_m1;

  // ==========================================================================
  // Table pair T[i], T[i+1] with T[64] = T[63]
  // ==========================================================================

  logic [17:0] window_rom [256];

  initial begin
    for (int i = 0; i < 256; i++) window_rom[i] = '0;
    $readmemh(RECT_FILE, window_rom, 0, 63);
    $readmemh(HAMMING_FILE, window_rom, 64, 127);
    $readmemh(BLACKMAN_FILE, window_rom, 128, 191);
  end

  logic [5:0]  index_1, index_next_1;
  logic [17:0] low_2, high_2, low_3, high_3;
  logic [9:0]  fraction_2, fraction_3;

  assign index_1      = position_1[15:10];
  assign index_next_1 = index_1 == 6'd63 ? 6'd63 : index_1 + 1'b1;

  always_ff @(posedge clk) begin
    low_2      <= window_rom[{select_1, index_1}];
    high_2     <= window_rom[{select_1, index_next_1}];
    fraction_2 <= position_1[9:0];
    low_3      <= low_2;
    high_3     <= high_2;
    fraction_3 <= fraction_2;
  end

  // ==========================================================================
  // Interpolated weight, zero beyond the dwell
  // ==========================================================================

  logic signed [35:0] slope_product;
  logic [17:0]        low_delay [4];
  logic [17:0]        weight;
  logic [5:0]         live_pipe;
  logic [6:0]         first_pipe;

  rsp_mult slope_multiply (
    .clk, .a(18'(signed'(high_3) - signed'(low_3))), .b({8'd0, fraction_3}), .product(slope_product)
  );

  always_ff @(posedge clk) begin
    low_delay[0] <= low_3;
    for (int i = 1; i < 4; i++) low_delay[i] <= low_delay[i-1];
    live_pipe  <= {live_pipe[4:0], live_1};
    first_pipe <= {first_pipe[5:0], first_1};
    weight     <= live_pipe[5] ? 18'(signed'(low_delay[3]) + ((slope_product + 36'sd512) >>> 10)) : '0;
  end

  // ==========================================================================
  // Samples meet the weight
  // ==========================================================================

  logic signed [17:0] sample_delay [WEIGHT_AT][4];
  logic [4:0]         shift_delay [LATENCY];

  always_ff @(posedge clk) begin
    sample_delay[0][0] <= in_h_re;
    sample_delay[0][1] <= in_h_im;
    sample_delay[0][2] <= in_v_re;
    sample_delay[0][3] <= in_v_im;
    for (int i = 1; i < WEIGHT_AT; i++)
      for (int lane = 0; lane < 4; lane++) sample_delay[i][lane] <= sample_delay[i-1][lane];
    shift_delay[0] <= in_shift;
    for (int i = 1; i < LATENCY; i++) shift_delay[i] <= shift_delay[i-1];
  end

  logic signed [35:0] product [4];
  logic signed [36:0] rounded [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rsp_mult sample_multiply (
      .clk, .a(sample_delay[WEIGHT_AT-1][lane]), .b(weight), .product(product[lane])
    );

    // (x * w + 2**(16 - shift)) >> (17 - shift)
    always_ff @(posedge clk)
      rounded[lane] <= 37'(product[lane]) + (37'sd1 <<< (5'd16 - shift_delay[WEIGHT_AT+3]));
  end

  always_ff @(posedge clk) begin
    out_h_re <= 18'(rounded[0] >>> (5'd17 - shift_delay[WEIGHT_AT+4]));
    out_h_im <= 18'(rounded[1] >>> (5'd17 - shift_delay[WEIGHT_AT+4]));
    out_v_re <= 18'(rounded[2] >>> (5'd17 - shift_delay[WEIGHT_AT+4]));
    out_v_im <= 18'(rounded[3] >>> (5'd17 - shift_delay[WEIGHT_AT+4]));
  end

  // ==========================================================================
  // Window sums, sum w**2 and sum w[n] * w[n+1], Q16 after r(., 18)
  // ==========================================================================

  logic [17:0]        weight_previous;
  logic signed [35:0] square, lag_product;
  logic [3:0]         sum_first;
  logic [41:0]        energy_sum, lag_sum;

  always_ff @(posedge clk)
    weight_previous <= weight;

  rsp_mult square_multiply (.clk, .a(weight), .b(weight), .product(square));
  rsp_mult cross_multiply  (.clk, .a(weight), .b(first_pipe[WEIGHT_AT-2] ? 18'd0 : weight_previous),
                            .product(lag_product));

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    sum_first <= {sum_first[2:0], first_pipe[WEIGHT_AT-2]};
    if (valid_pipe[WEIGHT_AT+3]) begin
      energy_sum <= (sum_first[3] ? 42'd0 : energy_sum) + 42'(square);
      lag_sum    <= (sum_first[3] ? 42'd0 : lag_sum) + 42'(lag_product);
    end
    energy_q16 <= 24'((energy_sum + 42'd131072) >> 18);
    lag_q16    <= 24'((lag_sum + 42'd131072) >> 18);
  end

  // ==========================================================================
  // Valid and first
  // ==========================================================================

  logic [LATENCY-1:0] first_out_pipe;

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    first_out_pipe <= {first_out_pipe[LATENCY-2:0], in_valid && in_first};
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_first = first_out_pipe[LATENCY-1];

endmodule
