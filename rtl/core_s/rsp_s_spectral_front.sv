// ============================================================================
// rsp_s_spectral_front.sv : probe spectra, clutter tests, trip order, window
// ============================================================================

module rsp_s_spectral_front #(
  parameter TWIDDLE_FILE  = "rtl/tables/s_twiddle.hex",
  parameter RECT_FILE     = "rtl/tables/s_window_rect.hex",
  parameter HAMMING_FILE  = "rtl/tables/s_window_hamming.hex",
  parameter BLACKMAN_FILE = "rtl/tables/s_window_blackman.hex"
) (
  input  logic               clk,
  input  logic               rst,

  // gate from the intake
  input  logic               start,
  input  logic               bank,
  input  logic [5:0]         length_m1,
  input  logic [67:0]        peaks,
  input  logic [59:0]        settings,

  // gate buffers, {bank, trip, pulse}, 2-cycle latency
  output logic [7:0]         h_read_address,
  input  logic [35:0]        h_read_data,
  output logic [7:0]         v_read_address,
  input  logic [35:0]        v_read_data,

  // every transform output, natural bin number
  output logic               spectrum_valid,
  output logic               spectrum_final,
  output logic               spectrum_trip,
  output logic [5:0]         spectrum_bin,
  output logic signed [19:0] spectrum_h_re,
  output logic signed [19:0] spectrum_h_im,
  output logic signed [19:0] spectrum_v_re,
  output logic signed [19:0] spectrum_v_im,

  // windowed series and spectra of the chosen window, {trip, index}
  input  logic [6:0]         series_read_address,
  input  logic [6:0]         block_read_address,
  output logic [71:0]        series_read_data,
  output logic [79:0]        spectrum_read_data,
  output logic [41:0]        power_read_data,

  // decisions, held from done to the next start
  output logic               busy,
  output logic               done,
  output logic [1:0]         window_code,
  output logic               first_trip,
  output logic [1:0]         seen_clutter,
  output logic [1:0]         strong_clutter,
  output logic [1:0]         possible_clutter,
  output logic [5:0]         probe_shift_1,
  output logic [5:0]         probe_shift_2,
  output logic [5:0]         spectrum_shift_1,
  output logic [5:0]         spectrum_shift_2,
  output logic [4:0]         series_shift_1,
  output logic [4:0]         series_shift_2,
  output logic [23:0]        energy_q16,
  output logic [23:0]        lag_q16,
  output logic [55:0]        probe_noise_1,
  output logic [55:0]        probe_noise_2
);

  localparam logic [1:0] WINDOW_HAMMING  = 2'd1;
  localparam logic [1:0] WINDOW_BLACKMAN = 2'd2;

  typedef enum logic [2:0] {
    IDLE, PREPARE, STREAM, DRAIN, DECIDE, FINISH
  } state_t;

  state_t state;

  // ==========================================================================
  // Gate settings
  // ==========================================================================

  logic        gate_bank;
  logic [5:0]  gate_length_m1;
  logic [15:0] noise_h, noise_v;
  logic [9:0]  level3 [3];
  logic [1:0]  notch_mode, window_force;
  logic [4:0]  block_shift [2];
  logic        final_pass;
  logic [1:0]  pass_window;

  function automatic logic [4:0] shift_of(input logic [16:0] h_peak, input logic [16:0] v_peak);
    logic [16:0] peak;
    int          length;
    peak   = h_peak | v_peak;
    length = 1;
    for (int b = 0; b < 17; b++) if (peak[b]) length = b + 1;
    return length == 1 ? 5'd16 : 5'(17 - length);
  endfunction

  logic [5:0] probe_shift [2], spectrum_shift [2];

  assign probe_shift_1    = probe_shift[0];
  assign probe_shift_2    = probe_shift[1];
  assign spectrum_shift_1 = spectrum_shift[0];
  assign spectrum_shift_2 = spectrum_shift[1];
  assign series_shift_1   = block_shift[0];
  assign series_shift_2   = block_shift[1];

  // ==========================================================================
  // Sample reads, two trips of 64 pulses per pass
  // ==========================================================================

  logic [6:0] issue_count;
  logic       issuing;
  logic [1:0] issue_valid;
  logic [6:0] issue_index [2];
  logic       window_prepare, window_prepared;
  logic [4:0] prepare_wait;

  assign h_read_address = {gate_bank, issue_count};
  assign v_read_address = {gate_bank, issue_count};

  always_ff @(posedge clk) begin
    if (rst) issue_valid <= '0;
    else     issue_valid <= {issue_valid[0], issuing};
    issue_index[0] <= issue_count;
    issue_index[1] <= issue_index[0];
  end

  // ==========================================================================
  // Window and transforms, one per polarization
  // ==========================================================================

  logic               windowed_valid, windowed_first;
  logic signed [17:0] windowed [4];
  logic [23:0]        window_energy, window_lag;

  rsp_s_spectral_window #(
    .RECT_FILE(RECT_FILE), .HAMMING_FILE(HAMMING_FILE), .BLACKMAN_FILE(BLACKMAN_FILE)
  ) window (
    .clk, .rst,
    .prepare(window_prepare), .length_m1(gate_length_m1), .prepared(window_prepared),
    .in_valid(issue_valid[1]), .in_first(issue_valid[1] && issue_index[1][5:0] == '0),
    .in_select(pass_window), .in_shift(block_shift[issue_index[1][6]]),
    .in_h_re(h_read_data[35:18]), .in_h_im(h_read_data[17:0]),
    .in_v_re(v_read_data[35:18]), .in_v_im(v_read_data[17:0]),
    .out_valid(windowed_valid), .out_first(windowed_first),
    .out_h_re(windowed[0]), .out_h_im(windowed[1]), .out_v_re(windowed[2]), .out_v_im(windowed[3]),
    .energy_q16(window_energy), .lag_q16(window_lag)
  );

  // ==========================================================================
  // Windowed series store and block peak per trip
  // ==========================================================================

  logic [71:0] series_store [128];
  logic [71:0] series_word;
  logic [6:0]  series_index;
  logic [16:0] series_peak;
  logic [16:0] lane_peak;
  logic [1:0]  series_complete;
  logic [4:0]  norm_shift [2];
  logic        pass_begin;
  logic        feed_start;
  logic [6:0]  feed_count;
  logic        feeding;

  function automatic logic [16:0] magnitude_of(input logic signed [17:0] value);
    return value[17] ? 17'(-value) : value[16:0];
  endfunction

  // the OR of the magnitudes has the bit length of their maximum
  always_comb begin
    lane_peak = windowed_first ? '0 : series_peak;
    for (int lane = 0; lane < 4; lane++) lane_peak = lane_peak | magnitude_of(windowed[lane]);
  end

  always_ff @(posedge clk) begin
    if (windowed_valid) begin
      series_store[series_index] <= {windowed[0], windowed[1], windowed[2], windowed[3]};
      series_index <= series_index + 1'b1;
      series_peak  <= lane_peak;
      if (series_index[5:0] == 6'd63) begin
        norm_shift[series_index[6]]      <= shift_of(lane_peak, '0);
        series_complete[series_index[6]] <= 1'b1;
      end
    end
    if (feed_start) series_complete[feed_count[6]] <= 1'b0;
    if (pass_begin) begin
      series_index    <= '0;
      series_complete <= '0;
    end
    series_word <= series_store[(state == STREAM || state == DRAIN) ? feed_count : series_read_address];
  end

  // ==========================================================================
  // Transform feed, each trip normalized to a 17-bit peak
  // ==========================================================================

  logic [2:0]         feed_valid;
  logic               feed_first_1, feed_first_2, feed_first;
  logic [4:0]         feed_shift_1, feed_shift_2;
  logic [71:0]        feed_word;
  logic signed [17:0] feed [4];

  assign feed_start = !feeding && (state == STREAM || state == DRAIN) && series_complete[feed_count[6]];

  always_ff @(posedge clk) begin
    if (rst || state == PREPARE) begin
      feeding    <= 1'b0;
      feed_count <= '0;
    end else if (feeding) begin
      feed_count <= feed_count + 1'b1;
      if (feed_count[5:0] == 6'd63) feeding <= 1'b0;
    end else if (feed_start) begin
      feeding <= 1'b1;
    end
    // the block RAM word is registered once more before the shift
    if (rst) feed_valid <= '0;
    else     feed_valid <= {feed_valid[1:0], feeding};
    feed_first_1 <= feeding && feed_count[5:0] == '0;
    feed_first_2 <= feed_first_1;
    feed_shift_1 <= norm_shift[feed_count[6]];
    feed_shift_2 <= feed_shift_1;
    feed_word    <= series_word;
    feed_first   <= feed_first_2;
    for (int lane = 0; lane < 4; lane++)
      feed[lane] <= 18'(signed'(feed_word[18 * (3 - lane) +: 18]) <<< feed_shift_2);
  end

  logic               transform_valid [2], transform_first [2];
  logic [5:0]         transform_bin [2];
  logic signed [19:0] transform_re [2], transform_im [2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_transform
    logic unused_inverse;

    rsp_s_fft64 #(.TABLE_FILE(TWIDDLE_FILE)) transform (
      .clk, .rst,
      .in_valid(feed_valid[2]), .in_first(feed_first), .in_inverse(1'b0),
      .in_re(feed[2 * pol]), .in_im(feed[2 * pol + 1]),
      .out_valid(transform_valid[pol]), .out_first(transform_first[pol]), .out_inverse(unused_inverse),
      .out_bin(transform_bin[pol]), .out_re(transform_re[pol]), .out_im(transform_im[pol])
    );
  end

  // ==========================================================================
  // Spectrum store and observation port
  // ==========================================================================

  logic [79:0] spectrum_store [128];
  logic        block_trip;
  logic        out_trip;

  // each pass leaves trip 1 then trip 2, and two toggles bring the flag back
  assign out_trip = transform_first[0] ? !block_trip : block_trip;

  always_ff @(posedge clk) begin
    if (state == PREPARE) block_trip <= 1'b1;
    else if (transform_valid[0] && transform_first[0]) block_trip <= !block_trip;
    if (transform_valid[0])
      spectrum_store[{out_trip, transform_bin[0]}] <= {transform_re[0], transform_im[0],
                                                      transform_re[1], transform_im[1]};
    spectrum_read_data <= spectrum_store[block_read_address];
  end

  always_ff @(posedge clk) begin
    if (rst) spectrum_valid <= 1'b0;
    else     spectrum_valid <= transform_valid[0];
    spectrum_final <= final_pass;
    spectrum_trip  <= out_trip;
    spectrum_bin   <= transform_bin[0];
    spectrum_h_re  <= transform_re[0];
    spectrum_h_im  <= transform_im[0];
    spectrum_v_re  <= transform_re[1];
    spectrum_v_im  <= transform_im[1];
  end

  // ==========================================================================
  // H+V power, |x|**2 as lo**2 + hi*lo << 18 + hi**2 << 34 with lo of 17 bits
  // ==========================================================================

  logic [19:0]        magnitude [4];
  logic               power_valid [6];
  logic               power_trip [6];
  logic [5:0]         power_bin [6];
  logic signed [35:0] low_square [4];
  logic [21:0]        high_part [4][4];
  logic [41:0]        square [4];
  logic [41:0]        power_sum;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [19:0] value;
      value = lane == 0 ? spectrum_h_re : lane == 1 ? spectrum_h_im : lane == 2 ? spectrum_v_re : spectrum_v_im;
      magnitude[lane] <= value[19] ? 20'(-value) : 20'(value);
    end
    power_valid[0] <= spectrum_valid;
    power_trip[0]  <= spectrum_trip;
    power_bin[0]   <= spectrum_bin;
    for (int i = 1; i < 6; i++) begin
      power_valid[i] <= power_valid[i-1];
      power_trip[i]  <= power_trip[i-1];
      power_bin[i]   <= power_bin[i-1];
    end
    if (rst) for (int i = 0; i < 6; i++) power_valid[i] <= 1'b0;
  end

  function automatic logic [4:0] high_square(input logic [2:0] high);
    case (high)
      3'd0: return 5'd0;
      3'd1: return 5'd1;
      3'd2: return 5'd4;
      3'd3: return 5'd9;
      default: return 5'd16;
    endcase
  endfunction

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

  always_ff @(posedge clk)
    power_sum <= square[0] + square[1] + square[2] + square[3];

  // ==========================================================================
  // Power store, core and side sums of the probe
  // ==========================================================================

  logic [41:0] power_store_1 [64];
  logic [41:0] power_store_2 [64];
  logic [41:0] power_word [2];
  logic        read_trip;
  logic [5:0]  power_address;
  logic [43:0] core [2];
  logic [44:0] side [2];
  logic        sum_valid, sum_trip;
  logic [5:0]  sum_bin;
  logic [5:0]  distance;

  always_ff @(posedge clk) begin
    sum_valid <= power_valid[5];
    sum_trip  <= power_trip[5];
    sum_bin   <= power_bin[5];
    if (rst) sum_valid <= 1'b0;
  end

  assign distance = sum_bin[5] ? 6'(-sum_bin) : sum_bin;

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_trip) power_store_1[sum_bin] <= power_sum;
    if (sum_valid &&  sum_trip) power_store_2[sum_bin] <= power_sum;
    if (state == PREPARE) begin
      for (int t = 0; t < 2; t++) begin
        core[t] <= '0;
        side[t] <= '0;
      end
    end else if (sum_valid && !final_pass) begin
      if (distance <= 6'd1) core[sum_trip] <= core[sum_trip] + 44'(power_sum);
      if (distance >= 6'd5 && distance <= 6'd8) side[sum_trip] <= side[sum_trip] + 45'(power_sum);
    end
    power_word[0] <= power_store_1[power_address];
    power_word[1] <= power_store_2[power_address];
    read_trip     <= block_read_address[6];
  end

  // ==========================================================================
  // Smoothed peak per trip, bins 63, 0 .. 63, 0
  // ==========================================================================

  logic [6:0]  scan_count;
  logic        scanning;
  logic [41:0] scan_window [2][2];
  logic [43:0] smooth_peak [2];
  logic [43:0] smooth [2];
  logic        scan_valid;
  logic [6:0]  scan_received;
  logic [5:0]  scan_bin;

  assign scan_bin = 6'(scan_count - 7'd1);

  // one read port per store, shared by the peak scan and the block read
  assign power_address    = scanning ? scan_bin : block_read_address[5:0];
  assign power_read_data  = read_trip ? power_word[1] : power_word[0];
  assign series_read_data = series_word;

  always_ff @(posedge clk) begin
    scan_valid    <= scanning;
    if (rst) scan_valid <= 1'b0;
    if (scanning && scan_count == '0) scan_received <= '0;
    else if (scan_valid) scan_received <= scan_received + 1'b1;
    for (int t = 0; t < 2; t++) begin
      if (scan_valid) begin
        scan_window[t][0] <= power_word[t];
        scan_window[t][1] <= scan_window[t][0];
        if (scan_received >= 7'd2 && (smooth[t] > smooth_peak[t] || scan_received == 7'd2))
          smooth_peak[t] <= smooth[t];
      end
    end
  end

  always_comb
    for (int t = 0; t < 2; t++)
      smooth[t] = 44'(power_word[t]) + 44'(scan_window[t][0]) + 44'(scan_window[t][1]);

  // ==========================================================================
  // Serial multiplier for the decisions, one bit of b per cycle
  // ==========================================================================

  logic [103:0] multiply_a, multiply_product;
  logic [43:0]  multiply_b;
  logic [5:0]   multiply_count;
  logic         multiply_busy;
  logic [43:0]  compare_core;
  logic         core_greater, multiply_settle;
  logic         noise_start, noise_busy;

  // The test compare is registered, and the sequence waits one cycle after
  // a product for it.
  // The decision steps run on a registered ready flag, low for two cycles
  // after each step so that a multiply or noise start it made is seen.
  logic decide_ready, decide_step_1;

  always_ff @(posedge clk) begin
    core_greater    <= 104'({compare_core, 15'd0}) > multiply_product;
    multiply_settle <= multiply_busy;
    decide_step_1   <= decide_ready && state == DECIDE;
    decide_ready    <= !rst && !multiply_busy && !multiply_settle && !noise_busy && !noise_start
                       && !(decide_ready && state == DECIDE) && !decide_step_1;
  end

  task automatic multiply_start(input logic [58:0] a, input logic [43:0] b, input int width);
    multiply_a       <= 104'(a);
    multiply_b       <= b;
    multiply_count   <= 6'(width - 1);
    multiply_product <= '0;
    multiply_busy    <= 1'b1;
  endtask

  // ==========================================================================
  // Noise per bin, r(noise * G, 26 + 2e) with e = -shift
  // ==========================================================================


  // ==========================================================================
  // Decision sequence
  // ==========================================================================

  logic [4:0]  step;
  logic [39:0] noise_product [2];
  logic [55:0] noise_bin [2];
  logic [55:0] noise_value;
  logic        noise_done;
  logic signed [7:0] noise_exponent;
  logic [6:0]  align_count [2];

  rsp_s_spectral_noise noise_unit (
    .clk, .rst, .start(noise_start), .product_h(noise_product[0]), .product_v(noise_product[1]),
    .exponent(noise_exponent), .done(noise_done), .noise(noise_value)
  );

  // busy from the start until done
  always_ff @(posedge clk) begin
    if (rst || noise_done) noise_busy <= 1'b0;
    else if (noise_start)  noise_busy <= 1'b1;
  end
  logic [58:0] reference [2];
  logic [2:0]  passed [2];
  logic [103:0] cross_product [2];
  logic [43:0] aligned_peak [2];
  logic [23:0] probe_energy, probe_lag;
  logic        strong_any;
  logic [1:0]  seen_mode;

  assign probe_noise_1 = noise_bin[0];
  assign probe_noise_2 = noise_bin[1];
  assign strong_any    = passed[0][1] || passed[1][1];

  always_comb begin
    seen_mode = {passed[1][0], passed[0][0]};
    if (notch_mode >= 2'd1) seen_mode[0] = 1'b1;
    if (notch_mode == 2'd2) seen_mode[1] = 1'b1;
    if (notch_mode == 2'd3) seen_mode = 2'b00;
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      busy           <= 1'b0;
      done           <= 1'b0;
      issuing        <= 1'b0;
      scanning       <= 1'b0;
      multiply_busy  <= 1'b0;
      window_prepare <= 1'b0;
      pass_begin     <= 1'b0;
      noise_start    <= 1'b0;
    end else begin
      done           <= 1'b0;
      window_prepare <= 1'b0;
      pass_begin     <= 1'b0;
      noise_start    <= 1'b0;

      if (multiply_busy) begin
        if (multiply_b[0]) multiply_product <= multiply_product + multiply_a;
        multiply_a     <= multiply_a << 1;
        multiply_b     <= multiply_b >> 1;
        multiply_count <= multiply_count - 1'b1;
        if (multiply_count == '0) multiply_busy <= 1'b0;
      end

      if (scanning) begin
        scan_count <= scan_count + 1'b1;
        if (scan_count == 7'd65) scanning <= 1'b0;
      end

      case (state)
        IDLE: if (start) begin
          busy           <= 1'b1;
          gate_bank      <= bank;
          gate_length_m1 <= length_m1;
          noise_h        <= settings[15:0];
          noise_v        <= settings[31:16];
          level3[0]      <= (10'(settings[39:32]) << 1) + 10'(settings[39:32]);
          level3[1]      <= (10'(settings[47:40]) << 1) + 10'(settings[47:40]);
          level3[2]      <= (10'(settings[55:48]) << 1) + 10'(settings[55:48]);
          notch_mode     <= settings[57:56];
          window_force   <= settings[59:58];
          block_shift[0] <= shift_of(peaks[16:0], peaks[33:17]);
          block_shift[1] <= shift_of(peaks[50:34], peaks[67:51]);
          final_pass     <= 1'b0;
          pass_window    <= WINDOW_BLACKMAN;
          window_prepare <= 1'b1;
          prepare_wait   <= 5'd20;
          state          <= PREPARE;
        end

        PREPARE: begin
          prepare_wait <= prepare_wait - 1'b1;
          if (prepare_wait == '0 && window_prepared) begin
            pass_begin  <= 1'b1;
            issuing     <= 1'b1;
            issue_count <= '0;
            state       <= STREAM;
          end
        end

        STREAM: begin
          issue_count <= issue_count + 1'b1;
          if (issue_count == 7'd127) begin
            issuing      <= 1'b0;
            prepare_wait <= '0;
            state        <= DRAIN;
          end
        end

        // the last power leaves about 180 cycles after the last read
        DRAIN: begin
          if (sum_valid && sum_trip && sum_bin == 6'd63) begin
            for (int t = 0; t < 2; t++) spectrum_shift[t] <= 6'(block_shift[t]) + 6'(norm_shift[t]);
            if (final_pass) begin
              energy_q16 <= window_energy;
              lag_q16    <= window_lag;
              state      <= FINISH;
            end else begin
              for (int t = 0; t < 2; t++) probe_shift[t] <= 6'(block_shift[t]) + 6'(norm_shift[t]);
              probe_energy <= window_energy;
              probe_lag    <= window_lag;
              scanning     <= 1'b1;
              scan_count   <= '0;
              step         <= '0;
              state        <= DECIDE;
            end
          end
        end

        DECIDE: if (decide_ready) begin
          step <= step + 1'b1;
          case (step)
            5'd0: multiply_start(59'(probe_energy), 44'(noise_h), 16);
            5'd1: begin
              noise_product[0] <= 40'(multiply_product);
              multiply_start(59'(probe_energy), 44'(noise_v), 16);
            end
            5'd2: begin
              noise_product[1] <= 40'(multiply_product);
              noise_exponent   <= -8'(probe_shift[0]);
              noise_start      <= 1'b1;
            end
            5'd3: begin
              noise_bin[0]   <= noise_value;
              noise_exponent <= -8'(probe_shift[1]);
              noise_start    <= 1'b1;
            end
            5'd4: noise_bin[1] <= noise_value;
            5'd5, 5'd6: begin
              logic trip;
              trip = step[0] ? 1'b0 : 1'b1;
              reference[trip] <= 59'({side[trip], 8'd0}) > (59'(noise_bin[trip]) << 3) ? 59'({side[trip], 8'd0})
                                                                                          : 59'(noise_bin[trip]) << 3;
            end
            5'd7: begin
              compare_core <= core[0];
              multiply_start(reference[0], 44'(level3[0]), 10);
            end
            5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13: begin
              int          test;
              logic        trip;
              test = int'(step) - 8;
              trip = test[0];
              passed[trip][test / 2] <= core_greater;
              compare_core           <= core[!trip];
              if (test < 5)
                multiply_start(reference[!trip], 44'(level3[(test + 1) / 2]), 10);
              else
                multiply_start(reference[1], core[0], 44);
            end
            5'd14: begin
              cross_product[0] <= multiply_product;
              multiply_start(reference[0], core[1], 44);
            end
            5'd15: begin
              if (scanning || scan_valid) step <= step;
              cross_product[1] <= multiply_product;
              for (int t = 0; t < 2; t++) begin
                aligned_peak[t] <= smooth_peak[t];
                align_count[t]  <= probe_shift[t] > probe_shift[1 - t]
                                   ? 7'({probe_shift[t] - probe_shift[1 - t], 1'b0}) : 7'd0;
              end
            end
            // the finer peak is rounded down to the coarser exponent, one bit a cycle
            5'd16: begin
              if (align_count[0] != '0 || align_count[1] != '0) step <= step;
              for (int t = 0; t < 2; t++) begin
                if (align_count[t] > 7'd1) begin
                  aligned_peak[t] <= aligned_peak[t] >> 1;
                  align_count[t]  <= align_count[t] - 1'b1;
                end else if (align_count[t] == 7'd1) begin
                  aligned_peak[t] <= (aligned_peak[t] + 44'd1) >> 1;
                  align_count[t]  <= '0;
                end
              end
            end
            default: begin
              seen_clutter     <= seen_mode;
              strong_clutter   <= {passed[1][1], passed[0][1]};
              possible_clutter <= {passed[1][2], passed[0][2]};
              if (strong_any) first_trip <= !(cross_product[0] >= cross_product[1]);
              else            first_trip <= !(aligned_peak[0] >= aligned_peak[1]);
              if (window_force != 2'd0)
                window_code <= window_force - 2'd1;
              else if (passed[0][2] || passed[1][2] || seen_mode != 2'b00)
                window_code <= WINDOW_BLACKMAN;
              else
                window_code <= WINDOW_HAMMING;
              if (window_force == 2'd3 || (window_force == 2'd0 &&
                  (passed[0][2] || passed[1][2] || seen_mode != 2'b00))) begin
                energy_q16 <= probe_energy;
                lag_q16    <= probe_lag;
                state      <= FINISH;
              end else begin
                final_pass  <= 1'b1;
                pass_begin  <= 1'b1;
                pass_window <= window_force != 2'd0 ? window_force - 2'd1 : WINDOW_HAMMING;
                issuing     <= 1'b1;
                issue_count <= '0;
                state       <= STREAM;
              end
            end
          endcase
        end

        FINISH: begin
          busy  <= 1'b0;
          done  <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
