// ============================================================================
// rsp_s_vector_weight.sv : stretched window weight, one pulse a cycle
// ============================================================================

module rsp_s_vector_weight #(
  parameter RECT_FILE     = "rtl/tables/s_window_rect.hex",
  parameter HAMMING_FILE  = "rtl/tables/s_window_hamming.hex",
  parameter BLACKMAN_FILE = "rtl/tables/s_window_blackman.hex"
) (
  input  logic        clk,

  // pulses 0 to 63 in order, with window, length and step held from the first
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [5:0]  in_pulse,
  input  logic [1:0]  window,
  input  logic [5:0]  length_m1,
  input  logic [16:0] step_quotient,
  input  logic [5:0]  step_remainder,

  // weight of the pulse ten cycles after it came in
  output logic [17:0] weight
);

  // ==========================================================================
  // Position p = r(n * 64512 / (L - 1)) as floor(2 n * 64512 / (L - 1))
  // ==========================================================================

  logic [5:0] remainder;
  logic [6:0] remainder_sum;
  logic       carry_1, first_1, live_1, single_1;

  assign remainder_sum = (in_first ? 7'd0 : {1'b0, remainder}) + {1'b0, step_remainder};

  always_ff @(posedge clk) begin
    if (in_valid)
      remainder <= remainder_sum >= {1'b0, length_m1} ? 6'(remainder_sum - {1'b0, length_m1})
                                                      : remainder_sum[5:0];
    carry_1  <= remainder_sum >= {1'b0, length_m1};
    first_1  <= in_first;
    live_1   <= in_pulse <= length_m1;
    single_1 <= length_m1 == '0;
  end

  logic [22:0] whole, whole_now;
  logic [15:0] position_2;
  logic        live_2;

  assign whole_now = first_1 ? 23'd0 : whole;

  // a single pulse sits at divide(0, 0, 16) = 65535, the last table entry
  always_ff @(posedge clk) begin
    whole      <= whole_now + 23'(step_quotient) + 23'(carry_1);
    position_2 <= single_1 ? 16'hffff : 16'((whole_now + 23'd1) >> 1);
    live_2     <= live_1;
  end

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

  logic [1:0]  table_select;
  logic [5:0]  index_2, index_next_2;
  logic [17:0] low_3, high_3, low_4, high_4;
  logic [9:0]  fraction_3, fraction_4;
  logic        live_3, live_4;

  always_ff @(posedge clk)
    if (in_valid && in_first) table_select <= window;

  assign index_2      = position_2[15:10];
  assign index_next_2 = index_2 == 6'd63 ? index_2 : index_2 + 6'd1;

  // two registers after the table read
  always_ff @(posedge clk) begin
    low_3      <= window_rom[{table_select, index_2}];
    high_3     <= window_rom[{table_select, index_next_2}];
    low_4      <= low_3;
    high_4     <= high_3;
    fraction_3 <= position_2[9:0];
    fraction_4 <= fraction_3;
    live_3     <= live_2;
    live_4     <= live_3;
  end

  // ==========================================================================
  // Slope times fraction, shift and add over four levels
  // ==========================================================================

  // The product is built from adders because every MULT18X18D of the unit
  // is busy with the samples or the sums while a weight is formed.
  logic signed [18:0] slope_5;
  logic [9:0]         fraction_5;
  logic [17:0]        low_pipe [5:9];
  logic               live_pipe [5:9];

  always_ff @(posedge clk) begin
    slope_5      <= signed'({1'b0, high_4}) - signed'({1'b0, low_4});
    fraction_5   <= fraction_4;
    low_pipe[5]  <= low_4;
    live_pipe[5] <= live_4;
    for (int s = 6; s <= 9; s++) begin
      low_pipe[s]  <= low_pipe[s-1];
      live_pipe[s] <= live_pipe[s-1];
    end
  end

  logic signed [20:0] pair_6 [5];
  logic signed [23:0] quad_7 [3];
  logic signed [28:0] half_8 [2];
  logic signed [29:0] product_9;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++)
      pair_6[i] <= (fraction_5[2*i] ? 21'(slope_5) : 21'sd0)
                 + (fraction_5[2*i+1] ? 21'(slope_5) <<< 1 : 21'sd0);
    quad_7[0] <= 24'(pair_6[0]) + (24'(pair_6[1]) <<< 2);
    quad_7[1] <= 24'(pair_6[2]) + (24'(pair_6[3]) <<< 2);
    quad_7[2] <= 24'(pair_6[4]);
    half_8[0] <= 29'(quad_7[0]) + (29'(quad_7[1]) <<< 4);
    half_8[1] <= 29'(quad_7[2]);
    product_9 <= 30'(half_8[0]) + (30'(half_8[1]) <<< 8);
  end

  // ==========================================================================
  // Weight, zero from pulse L on
  // ==========================================================================

  always_ff @(posedge clk)
    weight <= live_pipe[9] ? 18'(signed'({1'b0, low_pipe[9]}) + 19'((product_9 + 30'sd512) >>> 10)) : '0;

endmodule
