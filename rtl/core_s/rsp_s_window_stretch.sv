// ============================================================================
// rsp_s_window_stretch.sv : window of a dwell shorter than 64 pulses
// ============================================================================

module rsp_s_window_stretch #(
  parameter RECT_FILE     = "rtl/tables/s_window_rect.hex",
  parameter HAMMING_FILE  = "rtl/tables/s_window_hamming.hex",
  parameter BLACKMAN_FILE = "rtl/tables/s_window_blackman.hex"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [1:0]  select,
  input  logic [6:0]  pulses,
  output logic        busy,
  output logic        out_valid,
  output logic [5:0]  out_index,
  output logic [17:0] out_weight
);

  localparam int DIVIDE_LATENCY = 19;

  // ==========================================================================
  // Tables: rectangular, Hamming, Blackman
  // ==========================================================================

  (* rom_style = "logic" *) logic [17:0] window_rom [256];

  initial begin
    for (int i = 0; i < 256; i++) window_rom[i] = '0;
    $readmemh(RECT_FILE, window_rom, 0, 63);
    $readmemh(HAMMING_FILE, window_rom, 64, 127);
    $readmemh(BLACKMAN_FILE, window_rom, 128, 191);
  end

  // ==========================================================================
  // Position of pulse n on the 64-entry table, r(n * 63 * 1024 / (L - 1))
  // ==========================================================================

  logic [6:0]  count;
  logic [1:0]  table_select;
  logic [6:0]  pulse_count;
  logic        issue;
  logic [21:0] numerator;
  logic        position_valid;
  logic [15:0] position;

  assign issue     = busy && count < 7'd64;
  assign numerator = 22'({count[5:0], 16'd0}) - 22'({count[5:0], 10'd0});

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (start && !busy) begin
      busy         <= 1'b1;
      count        <= '0;
      table_select <= select;
      pulse_count  <= pulses;
    end else if (busy) begin
      count <= count + 7'd1;
      if (count == 7'(64 + DIVIDE_LATENCY + 6)) busy <= 1'b0;
    end
  end

  rsp_s_divider #(.NW(22), .DW(6), .QW(16)) position_divide (
    .clk, .rst,
    .in_valid(issue), .in_numerator(numerator), .in_denominator(6'(pulse_count - 7'd1)),
    .out_valid(position_valid), .out_quotient(position)
  );

  logic [5:0] index_wait [DIVIDE_LATENCY];
  logic       live_wait [DIVIDE_LATENCY];

  always_ff @(posedge clk) begin
    index_wait[0] <= count[5:0];
    live_wait[0]  <= count < pulse_count;
    for (int i = 1; i < DIVIDE_LATENCY; i++) begin
      index_wait[i] <= index_wait[i-1];
      live_wait[i]  <= live_wait[i-1];
    end
  end

  // ==========================================================================
  // Interpolation between the two table entries around the position
  // ==========================================================================

  logic               valid_1, valid_2, valid_3;
  logic [5:0]         index_1, index_2, index_3;
  logic               live_1, live_2, live_3;
  logic [17:0]        low_1, high_1, low_2, low_3;
  logic [9:0]         fraction_1, fraction_2;
  logic signed [18:0] step_2;
  logic signed [29:0] product_3;
  logic [5:0]         entry;

  // entry 64 repeats entry 63
  assign entry = position[15:10];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= position_valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      out_valid <= valid_3;
    end

    low_1      <= window_rom[{table_select, entry}];
    high_1     <= window_rom[{table_select, entry == 6'd63 ? entry : entry + 6'd1}];
    fraction_1 <= position[9:0];
    index_1    <= index_wait[DIVIDE_LATENCY-1];
    live_1     <= live_wait[DIVIDE_LATENCY-1];

    step_2     <= signed'({1'b0, high_1}) - signed'({1'b0, low_1});
    low_2      <= low_1;
    fraction_2 <= fraction_1;
    index_2    <= index_1;
    live_2     <= live_1;

    product_3 <= step_2 * signed'({1'b0, fraction_2});
    low_3     <= low_2;
    index_3   <= index_2;
    live_3    <= live_2;

    out_index  <= index_3;
    out_weight <= live_3 ? 18'(signed'({1'b0, low_3}) + 19'((product_3 + 30'sd512) >>> 10)) : '0;
  end

endmodule
