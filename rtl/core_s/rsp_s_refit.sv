// ============================================================================
// rsp_s_refit.sv : Gaussian refit of two interleaved spectra
// ============================================================================

module rsp_s_refit #(
  parameter TWIDDLE_FILE = "rtl/tables/s_twiddle.hex",
  parameter EXP_FILE     = "rtl/tables/s_exp2.hex",
  parameter LOG_FILE     = "rtl/tables/s_log2.hex",
  parameter ATAN_FILE    = "rtl/tables/fe_cordic_atan.hex"
) (
  input  logic        clk,
  input  logic        rst,

  // spectrum load and read-out, {spectrum, bin}, H and V power Q2
  input  logic        load_valid,
  input  logic [6:0]  load_address,
  input  logic [47:0] load_h,
  input  logic [47:0] load_v,
  input  logic [6:0]  read_address,
  output logic [47:0] read_h,
  output logic [47:0] read_v,

  // per spectrum settings, sampled with start
  input  logic        start,
  input  logic [63:0] notch_a,
  input  logic [63:0] notch_b,
  input  logic [1:0]  weather,
  input  logic [47:0] noise_h_a,
  input  logic [47:0] noise_v_a,
  input  logic [47:0] noise_h_b,
  input  logic [47:0] noise_v_b,
  input  logic [3:0]  max_passes,
  input  logic [3:0]  settle_shift,
  input  logic [15:0] settle_velocity,

  // results, held from done to the next start
  output logic        busy,
  output logic        done,
  output logic [3:0]  passes_a,
  output logic [3:0]  passes_b,
  output logic [1:0]  settled,
  output logic [15:0] centre_a,
  output logic [15:0] centre_b,
  output logic [18:0] variance_a,
  output logic [18:0] variance_b
);

  localparam int TURNS        = 24;
  localparam int DRAIN        = 128;
  localparam int FILL_DEPTH   = 18;
  localparam int FIRST_BIN    = 32;
  localparam int TURN_CYCLES  = 80;

  localparam logic [1:0] MODE_SKIP  = 2'd0;
  localparam logic [1:0] MODE_MEAN  = 2'd1;
  localparam logic [1:0] MODE_REFIT = 2'd2;

  // ==========================================================================
  // Spectrum store, one word {H, V} per {spectrum, bin}
  // ==========================================================================

  logic [95:0] store [128];
  logic [6:0]  engine_read_address;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [95:0] write_data;
  logic [95:0] read_1, read_2;

  always_ff @(posedge clk) begin
    if (load_valid)        store[load_address]  <= {load_h, load_v};
    else if (write_enable) store[write_address] <= write_data;
    read_1 <= store[busy ? engine_read_address : read_address];
    read_2 <= read_1;
  end

  assign read_h = read_2[95:48];
  assign read_v = read_2[47:0];

  // ==========================================================================
  // Spectrum state
  // ==========================================================================

  logic [63:0] notch [2];
  logic [1:0]  mode [2];
  logic [47:0] noise [2][2];
  logic [3:0]  pass_limit;
  logic [3:0]  shift_limit;
  logic [15:0] velocity_limit;
  logic [1:0]  active;
  logic [1:0]  has_previous;
  logic [3:0]  passes [2];
  logic [48:0] previous_total [2];
  logic [15:0] previous_centre [2];

  // fill constants of the next pass
  logic [15:0] fill_centre [2];
  logic [16:0] fill_inverse [2];
  logic [4:0]  fill_shift [2];
  logic [47:0] fill_amplitude [2][2];
  logic [47:0] fill_mean [2][2];

  // ==========================================================================
  // Turn schedule: 12 turns per spectrum, alternating, 64 bins each and
  // 16 idle cycles, which leave the pass chain 80 cycles
  // ==========================================================================

  logic [4:0]  turn;
  logic [6:0]  bin_count;
  logic [7:0]  drain_count;
  logic        running, draining;
  logic        issue;
  logic        issue_spectrum;
  logic [3:0]  issue_pass;
  logic [5:0]  issue_bin;
  logic        turn_runs;

  assign issue_spectrum = turn[0];
  assign issue_pass     = 4'(turn[4:1]) + 4'd1;
  assign issue_bin      = 6'(bin_count) + 6'(FIRST_BIN);

  // a spectrum in mean mode sums in its first turn and writes in its third,
  // which leaves the divider 190 cycles
  always_comb begin
    case (mode[issue_spectrum])
      MODE_REFIT: turn_runs = active[issue_spectrum];
      MODE_MEAN:  turn_runs = issue_pass == 4'd1 || issue_pass == 4'd3;
      default:    turn_runs = 1'b0;
    endcase
  end

  assign issue = running && turn_runs && bin_count < 7'd64;

  // ==========================================================================
  // Fill path, one bin per cycle
  // ==========================================================================

  // tag i travels with the value registered in cycle i + 1 after the issue
  logic [FILL_DEPTH:0] tag_valid;
  logic [FILL_DEPTH:0] tag_spectrum;
  logic [FILL_DEPTH:0] tag_first;
  logic [FILL_DEPTH:0] tag_last;
  logic [FILL_DEPTH:0] tag_notched;
  logic [5:0]          tag_bin [FILL_DEPTH+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[FILL_DEPTH-1:0], issue};
    end
    tag_spectrum <= {tag_spectrum[FILL_DEPTH-1:0], issue_spectrum};
    tag_first    <= {tag_first[FILL_DEPTH-1:0], issue_pass == 4'd1};
    tag_last     <= {tag_last[FILL_DEPTH-1:0], bin_count == 7'd63};
    tag_notched  <= {tag_notched[FILL_DEPTH-1:0], notch[issue_spectrum][issue_bin]};
    tag_bin[0]   <= issue_bin;
    for (int i = 1; i <= FILL_DEPTH; i++) tag_bin[i] <= tag_bin[i-1];
  end

  // distance from the centre in 1/1024 bin, squared and scaled by log2(e)/2
  logic signed [15:0] distance_1;
  logic [30:0]        square_2;
  logic [46:0]        scaled_full_4;
  logic [30:0]        scaled_5;
  logic [47:0]        argument_full_7;
  logic [4:0]         shift_6, shift_7, shift_8;
  logic [2:0]         shift_9;
  logic [47:0]        argument_rounded_8;
  logic [47:0]        argument_coarse_9;
  logic [19:0]        argument_10;
  logic [47:0]        argument_fine;

  always_ff @(posedge clk) begin
    distance_1 <= signed'(16'({issue_bin, 10'd0}) - fill_centre[issue_spectrum]);
    // at most 2**30, the square of -32,768
    square_2   <= 31'(distance_1 * distance_1);
    scaled_5   <= 31'((scaled_full_4 + 47'd32768) >> 16);
  end

  rsp_s_wide_multiply #(.A_WIDTH(31), .B_WIDTH(16)) scale_multiply (
    .clk, .a(square_2), .b(16'd47274), .product(scaled_full_4)
  );

  rsp_s_wide_multiply #(.A_WIDTH(31), .B_WIDTH(17)) inverse_multiply (
    .clk, .a(scaled_5), .b(fill_inverse[tag_spectrum[4]]), .product(argument_full_7)
  );

  // r(argument, 15 + shift) in a coarse and a fine shift, clamped to 20 bits
  assign argument_fine = argument_coarse_9 >> shift_9;

  always_ff @(posedge clk) begin
    shift_6            <= fill_shift[tag_spectrum[4]];
    shift_7            <= shift_6;
    argument_rounded_8 <= argument_full_7 + (48'd1 << (5'd14 + shift_7));
    shift_8            <= shift_7;
    argument_coarse_9  <= argument_rounded_8 >> {(6'd15 + 6'(shift_8)) >> 3, 3'd0};
    shift_9            <= 3'(6'd15 + 6'(shift_8));
    argument_10        <= argument_fine[47:20] != '0 ? 20'hFFFFF : argument_fine[19:0];
  end

  logic        height_valid;
  logic [16:0] height_16;

  rsp_s_exp2 #(.TABLE_FILE(EXP_FILE)) fill_exp (
    .clk, .rst,
    .in_valid(tag_valid[9]), .in_value(argument_10),
    .out_valid(height_valid), .out_value(height_16)
  );

  // the store is read so that the row arrives with the fill
  assign engine_read_address = {tag_spectrum[15], tag_bin[15]};

  logic [64:0] model_h_18, model_v_18;
  logic [47:0] fill_h_19, fill_v_19;
  logic [95:0] row_19;

  rsp_s_wide_multiply #(.A_WIDTH(48), .B_WIDTH(17)) model_h_multiply (
    .clk, .a(fill_amplitude[tag_spectrum[15]][0]), .b(height_16), .product(model_h_18)
  );

  rsp_s_wide_multiply #(.A_WIDTH(48), .B_WIDTH(17)) model_v_multiply (
    .clk, .a(fill_amplitude[tag_spectrum[15]][1]), .b(height_16), .product(model_v_18)
  );

  always_ff @(posedge clk) begin
    // noise + r(model, 17) as one add: the noise sits above bit 17 of the
    // rounding constant
    fill_h_19 <= 48'((model_h_18 + {noise[tag_spectrum[17]][0], 17'h10000}) >> 17);
    fill_v_19 <= 48'((model_v_18 + {noise[tag_spectrum[17]][1], 17'h10000}) >> 17);
    row_19    <= read_2;
  end

  // ==========================================================================
  // Bin value, write-back and sums
  // ==========================================================================

  logic        bin_valid, bin_spectrum, bin_last, bin_notched, bin_first;
  logic [5:0]  bin_index;
  logic [47:0] value_h, value_v;

  assign bin_valid    = tag_valid[FILL_DEPTH];
  assign bin_spectrum = tag_spectrum[FILL_DEPTH];
  assign bin_last     = tag_last[FILL_DEPTH];
  assign bin_first    = tag_first[FILL_DEPTH];
  assign bin_index    = tag_bin[FILL_DEPTH];
  assign bin_notched  = tag_notched[FILL_DEPTH];

  // pass 1 of a refit fills with noise, later passes with the model of the
  // pass before; the second turn of a mean fill writes the means
  always_comb begin
    value_h = row_19[95:48];
    value_v = row_19[47:0];
    if (bin_notched) begin
      if (mode[bin_spectrum] == MODE_MEAN) begin
        value_h = fill_mean[bin_spectrum][0];
        value_v = fill_mean[bin_spectrum][1];
      end else if (bin_first) begin
        value_h = noise[bin_spectrum][0];
        value_v = noise[bin_spectrum][1];
      end else begin
        value_h = fill_h_19;
        value_v = fill_v_19;
      end
    end
  end

  logic mean_sum_turn;
  assign mean_sum_turn = mode[bin_spectrum] == MODE_MEAN && bin_first;

  assign write_enable  = bin_valid && bin_notched && !mean_sum_turn;
  assign write_address = {bin_spectrum, bin_index};
  assign write_data    = {value_h, value_v};

  // twiddle table for the lag-one sum
  (* rom_style = "logic" *) logic [35:0] twiddle_rom [64];

  initial $readmemh(TWIDDLE_FILE, twiddle_rom);

  logic               sum_valid_1, sum_spectrum_1, sum_last_1, sum_keep_1;
  logic [47:0]        sum_h_1, sum_v_1;
  logic [17:0]        cos_1, sin_1;

  always_ff @(posedge clk) begin
    if (rst) sum_valid_1 <= 1'b0;
    else     sum_valid_1 <= bin_valid;
    sum_spectrum_1 <= bin_spectrum;
    sum_last_1     <= bin_last;
    sum_keep_1     <= !bin_notched;
    sum_h_1        <= value_h;
    sum_v_1        <= value_v;
    cos_1          <= twiddle_rom[bin_index][35:18];
    sin_1          <= twiddle_rom[bin_index][17:0];
  end

  // H+V power times the twiddle, products two cycles after the total
  logic               sum_valid_2, sum_spectrum_2, sum_last_2, sum_keep_2;
  logic               sum_valid_3, sum_spectrum_3, sum_last_3, sum_keep_3;
  logic               sum_valid_4, sum_spectrum_4, sum_last_4, sum_keep_4;
  logic [47:0]        sum_h_2, sum_v_2, sum_h_3, sum_v_3, sum_h_4, sum_v_4;
  logic [48:0]        total_2;
  logic [17:0]        cos_2, sin_2;
  logic [66:0]        lag_re_4, lag_im_4;

  rsp_s_wide_multiply #(.A_WIDTH(49), .B_WIDTH(18), .B_SIGNED(1'b1)) lag_re_multiply (
    .clk, .a(total_2), .b(cos_2), .product(lag_re_4)
  );

  rsp_s_wide_multiply #(.A_WIDTH(49), .B_WIDTH(18), .B_SIGNED(1'b1)) lag_im_multiply (
    .clk, .a(total_2), .b(sin_2), .product(lag_im_4)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_2 <= 1'b0;
      sum_valid_3 <= 1'b0;
      sum_valid_4 <= 1'b0;
    end else begin
      sum_valid_2 <= sum_valid_1;
      sum_valid_3 <= sum_valid_2;
      sum_valid_4 <= sum_valid_3;
    end
    {sum_spectrum_2, sum_last_2, sum_keep_2} <= {sum_spectrum_1, sum_last_1, sum_keep_1};
    {sum_spectrum_3, sum_last_3, sum_keep_3} <= {sum_spectrum_2, sum_last_2, sum_keep_2};
    {sum_spectrum_4, sum_last_4, sum_keep_4} <= {sum_spectrum_3, sum_last_3, sum_keep_3};
    total_2 <= 49'(sum_h_1) + 49'(sum_v_1);
    cos_2   <= cos_1;
    sin_2   <= sin_1;
    sum_h_2 <= sum_h_1;
    sum_v_2 <= sum_v_1;
    sum_h_3 <= sum_h_2;
    sum_v_3 <= sum_v_2;
    sum_h_4 <= sum_h_3;
    sum_v_4 <= sum_v_3;
  end

  // one set of sums serves both spectra: the sums of a turn are taken 24
  // cycles after its last bin and cleared in the next cycle, 15 cycles before
  // the first bin of the next turn arrives; the mean fill counts only the
  // kept bins
  logic [53:0]        power_h, power_v;
  logic signed [71:0] lag_re, lag_im;
  logic [6:0]         kept;
  logic               sums_ready;
  logic               sums_spectrum;
  logic               sums_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_ready <= 1'b0;
    end else begin
      sums_ready <= sum_valid_4 && sum_last_4;
    end
    sums_spectrum <= sum_spectrum_4;
    if (sums_clear) begin
      power_h <= '0;
      power_v <= '0;
      lag_re  <= '0;
      lag_im  <= '0;
      kept    <= '0;
    end else if (sum_valid_4) begin
      if (mode[sum_spectrum_4] != MODE_MEAN || sum_keep_4) begin
        power_h <= power_h + 54'(sum_h_4);
        power_v <= power_v + 54'(sum_v_4);
      end
      lag_re <= lag_re + 72'(signed'(lag_re_4));
      lag_im <= lag_im - 72'(signed'(lag_im_4));
      if (sum_keep_4) kept <= kept + 7'd1;
    end
  end

  // ==========================================================================
  // Pass chain: signal, centre, spread, settle test, next fill constants
  // ==========================================================================

  // step n of the chain is the cycle in which chain_valid[n] is high
  localparam int CHAIN = 69;

  logic [CHAIN:0]     chain_valid;
  logic               chain_spectrum;
  logic [53:0]        chain_power_h, chain_power_v;
  logic signed [71:0] chain_re, chain_im;

  always_ff @(posedge clk) begin
    if (rst) chain_valid <= '0;
    else     chain_valid <= {chain_valid[CHAIN-1:0], sums_ready && mode[sums_spectrum] == MODE_REFIT};
    if (sums_ready) begin
      chain_spectrum <= sums_spectrum;
      chain_power_h  <= power_h;
      chain_power_v  <= power_v;
      chain_re       <= lag_re;
      chain_im       <= lag_im;
    end
  end

  // signal per polarization and lag magnitudes, step 1
  logic signed [55:0] signal_h_full, signal_v_full;
  logic [47:0]        signal_h, signal_v;
  logic [71:0]        re_magnitude, im_magnitude;

  assign signal_h_full = signed'(56'(chain_power_h)) - signed'(56'({noise[chain_spectrum][0], 6'd0}));
  assign signal_v_full = signed'(56'(chain_power_v)) - signed'(56'({noise[chain_spectrum][1], 6'd0}));

  always_ff @(posedge clk) if (chain_valid[0]) begin
    signal_h     <= signal_h_full < 0 ? '0 : 48'(signal_h_full);
    signal_v     <= signal_v_full < 0 ? '0 : 48'(signal_v_full);
    re_magnitude <= 72'(chain_re[71] ? -chain_re : chain_re);
    im_magnitude <= 72'(chain_im[71] ? -chain_im : chain_im);
  end

  // total and lag top bit, step 2
  logic [48:0] total;
  logic [6:0]  lag_top, lag_top_next;
  logic        lag_zero, lag_any;
  logic [71:0] lag_either;

  assign lag_either = re_magnitude | im_magnitude;

  rsp_s_top_bit #(.WIDTH(72), .INDEX_WIDTH(7), .REGISTERED(1'b1)) lag_top_bit (
    .clk, .value(lag_either), .index(lag_top_next), .any(lag_any)
  );

  always_ff @(posedge clk) begin
    if (chain_valid[1]) total <= 49'(signal_h) + 49'(signal_v);
    if (chain_valid[2]) begin
      lag_top  <= lag_top_next;
      lag_zero <= !lag_any;
    end
  end

  // shifts and rounding constants, steps 3 and 4: 46 bits for the
  // arctangent, 23 bits for the magnitude, 47 bits for the total
  logic [5:0]  total_top, total_top_next;
  logic        total_any_unused;
  logic [6:0]  centre_shift, magnitude_shift;
  logic [1:0]  total_shift;
  logic [71:0] centre_half, magnitude_half;
  logic [48:0] total_half;

  rsp_s_top_bit #(.WIDTH(49), .INDEX_WIDTH(6), .REGISTERED(1'b1)) total_top_bit (
    .clk, .value(total), .index(total_top_next), .any(total_any_unused)
  );

  always_ff @(posedge clk) begin
    if (chain_valid[3]) begin
      total_top       <= total_top_next;
      centre_shift    <= lag_top > 7'd45 ? lag_top - 7'd45 : 7'd0;
      magnitude_shift <= lag_top > 7'd22 ? lag_top - 7'd22 : 7'd0;
      centre_half     <= lag_top > 7'd45 ? 72'd1 << (lag_top - 7'd46) : 72'd0;
      magnitude_half  <= lag_top > 7'd22 ? 72'd1 << (lag_top - 7'd23) : 72'd0;
    end
    if (chain_valid[4]) begin
      total_shift <= total_top > 6'd46 ? 2'(total_top - 6'd46) : 2'd0;
      total_half  <= total_top > 6'd46 ? 49'd1 << (total_top - 6'd47) : 49'd0;
    end
  end

  // rounding adds, step 4, and shifts, step 5; the total one step later
  logic signed [71:0] centre_re_4, centre_im_4, magnitude_re_4, magnitude_im_4;
  logic [48:0]        total_5;
  logic signed [47:0] centre_re, centre_im;
  logic signed [24:0] magnitude_re, magnitude_im;
  logic [47:0]        total_reduced;

  always_ff @(posedge clk) begin
    if (chain_valid[4]) begin
      centre_re_4    <= chain_re + signed'(centre_half);
      centre_im_4    <= chain_im + signed'(centre_half);
      magnitude_re_4 <= chain_re + signed'(magnitude_half);
      magnitude_im_4 <= chain_im + signed'(magnitude_half);
    end
    if (chain_valid[5]) begin
      centre_re    <= 48'(centre_re_4 >>> centre_shift);
      centre_im    <= 48'(centre_im_4 >>> centre_shift);
      magnitude_re <= 25'(magnitude_re_4 >>> magnitude_shift);
      magnitude_im <= 25'(magnitude_im_4 >>> magnitude_shift);
      total_5      <= total + total_half;
    end
    if (chain_valid[6]) total_reduced <= 48'(total_5 >> total_shift);
  end

  // centre by the arctangent, steps 5 to 65
  logic        centre_valid;
  logic [15:0] centre;

  rsp_s_atan2 #(.ATAN_FILE(ATAN_FILE)) centre_atan (
    .clk, .rst,
    .in_valid(chain_valid[6]), .in_x(centre_re), .in_y(centre_im),
    .out_valid(centre_valid), .out_phase(centre)
  );

  // |lag|**2 from the magnitudes on one squarer, steps 5 to 10
  logic [24:0] magnitude_pick;
  logic [23:0] absolute;
  logic [47:0] square;
  logic [47:0] square_re;
  logic [47:0] magnitude_square;

  assign magnitude_pick = chain_valid[6] ? magnitude_re : magnitude_im;
  assign absolute       = 24'(magnitude_pick[24] ? -magnitude_pick : magnitude_pick);

  rsp_s_wide_multiply #(.A_WIDTH(24), .B_WIDTH(24), .REGISTER_INPUTS(1'b1)) square_multiply (
    .clk, .a(absolute), .b(absolute), .product(square)
  );

  always_ff @(posedge clk) begin
    if (chain_valid[9]) square_re        <= square;
    if (chain_valid[10]) magnitude_square <= square_re + square;
  end

  // one logarithm unit: total at step 7, |lag|**2 at step 10, variance at step 28
  logic        log_valid_in, log_valid_out, log_zero_out;
  logic [47:0] log_in;
  logic [16:0] log_out, log_db_unused;
  logic [18:0] variance;

  always_comb begin
    log_valid_in = chain_valid[8] || chain_valid[11] || chain_valid[29];
    if (chain_valid[8])       log_in = total_reduced;
    else if (chain_valid[11]) log_in = magnitude_square;
    else                     log_in = 48'(variance);
  end

  rsp_s_log2 #(.TABLE_FILE(LOG_FILE)) chain_log (
    .clk, .rst,
    .in_valid(log_valid_in), .in_value(log_in),
    .out_valid(log_valid_out), .out_zero(log_zero_out), .out_log2(log_out), .out_db(log_db_unused)
  );

  // spread and variance, steps 17 to 27
  logic [17:0]        total_log;
  logic [17:0]        lag_log;
  logic signed [20:0] spread_full;
  logic [19:0]        spread;
  logic [24:0]        variance_rounded;
  logic               variance_max;
  logic [64:0]        shared_product;

  always_ff @(posedge clk) begin
    if (chain_valid[18]) total_log <= 18'(log_out) + 18'({total_shift, 11'd0});
    if (chain_valid[21]) begin
      lag_log      <= 18'((18'(log_out) + 18'd1) >> 1) + 18'({magnitude_shift, 11'd0});
      variance_max <= total == '0 || lag_zero;
    end
    if (chain_valid[22]) spread_full <= 21'(total_log) + 21'sd32768 - 21'(lag_log);
    if (chain_valid[23]) spread <= spread_full < 0 ? '0 : 20'(spread_full);
    if (chain_valid[27]) variance_rounded <= 25'((shared_product + 65'd1024) >> 11);
    if (chain_valid[28]) begin
      if (variance_max || variance_rounded > 25'd262144) variance <= 19'd262144;
      else if (variance_rounded < 25'd92)               variance <= 19'd92;
      else                                               variance <= 19'(variance_rounded);
    end
  end

  // settle test, steps 66 to 68
  logic [15:0]        centre_before;
  logic signed [15:0] centre_step;
  logic [15:0]        moved;
  logic [48:0]        change;
  logic [71:0]        change_shifted;
  logic               moved_small;
  logic               settle_now;

  assign moved = centre_step[15] ? 16'(-centre_step) : centre_step;

  always_ff @(posedge clk) if (chain_valid[4]) begin
    change <= total > previous_total[chain_spectrum] ? total - previous_total[chain_spectrum]
                                                     : previous_total[chain_spectrum] - total;
    centre_before <= previous_centre[chain_spectrum];
  end

  always_ff @(posedge clk) begin
    if (chain_valid[66]) begin
      change_shifted <= 72'(change) << shift_limit;
      centre_step    <= signed'(centre - centre_before);
    end
    if (chain_valid[67]) moved_small <= moved <= velocity_limit;
  end

  assign settle_now = has_previous[chain_spectrum] && change_shifted <= 72'(total) && moved_small;

  // next fill constants: the exponent of the level at steps 39 and 40
  logic [16:0] level;
  logic        exp_valid_in, exp_valid_out;
  logic [19:0] exp_in;
  logic [16:0] exp_out;
  logic [16:0] inverse, root;
  logic [4:0]  inverse_shift;
  logic [3:0]  root_shift;

  always_ff @(posedge clk) if (chain_valid[39]) level <= log_out;

  always_comb begin
    exp_valid_in = chain_valid[40] || chain_valid[41];
    exp_in       = chain_valid[40] ? {6'd0, level[10:0], 3'd0} : {6'd0, level[11:0], 2'd0};
  end

  rsp_s_exp2 #(.TABLE_FILE(EXP_FILE)) chain_exp (
    .clk, .rst,
    .in_valid(exp_valid_in), .in_value(exp_in),
    .out_valid(exp_valid_out), .out_value(exp_out)
  );

  always_ff @(posedge clk) begin
    if (chain_valid[46]) begin
      inverse       <= exp_out;
      inverse_shift <= level[15:11];
    end
    if (chain_valid[47]) begin
      root       <= exp_out;
      root_shift <= level[15:12];
    end
  end

  // amplitude = r(r(signal * root, 17) * 26145, 12 + root shift), steps 47 to 56,
  // on one multiplier shared with the variance
  logic [47:0] shared_a;
  logic [16:0] shared_b;
  logic [47:0] amplitude_h_2, amplitude_v_2;
  logic [62:0] amplitude_h_4, amplitude_v_4;
  logic [47:0] amplitude_h, amplitude_v;

  always_comb begin
    shared_a = 48'(spread);
    shared_b = 17'd36821;
    if (chain_valid[48])      begin shared_a = signal_h;      shared_b = root;      end
    else if (chain_valid[49]) begin shared_a = signal_v;      shared_b = root;      end
    else if (chain_valid[52]) begin shared_a = amplitude_h_2; shared_b = 17'd26145; end
    else if (chain_valid[53]) begin shared_a = amplitude_v_2; shared_b = 17'd26145; end
  end

  rsp_s_wide_multiply #(.A_WIDTH(48), .B_WIDTH(17), .REGISTER_INPUTS(1'b1)) shared_multiply (
    .clk, .a(shared_a), .b(shared_b), .product(shared_product)
  );

  always_ff @(posedge clk) begin
    if (chain_valid[51]) amplitude_h_2 <= 48'((shared_product + 65'd65536) >> 17);
    if (chain_valid[52]) amplitude_v_2 <= 48'((shared_product + 65'd65536) >> 17);
    if (chain_valid[55]) amplitude_h_4 <= 63'(shared_product) + (63'd1 << (5'd11 + 5'(root_shift)));
    if (chain_valid[56]) amplitude_v_4 <= 63'(shared_product) + (63'd1 << (5'd11 + 5'(root_shift)));
    if (chain_valid[56]) amplitude_h   <= 48'(amplitude_h_4 >> (5'd12 + 5'(root_shift)));
    if (chain_valid[57]) amplitude_v   <= 48'(amplitude_v_4 >> (5'd12 + 5'(root_shift)));
  end

  // ==========================================================================
  // Mean fill: kept-bin sum over the kept count, one bit per cycle
  // ==========================================================================

  logic [1:0]  mean_pending;
  logic [1:0]  mean_latched;
  logic [53:0] mean_sum [2][2];
  logic [6:0]  mean_kept [2];
  logic        mean_busy, mean_spectrum, mean_polarization;
  logic [53:0] mean_numerator;
  logic [6:0]  mean_count;
  logic [6:0]  mean_remainder;
  logic [55:0] mean_quotient;
  logic [5:0]  mean_step;
  logic [8:0]  mean_trial;
  logic [56:0] mean_rounded;

  // 2N has 55 bits; the last step shifts in the zero below N
  assign mean_trial   = {1'b0, mean_remainder, mean_numerator[53]} - {2'b00, mean_count};
  assign mean_rounded = (57'(mean_quotient) + 57'd1) >> 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      mean_pending <= '0;
      mean_latched <= '0;
      mean_busy    <= 1'b0;
    end else begin
      if (start && !busy) begin
        mean_pending <= '0;
        mean_latched <= '0;
      end

      if (sums_ready && mode[sums_spectrum] == MODE_MEAN && !mean_latched[sums_spectrum]) begin
        mean_latched[sums_spectrum] <= 1'b1;
        mean_pending[sums_spectrum] <= 1'b1;
        mean_sum[sums_spectrum][0]  <= power_h;
        mean_sum[sums_spectrum][1]  <= power_v;
        mean_kept[sums_spectrum]    <= kept;
      end

      if (!mean_busy && mean_pending != '0) begin
        mean_busy         <= 1'b1;
        mean_spectrum     <= !mean_pending[0];
        mean_polarization <= 1'b0;
        mean_numerator    <= mean_sum[!mean_pending[0]][0];
        mean_count        <= mean_kept[!mean_pending[0]];
        mean_remainder    <= '0;
        mean_quotient     <= '0;
        mean_step         <= '0;
      end else if (mean_busy) begin
        mean_step <= mean_step + 6'd1;
        if (mean_step <= 6'd54) begin
          mean_numerator <= {mean_numerator[52:0], 1'b0};
          if (mean_trial[8]) begin
            mean_remainder <= {mean_remainder[5:0], mean_numerator[53]};
            mean_quotient  <= {mean_quotient[54:0], 1'b0};
          end else begin
            mean_remainder <= mean_trial[6:0];
            mean_quotient  <= {mean_quotient[54:0], 1'b1};
          end
        end else begin
          fill_mean[mean_spectrum][mean_polarization] <= mean_rounded >= 57'(1) << 48 ? '1
                                                         : mean_rounded[47:0];
          if (mean_polarization) begin
            mean_busy                   <= 1'b0;
            mean_pending[mean_spectrum] <= 1'b0;
          end else begin
            mean_polarization <= 1'b1;
            mean_numerator    <= mean_sum[mean_spectrum][1];
            mean_remainder    <= '0;
            mean_quotient     <= '0;
            mean_step         <= '0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      draining     <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      turn         <= '0;
      bin_count    <= '0;
      drain_count  <= '0;
      active       <= '0;
      has_previous <= '0;
      sums_clear <= 1'b0;
      for (int x = 0; x < 2; x++) mode[x] <= MODE_SKIP;
    end else begin
      done          <= 1'b0;
      sums_clear <= 1'b0;

      if (start && !busy) begin
        notch[0]       <= notch_a;
        notch[1]       <= notch_b;
        noise[0][0]    <= noise_h_a;
        noise[0][1]    <= noise_v_a;
        noise[1][0]    <= noise_h_b;
        noise[1][1]    <= noise_v_b;
        pass_limit     <= max_passes;
        shift_limit    <= settle_shift;
        velocity_limit <= settle_velocity;
        for (int x = 0; x < 2; x++) begin
          mode[x]            <= (x == 0 ? notch_a : notch_b) == '0 ? MODE_SKIP
                              : weather[x] ? MODE_REFIT : MODE_MEAN;
          passes[x]          <= '0;
          previous_centre[x] <= '0;
          previous_total[x]  <= '0;
        end
        settled      <= 2'b11;
        active       <= 2'b11;
        sums_clear   <= 1'b1;
        centre_a     <= '0;
        centre_b     <= '0;
        variance_a   <= '0;
        variance_b   <= '0;
        has_previous <= '0;
        busy         <= 1'b1;
        running      <= 1'b1;
        turn         <= '0;
        bin_count    <= '0;
      end

      // turns
      if (running) begin
        bin_count <= bin_count + 7'd1;
        if (bin_count == 7'(TURN_CYCLES - 1)) begin
          bin_count <= '0;
          if (turn == 5'(TURNS - 1)) begin
            running     <= 1'b0;
            draining    <= 1'b1;
            drain_count <= '0;
          end
          turn <= turn + 5'd1;
        end
        if (bin_count == 7'd0 && turn_runs && mode[issue_spectrum] == MODE_REFIT)
          passes[issue_spectrum] <= issue_pass;
        if (bin_count == 7'd0 && turn_runs && mode[issue_spectrum] == MODE_MEAN)
          passes[issue_spectrum] <= 4'd1;
      end

      if (draining) begin
        drain_count <= drain_count + 8'd1;
        if (drain_count == 8'(DRAIN - 1)) begin
          draining <= 1'b0;
          busy     <= 1'b0;
          done     <= 1'b1;
        end
      end

      // sums are restarted for the next turn of the spectrum
      if (sums_ready) sums_clear <= 1'b1;

      // settle decision
      if (chain_valid[68]) begin
        if (settle_now) begin
          active[chain_spectrum] <= 1'b0;
        end else begin
          if (passes[chain_spectrum] == pass_limit) begin
            active[chain_spectrum]  <= 1'b0;
            settled[chain_spectrum] <= 1'b0;
          end
          has_previous[chain_spectrum]    <= 1'b1;
          previous_total[chain_spectrum]  <= total;
          previous_centre[chain_spectrum] <= centre;
          fill_centre[chain_spectrum]     <= centre;
        end
        if (chain_spectrum == 1'b0) begin
          centre_a   <= centre;
          variance_a <= variance;
        end else begin
          centre_b   <= centre;
          variance_b <= variance;
        end
      end
      if (chain_valid[47]) begin
        fill_inverse[chain_spectrum] <= inverse;
        fill_shift[chain_spectrum]   <= inverse_shift;
      end
      if (chain_valid[58]) begin
        fill_amplitude[chain_spectrum][0] <= amplitude_h;
        fill_amplitude[chain_spectrum][1] <= amplitude_v;
      end

    end
  end

  // the chain times its steps from chain_valid, so the units' own valid
  // outputs and the spare bits are left unread
  logic unused_ok;
  assign unused_ok = ^{total_any_unused, height_valid, chain_valid[CHAIN], centre_valid, log_valid_out, log_zero_out,
                       log_db_unused, level[16], exp_valid_out, mean_trial[7]};

  assign passes_a = passes[0];
  assign passes_b = passes[1];

endmodule
