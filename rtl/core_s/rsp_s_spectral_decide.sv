// ============================================================================
// rsp_s_spectral_decide.sv : window, trip order, notches and bands of a gate
// ============================================================================

module rsp_s_spectral_decide #(
  parameter TWIDDLE_FILE  = "rtl/tables/s_twiddle.hex",
  parameter RECT_FILE     = "rtl/tables/s_window_rect.hex",
  parameter HAMMING_FILE  = "rtl/tables/s_window_hamming.hex",
  parameter BLACKMAN_FILE = "rtl/tables/s_window_blackman.hex",
  parameter LOG_FILE      = "rtl/tables/s_log2.hex",
  parameter QSIN_FILE     = "rtl/tables/fe_qsin.hex"
) (
  input  logic               clk,
  input  logic               rst,

  // gate from the intake
  input  logic               start,
  input  logic               bank,
  input  logic               header_bank,
  input  logic [5:0]         length_m1,
  input  logic [67:0]        peaks,
  input  logic [351:0]       settings,

  output logic [7:0]         h_read_address,
  input  logic [35:0]        h_read_data,
  output logic [7:0]         v_read_address,
  input  logic [35:0]        v_read_data,
  output logic [6:0]         header_read_address,
  input  logic [33:0]        header_read_data,

  // decisions, trip 1 first, held from done to the next start
  output logic               busy,
  output logic               done,
  output logic [1:0]         window_code,
  output logic               first_trip,
  output logic [1:0]         seen_clutter,
  output logic               seen_later,
  output logic [63:0]        notch_1,
  output logic [63:0]        notch_2,
  output logic [63:0]        band_1,
  output logic [63:0]        band_2,
  output logic [23:0]        energy_q16,
  output logic [23:0]        lag_q16
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic [15:0] noise_h, noise_v;
  logic [7:0]  clutter_detect;
  logic [1:0]  notch_mode;
  logic [7:0]  clutter_sigma, notch_floor;
  logic [3:0]  notch_min, notch_max;
  logic [7:0]  band_detect, band_floor, band_k;
  logic [2:0]  band_extend;
  logic [4:0]  band_min, band_max;
  logic [15:0] band_coherence, clutter_centre, early_coherence;

  assign noise_h         = settings[15:0];
  assign noise_v         = settings[31:16];
  assign clutter_detect  = settings[39:32];
  assign notch_mode      = settings[57:56];
  assign clutter_sigma   = settings[71:64];
  assign notch_min       = settings[75:72];
  assign notch_max       = settings[79:76];
  assign notch_floor     = settings[87:80];
  assign band_detect     = settings[103:96];
  assign band_floor      = settings[111:104];
  assign band_k          = settings[119:112];
  assign band_extend     = settings[122:120];
  assign band_min        = settings[132:128];
  assign band_max        = settings[140:136];
  assign band_coherence  = settings[303:288];
  assign clutter_centre  = settings[319:304];
  assign early_coherence = settings[335:320];

  logic unused_settings;
  assign unused_settings = ^{settings[351:336], settings[287:141], settings[135:133], settings[127:123],
                             settings[95:88], settings[63:58], settings[55:40]};

  // ==========================================================================
  // Units
  // ==========================================================================

  localparam logic [1:0] SOURCE_TRIP_2 = 2'd1;
  localparam logic [1:0] SOURCE_LOCAL  = 2'd2;
  localparam logic [1:0] USER_SCAN     = 2'd0;
  localparam logic [1:0] USER_BAND     = 2'd1;
  localparam logic [1:0] USER_CLEAN    = 2'd2;

  logic [1:0] source, series_source, user;

  // front
  logic        front_start, front_done, unused_front_busy;
  logic        front_first;
  logic [1:0]  front_window, front_seen, unused_strong, unused_possible;
  logic [5:0]  unused_probe_shift [2];
  logic [5:0]  spectrum_shift [2];
  logic [4:0]  series_shift [2];
  logic [23:0] front_energy, front_lag;
  logic [55:0] unused_probe_noise [2];
  logic [6:0]  block_address, series_address;
  logic [71:0] series_data;
  logic [79:0] front_spectrum;
  logic [41:0] front_power;
  logic        unused_spectrum_valid, unused_spectrum_final, unused_spectrum_trip;
  logic [5:0]  unused_spectrum_bin;
  logic [19:0] unused_spectrum [4];

  rsp_s_spectral_front #(
    .TWIDDLE_FILE(TWIDDLE_FILE), .RECT_FILE(RECT_FILE), .HAMMING_FILE(HAMMING_FILE),
    .BLACKMAN_FILE(BLACKMAN_FILE)
  ) front (
    .clk, .rst, .start(front_start), .bank, .length_m1, .peaks, .settings(settings[59:0]),
    .h_read_address, .h_read_data, .v_read_address, .v_read_data,
    .spectrum_valid(unused_spectrum_valid), .spectrum_final(unused_spectrum_final),
    .spectrum_trip(unused_spectrum_trip), .spectrum_bin(unused_spectrum_bin),
    .spectrum_h_re(unused_spectrum[0]), .spectrum_h_im(unused_spectrum[1]),
    .spectrum_v_re(unused_spectrum[2]), .spectrum_v_im(unused_spectrum[3]),
    .series_read_address(series_address), .block_read_address(block_address),
    .series_read_data(series_data), .spectrum_read_data(front_spectrum), .power_read_data(front_power),
    .busy(unused_front_busy), .done(front_done), .window_code(front_window), .first_trip(front_first),
    .seen_clutter(front_seen), .strong_clutter(unused_strong), .possible_clutter(unused_possible),
    .probe_shift_1(unused_probe_shift[0]), .probe_shift_2(unused_probe_shift[1]),
    .spectrum_shift_1(spectrum_shift[0]), .spectrum_shift_2(spectrum_shift[1]),
    .series_shift_1(series_shift[0]), .series_shift_2(series_shift[1]),
    .energy_q16(front_energy), .lag_q16(front_lag),
    .probe_noise_1(unused_probe_noise[0]), .probe_noise_2(unused_probe_noise[1])
  );

  // notch width
  logic        notch_start, notch_done;
  logic [41:0] notch_peak;
  logic [55:0] notch_noise;
  logic [3:0]  notch_half;

  rsp_s_spectral_notch #(.LOG_FILE(LOG_FILE)) notch_width (
    .clk, .rst, .start(notch_start), .peak(notch_peak), .noise(notch_noise), .window(window_code),
    .clutter_sigma, .notch_floor, .notch_min, .notch_max, .done(notch_done), .half(notch_half)
  );

  // band
  logic               band_start, band_early, band_done;
  logic [63:0]        band_notch, band_mask;
  logic [5:0]         band_address, unused_band_peak;
  logic [41:0]        power_data;
  logic [47:0]        unused_floor;
  logic signed [24:0] unused_centre;
  logic               band_clutter_like, coherence_valid;
  logic signed [20:0] coherence_log2;

  rsp_s_spectral_band #(.TWIDDLE_FILE(TWIDDLE_FILE), .LOG_FILE(LOG_FILE)) band_decide (
    .clk, .rst, .start(band_start), .early(band_early), .notch(band_notch),
    .power_address(band_address), .power_data,
    .band_detect, .band_floor, .band_k, .band_extend, .band_min, .band_max, .band_coherence, .early_coherence,
    .clutter_centre, .done(band_done), .band(band_mask), .peak(unused_band_peak), .floor_level(unused_floor),
    .centre_q8(unused_centre), .clutter_like(band_clutter_like), .coherence_valid, .coherence_log2
  );

  // cleaning
  logic               clean_start, clean_to_trip_2, clean_done, clean_valid;
  logic [63:0]        clean_mask;
  logic signed [7:0]  clean_spectrum_exponent, clean_series_exponent, clean_exponent;
  logic [5:0]         clean_spectrum_address, clean_series_address, difference_address, clean_bin;
  logic [79:0]        clean_spectrum_data;
  logic signed [19:0] clean_out [4];

  rsp_s_spectral_clean #(.TWIDDLE_FILE(TWIDDLE_FILE), .QSIN_FILE(QSIN_FILE)) clean (
    .clk, .rst, .start(clean_start), .to_trip_2(clean_to_trip_2), .length_m1, .mask(clean_mask),
    .spectrum_exponent(clean_spectrum_exponent), .series_exponent(clean_series_exponent),
    .spectrum_address(clean_spectrum_address), .spectrum_data(clean_spectrum_data),
    .series_address(clean_series_address), .series_data,
    .difference_address, .difference_data(header_read_data[15:0]),
    .out_valid(clean_valid), .out_bin(clean_bin), .out_h_re(clean_out[0]), .out_h_im(clean_out[1]),
    .out_v_re(clean_out[2]), .out_v_im(clean_out[3]), .out_exponent(clean_exponent), .done(clean_done)
  );

  logic unused_header;
  assign unused_header       = ^header_read_data[33:16];
  assign header_read_address = {header_bank, difference_address};

  // ==========================================================================
  // Cleaned spectrum and its H+V power
  // ==========================================================================

  logic [79:0] local_spectrum [64];
  logic [41:0] local_power [64];
  logic [79:0] local_spectrum_word;
  logic [41:0] local_power_word;
  logic [5:0]  scan_address;
  logic [5:0]  power_address;

  logic [19:0]        magnitude [4];
  logic signed [35:0] low_square [4];
  logic [21:0]        high_part [4][4];
  logic [41:0]        square [4];
  logic [41:0]        power_sum;
  logic [6:0]         power_valid;
  logic [5:0]         power_bin [7];

  function automatic logic [4:0] high_square(input logic [2:0] high);
    case (high)
      3'd0: return 5'd0;
      3'd1: return 5'd1;
      3'd2: return 5'd4;
      3'd3: return 5'd9;
      default: return 5'd16;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (clean_valid) local_spectrum[clean_bin] <= {clean_out[0], clean_out[1], clean_out[2], clean_out[3]};
    for (int lane = 0; lane < 4; lane++) magnitude[lane] <= clean_out[lane][19] ? 20'(-clean_out[lane])
                                                                                 : 20'(clean_out[lane]);
    power_valid <= rst ? '0 : {power_valid[5:0], clean_valid};
    power_bin[0] <= clean_bin;
    for (int i = 1; i < 7; i++) power_bin[i] <= power_bin[i-1];
    power_sum <= square[0] + square[1] + square[2] + square[3];
    if (power_valid[6]) local_power[power_bin[6]] <= power_sum;
    local_spectrum_word <= local_spectrum[clean_spectrum_address];
    local_power_word    <= local_power[power_address];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_square
    logic [2:0]  high;
    logic [16:0] low;
    assign high = magnitude[lane][19:17];
    assign low  = magnitude[lane][16:0];

    rsp_mult low_multiply (.clk, .a({1'b0, low}), .b({1'b0, low}), .product(low_square[lane]));

    always_ff @(posedge clk) begin
      high_part[lane][0] <= (high[0] ? 22'(low) : 22'd0) + (high[1] ? 22'(low) << 1 : 22'd0)
                            + (high[2] ? 22'(low) << 2 : 22'd0) + (22'(high_square(high)) << 16);
      for (int i = 1; i < 4; i++) high_part[lane][i] <= high_part[lane][i-1];
      square[lane] <= 42'(low_square[lane]) + (42'(high_part[lane][3]) << 18);
    end
  end

  // ==========================================================================
  // Store reads for the unit in use
  // ==========================================================================

  logic source_trip;

  assign source_trip   = source == SOURCE_TRIP_2;
  assign power_address = user == USER_BAND ? band_address : scan_address;
  assign block_address = {source_trip, user == USER_CLEAN ? clean_spectrum_address : power_address};
  assign series_address = {series_source == SOURCE_TRIP_2, clean_series_address};
  assign power_data          = source == SOURCE_LOCAL ? local_power_word : front_power;
  assign clean_spectrum_data = source == SOURCE_LOCAL ? local_spectrum_word : front_spectrum;

  // ==========================================================================
  // Clutter sums of a power spectrum: core, side, far and the peak at |k| <= 1
  // ==========================================================================

  logic [6:0]  scan_count;
  logic        scanning, scan_valid;
  logic [5:0]  scan_bin, scan_distance;
  logic [43:0] core;
  logic [44:0] side;
  logic [47:0] far;
  logic [41:0] clutter_peak;

  assign scan_address  = 6'(scan_count);
  assign scan_distance = scan_bin[5] ? 6'(-scan_bin) : scan_bin;

  always_ff @(posedge clk) begin
    scan_valid <= scanning && scan_count < 7'd64;
    scan_bin   <= 6'(scan_count);
    if (rst) scan_valid <= 1'b0;
    if (scanning) scan_count <= scan_count + 1'b1;
    else          scan_count <= '0;
    // sums restart in the first cycle of a scan, before its first data
    if (scanning && scan_count == '0) begin
      core         <= '0;
      side         <= '0;
      far          <= '0;
      clutter_peak <= '0;
    end
    if (scan_valid) begin
      if (scan_distance <= 6'd1) begin
        core <= core + 44'(power_data);
        if (power_data > clutter_peak) clutter_peak <= power_data;
      end
      if (scan_distance >= 6'd5 && scan_distance <= 6'd8) side <= side + 45'(power_data);
      if (scan_distance >= 6'd16) far <= far + 48'(power_data);
    end
  end

  // ==========================================================================
  // Noise per bin at an exponent, r(noise * G, 26 + 2e), saturated at 2**56 - 1
  // ==========================================================================

  logic [39:0]       noise_product [2];
  logic              noise_start, noise_done;
  logic signed [7:0] noise_exponent;
  logic [55:0]       noise_value;

  rsp_s_spectral_noise noise_unit (
    .clk, .rst, .start(noise_start), .product_h(noise_product[0]), .product_v(noise_product[1]),
    .exponent(noise_exponent), .done(noise_done), .noise(noise_value)
  );

  function automatic logic [63:0] notch_of(input logic [3:0] half);
    logic [63:0] mask;
    for (int k = 0; k < 64; k++) mask[k] = (k < 32 ? k : 64 - k) <= int'(half);
    return mask;
  endfunction

  // ==========================================================================
  // Serial multiplier, one bit of b per cycle
  // ==========================================================================

  logic [69:0] multiply_a, multiply_product;
  logic [15:0] multiply_b;
  logic        multiply_busy;

  task automatic multiply_start(input logic [59:0] a, input logic [15:0] b);
    multiply_a       <= 70'(a);
    multiply_b       <= b;
    multiply_product <= '0;
    multiply_busy    <= 1'b1;
  endtask

  // ==========================================================================
  // Sequence of the gate
  // ==========================================================================

  typedef enum logic [5:0] {
    IDLE, FRONT, NOISE_H, NOISE_V,
    A_SCAN, A_NOISE, A_NOTCH, A_BAND, A_COHERENCE, A_CLEAN,
    B_NOISE, B_SCAN, B_SIDE, B_FAR, B_NOTCH, B_BAND, B_LATE_NOTCH, B_LATE_BAND,
    CLEAN_A, A_FINAL_BAND, A_FINAL_NOISE, A_LATE_SCAN, A_LATE_SIDE, A_LATE_FAR, A_LATE_NOTCH, A_LATE_BAND,
    SWAP, FINISH
  } state_t;

  state_t state;
  logic              waiting;
  logic              trip_a, trip_b;
  logic [63:0]       notch [2];
  logic [63:0]       band [2];
  logic [63:0]       early_band;
  logic              coherence_a_valid;
  logic signed [20:0] coherence_a;
  logic signed [7:0] exponent;
  logic [55:0]       noise;
  logic              test_side;
  logic              seen_b;
  logic              clutter_like_a;

  function automatic logic [59:0] reference_of(input logic [47:0] level, input logic [55:0] noise_bin);
    return 60'({level, 8'd0}) > (60'(noise_bin) << 3) ? 60'({level, 8'd0}) : 60'(noise_bin) << 3;
  endfunction

  assign notch_1 = notch[0];
  assign notch_2 = notch[1];
  assign band_1  = band[0];
  assign band_2  = band[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      busy          <= 1'b0;
      done          <= 1'b0;
      front_start   <= 1'b0;
      notch_start   <= 1'b0;
      band_start    <= 1'b0;
      clean_start   <= 1'b0;
      noise_start   <= 1'b0;
      scanning      <= 1'b0;
      multiply_busy <= 1'b0;
      waiting       <= 1'b0;
    end else begin
      done        <= 1'b0;
      front_start <= 1'b0;
      notch_start <= 1'b0;
      band_start  <= 1'b0;
      clean_start <= 1'b0;
      noise_start <= 1'b0;

      if (multiply_busy) begin
        if (multiply_b[0]) multiply_product <= multiply_product + multiply_a;
        multiply_a <= multiply_a << 1;
        multiply_b <= multiply_b >> 1;
        if (multiply_b[15:1] == '0) multiply_busy <= 1'b0;
      end
      if (scanning && scan_count == 7'd65) scanning <= 1'b0;
      if (front_done || notch_done || band_done || clean_done || noise_done) waiting <= 1'b0;

      if (!waiting && !multiply_busy && !scanning) begin
        case (state)
          IDLE: if (start) begin
            busy        <= 1'b1;
            front_start <= 1'b1;
            waiting     <= 1'b1;
            for (int t = 0; t < 2; t++) begin
              notch[t] <= '0;
              band[t]  <= '0;
            end
            seen_later  <= 1'b0;
            state       <= FRONT;
          end

          FRONT: begin
            window_code  <= front_window;
            seen_clutter <= front_seen;
            energy_q16   <= front_energy;
            lag_q16      <= front_lag;
            trip_a       <= front_first;
            trip_b       <= !front_first;
            multiply_start(60'(front_energy), noise_h);
            state        <= NOISE_H;
          end

          NOISE_H: begin
            noise_product[0] <= 40'(multiply_product);
            multiply_start(60'(energy_q16), noise_v);
            state <= NOISE_V;
          end

          // trip A notch from its own spectrum
          NOISE_V: begin
            noise_product[1] <= 40'(multiply_product);
            source       <= {1'b0, trip_a};
            user         <= USER_SCAN;
            scanning     <= 1'b1;
            state        <= A_SCAN;
          end

          A_SCAN: begin
            exponent       <= -8'(spectrum_shift[trip_a]);
            noise_exponent <= -8'(spectrum_shift[trip_a]);
            noise_start    <= 1'b1;
            waiting        <= 1'b1;
            state          <= A_NOISE;
          end

          A_NOISE: begin
            if (seen_clutter[trip_a]) begin
              notch_peak  <= clutter_peak;
              notch_noise <= noise_value;
              notch_start <= 1'b1;
              waiting     <= 1'b1;
            end
            state <= A_NOTCH;
          end

          // provisional band, beside a notch only on coherence
          A_NOTCH: begin
            if (seen_clutter[trip_a]) notch[trip_a] <= notch_of(notch_half);
            band_notch <= seen_clutter[trip_a] ? notch_of(notch_half) : '0;
            band_early <= seen_clutter[trip_a] && notch_of(notch_half) != '0;
            user       <= USER_BAND;
            band_start <= 1'b1;
            waiting    <= 1'b1;
            state      <= A_BAND;
          end

          A_BAND: begin
            early_band        <= band_mask;
            coherence_a_valid <= coherence_valid;
            coherence_a       <= coherence_log2;
            if (notch[trip_a] != '0) begin
              source     <= {1'b0, trip_b};
              band_notch <= '0;
              band_early <= 1'b0;
              band_start <= 1'b1;
              waiting    <= 1'b1;
            end
            state <= A_COHERENCE;
          end

          // first cleaning of trip B
          A_COHERENCE: begin
            logic signed [20:0] level_a, level_b;
            logic [63:0]        provisional;
            level_a     = coherence_a_valid ? coherence_a : -21'sd1048576;
            level_b     = coherence_valid ? coherence_log2 : -21'sd1048576;
            provisional = (notch[trip_a] != '0 && level_a < level_b) ? '0 : early_band;
            source                  <= {1'b0, trip_a};
            series_source           <= {1'b0, trip_b};
            user                    <= USER_CLEAN;
            clean_mask              <= notch[trip_a] | provisional;
            clean_to_trip_2         <= trip_b;
            clean_spectrum_exponent <= -8'(spectrum_shift[trip_a]);
            clean_series_exponent   <= -8'(series_shift[trip_b]);
            clean_start             <= 1'b1;
            waiting                 <= 1'b1;
            state                   <= A_CLEAN;
          end

          // trip B decisions on the cleaned spectrum
          A_CLEAN: begin
            exponent       <= clean_exponent;
            noise_exponent <= clean_exponent;
            noise_start    <= 1'b1;
            waiting        <= 1'b1;
            state          <= B_NOISE;
          end

          B_NOISE: begin
            noise        <= noise_value;
            source       <= SOURCE_LOCAL;
            user         <= USER_SCAN;
            scanning     <= 1'b1;
            state        <= B_SCAN;
          end

          B_SCAN: begin
            multiply_start(reference_of(48'(side), noise), (16'(clutter_detect) << 1) + 16'(clutter_detect));
            state <= B_SIDE;
          end

          B_SIDE: begin
            seen_b <= 104'({core, 15'd0}) > 104'(multiply_product);
            multiply_start(reference_of((far + 48'd2) >> 2, noise), (16'(clutter_detect) << 1) + 16'(clutter_detect));
            state <= B_FAR;
          end

          B_FAR: begin
            logic seen;
            seen = seen_b || (!trip_b && 104'({core, 15'd0}) > 104'(multiply_product));
            if (notch_mode == 2'd3) seen = 1'b0;
            else if (notch_mode == 2'd2 || (notch_mode == 2'd1 && !trip_b)) seen = 1'b1;
            seen_b <= seen;
            if (seen) begin
              notch_peak  <= clutter_peak;
              notch_noise <= noise;
              notch_start <= 1'b1;
              waiting     <= 1'b1;
            end
            state <= B_NOTCH;
          end

          B_NOTCH: begin
            if (seen_b) notch[trip_b] <= notch_of(notch_half);
            band_notch <= seen_b ? notch_of(notch_half) : '0;
            band_early <= 1'b0;
            user       <= USER_BAND;
            band_start <= 1'b1;
            waiting    <= 1'b1;
            state      <= B_BAND;
          end

          // trip 1 as B: a band at zero velocity is taken for clutter
          B_BAND: begin
            band[trip_b] <= band_mask;
            if (!trip_b && !seen_b && notch_mode != 2'd3 && band_clutter_like) begin
              seen_b      <= 1'b1;
              seen_later  <= 1'b1;
              notch_peak  <= clutter_peak;
              notch_noise <= noise;
              notch_start <= 1'b1;
              waiting     <= 1'b1;
              state       <= B_LATE_NOTCH;
            end else begin
              seen_later <= seen_b;
              state      <= CLEAN_A;
            end
          end

          B_LATE_NOTCH: begin
            notch[trip_b] <= notch_of(notch_half);
            band_notch    <= notch_of(notch_half);
            band_start    <= 1'b1;
            waiting       <= 1'b1;
            state         <= B_LATE_BAND;
          end

          B_LATE_BAND: begin
            band[trip_b] <= band_mask;
            state        <= CLEAN_A;
          end

          // trip A cleaned of trip B's region
          CLEAN_A: begin
            source                  <= SOURCE_LOCAL;
            series_source           <= {1'b0, trip_a};
            user                    <= USER_CLEAN;
            clean_mask              <= notch[trip_b] | band[trip_b];
            clean_to_trip_2         <= trip_a;
            clean_spectrum_exponent <= exponent;
            clean_series_exponent   <= -8'(series_shift[trip_a]);
            clean_start             <= 1'b1;
            waiting                 <= 1'b1;
            state                   <= A_FINAL_BAND;
          end

          A_FINAL_BAND: begin
            exponent       <= clean_exponent;
            noise_exponent <= clean_exponent;
            noise_start    <= 1'b1;
            waiting        <= 1'b1;
            state          <= A_FINAL_NOISE;
          end

          A_FINAL_NOISE: begin
            noise      <= noise_value;
            user       <= USER_BAND;
            band_notch <= notch[trip_a];
            band_early <= 1'b0;
            band_start <= 1'b1;
            waiting    <= 1'b1;
            state      <= A_LATE_SCAN;
          end

          // trip 1 as A without a notch gets the late tests
          A_LATE_SCAN: begin
            band[trip_a]   <= band_mask;
            clutter_like_a <= band_clutter_like;
            if (!trip_a && notch[trip_a] == '0 && notch_mode != 2'd3) begin
              user         <= USER_SCAN;
              scanning     <= 1'b1;
              state        <= A_LATE_SIDE;
            end else begin
              state <= SWAP;
            end
          end

          A_LATE_SIDE: begin
            multiply_start(reference_of(48'(side), noise), (16'(clutter_detect) << 1) + 16'(clutter_detect));
            state <= A_LATE_FAR;
          end

          A_LATE_FAR: begin
            test_side <= 104'({core, 15'd0}) > 104'(multiply_product);
            multiply_start(reference_of((far + 48'd2) >> 2, noise), (16'(clutter_detect) << 1) + 16'(clutter_detect));
            state <= A_LATE_NOTCH;
          end

          A_LATE_NOTCH: begin
            if (test_side || 104'({core, 15'd0}) > 104'(multiply_product) || clutter_like_a) begin
              notch_peak  <= clutter_peak;
              notch_noise <= noise;
              notch_start <= 1'b1;
              waiting     <= 1'b1;
              state       <= A_LATE_BAND;
            end else begin
              state <= SWAP;
            end
          end

          A_LATE_BAND: begin
            notch[trip_a] <= notch_of(notch_half);
            band_notch    <= notch_of(notch_half);
            user          <= USER_BAND;
            band_start    <= 1'b1;
            waiting       <= 1'b1;
            state         <= FINISH;
          end

          // the trip that holds the clutter is projected exactly
          SWAP: begin
            if (notch[trip_b] != '0 && notch[trip_a] == '0) first_trip <= trip_b;
            else                                             first_trip <= trip_a;
            busy  <= 1'b0;
            done  <= 1'b1;
            state <= IDLE;
          end

          FINISH: begin
            band[trip_a] <= band_mask;
            state        <= SWAP;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

endmodule
