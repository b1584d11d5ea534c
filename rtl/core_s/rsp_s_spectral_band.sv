// ============================================================================
// rsp_s_spectral_band.sv : weather band and lag-one coherence of one trip
// ============================================================================

module rsp_s_spectral_band #(
  parameter TWIDDLE_FILE = "rtl/tables/s_twiddle.hex",
  parameter LOG_FILE     = "rtl/tables/s_log2.hex"
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic               early,
  input  logic [63:0]        notch,

  // H+V power of the trip, read one cycle after the address
  output logic [5:0]         power_address,
  input  logic [41:0]        power_data,

  input  logic [7:0]         band_detect,
  input  logic [7:0]         band_floor,
  input  logic [7:0]         band_k,
  input  logic [2:0]         band_extend,
  input  logic [4:0]         band_min,
  input  logic [4:0]         band_max,
  input  logic [15:0]        band_coherence,
  input  logic [15:0]        early_coherence,
  input  logic [15:0]        clutter_centre,

  output logic               done,
  output logic [63:0]        band,
  output logic [5:0]         peak,
  output logic [47:0]        floor_level,
  output logic signed [24:0] centre_q8,
  output logic               clutter_like,
  output logic               coherence_valid,
  output logic signed [20:0] coherence_log2
);

  typedef enum logic [3:0] {
    IDLE, SCAN, FLOOR, ARITH, WALK, REGION, MOMENTS, MASK, FINISH
  } state_t;

  state_t state;

  // ==========================================================================
  // Twiddles, {cos, -sin} at 2**16
  // ==========================================================================

  (* rom_style = "logic" *) logic [35:0] twiddle_rom [64];

  initial $readmemh(TWIDDLE_FILE, twiddle_rom);

  // ==========================================================================
  // Local stores: notched power and 5-bin smoothed power
  // ==========================================================================

  logic [41:0] clean_store [64];
  logic [44:0] smooth_store [64];
  logic [5:0]  clean_address, smooth_address;
  logic [41:0] clean_read;
  logic [44:0] smooth_read;

  // ==========================================================================
  // Lag-one product, one shared wide multiplier for cosine and sine
  // ==========================================================================

  logic [41:0]        lag_a;
  logic signed [17:0] lag_b;
  logic signed [59:0] lag_product;

  rsp_s_wide_multiply #(.A_WIDTH(42), .B_WIDTH(18), .B_SIGNED(1'b1)) lag_multiply (
    .clk, .a(lag_a), .b(lag_b), .product(lag_product)
  );

  // ==========================================================================
  // Serial multiplier, unsigned, one bit of b per cycle
  // ==========================================================================

  // the product accumulates -a for a negative result, so no negation follows
  logic [89:0] multiply_a, multiply_product;
  logic [23:0] multiply_b;
  logic        multiply_busy, multiply_negative;

  task automatic multiply_start(input logic [65:0] a, input logic [23:0] b, input logic negative);
    multiply_a        <= 90'(a);
    multiply_b        <= b;
    multiply_product  <= '0;
    multiply_negative <= negative;
    multiply_busy     <= 1'b1;
  endtask

  // ==========================================================================
  // Logarithm and dividers
  // ==========================================================================

  logic        log_valid, log_done, unused_zero;
  logic [47:0] log_value;
  logic [16:0] log_result, unused_db;

  rsp_s_log2 #(.TABLE_FILE(LOG_FILE)) logarithm (
    .clk, .rst, .in_valid(log_valid), .in_value(log_value),
    .out_valid(log_done), .out_zero(unused_zero), .out_log2(log_result), .out_db(unused_db)
  );

  logic        floor_start, floor_busy, unused_floor_done;
  logic [47:0] floor_sum;
  logic [6:0]  floor_count;
  logic [47:0] floor_quotient;

  rsp_s_spectral_divide #(.NW(48), .DW(7), .QW(48)) floor_divide (
    .clk, .rst, .start(floor_start), .numerator(floor_sum), .denominator(floor_count),
    .busy(floor_busy), .done(unused_floor_done), .quotient(floor_quotient)
  );

  logic        moment_start, moment_busy, unused_moment_done;
  logic [65:0] moment_numerator;
  logic [47:0] moment_denominator;
  logic [23:0] moment_quotient;

  rsp_s_spectral_divide #(.NW(66), .DW(48), .QW(24)) moment_divide (
    .clk, .rst, .start(moment_start), .numerator(moment_numerator), .denominator(moment_denominator),
    .busy(moment_busy), .done(unused_moment_done), .quotient(moment_quotient)
  );

  // ==========================================================================
  // Band distance square, d = o * 256 - centre, for |d| < 8192
  // ==========================================================================

  logic signed [17:0] distance;
  logic signed [35:0] distance_square;

  rsp_mult distance_multiply (.clk, .a(distance), .b(distance), .product(distance_square));

  // ==========================================================================
  // Working registers
  // ==========================================================================

  logic [7:0]          count;
  logic [41:0]         window [5];
  logic [44:0]         smooth_running;
  logic                smooth_pending;
  logic [6:0]          pending_index;
  logic [5:0]          pending_bin;
  logic [44:0]         smooth_peak;
  logic [47:0]         clean_sum;
  logic signed [65:0]  lag_re, lag_im;
  logic                is_early;
  logic [63:0]         notch_mask;
  logic [4:0]          low, high;
  logic                walking_high;
  logic [89:0]         limit;
  logic [4:0]          step;
  logic                waiting;
  logic [5:0]          lag_shift;
  logic signed [24:0]  lag_re_n, lag_im_n;
  logic [65:0]         magnitude_re, magnitude_im;
  logic signed [65:0]  lag_re_w, lag_im_w;
  logic [5:0]          round_count;
  logic [47:0]         lag_square;
  logic                lag_zero;
  logic [17:0]         lag_log2, sum_log2;
  logic                peaked, coherent;
  logic signed [6:0]   region_low, region_high;
  logic signed [61:0]  q0, q1, q2;
  logic                q_valid_0, q_valid_1, q_valid_2;
  logic signed [43:0]  excess;
  logic [6:0]          region_count;
  logic [13:0]         count_square, low_square;
  logic [9:0]          min_square, max_square;
  logic signed [89:0]  first_sum, second_sum;
  logic [40:0]         half2;
  logic [4:0]          mask_valid;
  logic [5:0]          mask_bin [5];
  logic [4:0]          mask_near;

  // offset of bin k from the peak, -32 .. 31
  function automatic logic signed [6:0] offset(input logic [5:0] bin);
    logic [5:0] shifted;
    shifted = bin - peak + 6'd32;
    return signed'({1'b0, shifted}) - 7'sd32;
  endfunction

  // squares of 0 to 63 from a table in logic, kept off the DSP blocks
  logic [11:0] square_table [64];

  initial for (int i = 0; i < 64; i++) square_table[i] = 12'(i * i);

  function automatic logic [65:0] absolute(input logic signed [89:0] value);
    return value[89] ? 66'(-value) : 66'(value);
  endfunction

  function automatic logic [6:0] length_of(input logic [65:0] value);
    logic [6:0] length;
    length = '0;
    for (int b = 0; b < 66; b++) if (value[b]) length = 7'(b + 1);
    return length;
  endfunction


  // ==========================================================================
  // Scan: clean and smoothed power, sum and lag one, two cycles a read
  // ==========================================================================

  logic [5:0]  scan_bin, data_bin;
  logic        data_valid, lag_sin_next;
  logic [41:0] clean_value;
  logic [6:0]  data_index;
  logic [5:0]  lag_bin;
  logic [2:0]  product_cos, product_sin;

  assign scan_bin      = 6'(count[7:1] + 7'd62);
  assign power_address = scan_bin;
  assign clean_value   = notch_mask[data_bin] ? 42'd0 : power_data;

  always_ff @(posedge clk) begin
    clean_read  <= clean_store[clean_address];
    smooth_read <= smooth_store[smooth_address];
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      done          <= 1'b0;
      multiply_busy <= 1'b0;
      log_valid     <= 1'b0;
      floor_start   <= 1'b0;
      moment_start  <= 1'b0;
      data_valid    <= 1'b0;
      lag_sin_next  <= 1'b0;
      product_cos   <= '0;
      product_sin   <= '0;
      q_valid_0     <= 1'b0;
      q_valid_1     <= 1'b0;
      q_valid_2     <= 1'b0;
      mask_valid    <= '0;
      waiting       <= 1'b0;
    end else begin
      done         <= 1'b0;
      log_valid    <= 1'b0;
      floor_start  <= 1'b0;
      moment_start <= 1'b0;

      if (multiply_busy) begin
        if (multiply_b[0]) multiply_product <= multiply_negative ? multiply_product - multiply_a
                                                                 : multiply_product + multiply_a;
        multiply_a <= multiply_a << 1;
        multiply_b <= multiply_b >> 1;
        if (multiply_b[23:1] == '0) multiply_busy <= 1'b0;
      end
      if (log_done) waiting <= 1'b0;

      // scan data path, independent of the state once started
      data_valid   <= state == SCAN && !count[0] && count[7:1] < 7'd68;
      data_bin     <= scan_bin;
      data_index   <= count[7:1];
      lag_sin_next <= 1'b0;
      product_cos  <= {product_cos[1:0], 1'b0};
      product_sin  <= {product_sin[1:0], 1'b0};
      if (data_valid) begin
        clean_store[data_bin] <= clean_value;
        // running sum of the last five bins, compared in the cycle after
        window[0] <= clean_value;
        for (int i = 1; i < 5; i++) window[i] <= window[i-1];
        smooth_running <= smooth_running + 45'(clean_value) - 45'(window[4]);
      end
      smooth_pending <= data_valid && data_index >= 7'd4;
      pending_index  <= data_index;
      pending_bin    <= 6'(data_bin - 6'd2);
      if (smooth_pending) begin
        smooth_store[pending_bin] <= smooth_running;
        if (pending_index == 7'd4 || smooth_running > smooth_peak) begin
          smooth_peak <= smooth_running;
          peak        <= pending_bin;
        end
      end
      if (data_valid) begin
        if (data_index >= 7'd2 && data_index <= 7'd65) begin
          clean_sum    <= clean_sum + 48'(clean_value);
          lag_a        <= clean_value;
          lag_b        <= signed'(twiddle_rom[data_bin][35:18]);
          lag_bin      <= data_bin;
          lag_sin_next <= 1'b1;
          product_cos  <= {product_cos[1:0], 1'b1};
        end
      end
      if (lag_sin_next) begin
        lag_b       <= signed'(twiddle_rom[lag_bin][17:0]);
        product_sin <= {product_sin[1:0], 1'b1};
      end
      if (product_cos[2]) lag_re <= lag_re + 66'(lag_product);
      if (product_sin[2]) lag_im <= lag_im - 66'(lag_product);

      // region sums, Q1 and Q2 trail Q0 by one and two cycles
      q_valid_1 <= q_valid_0;
      q_valid_2 <= q_valid_1;
      if (q_valid_0) q0 <= q0 + 62'(excess);
      if (q_valid_1) q1 <= q1 + q0;
      if (q_valid_2) q2 <= q2 + q1;
      q_valid_0 <= 1'b0;

      // band mask pipeline, the square leaves four cycles after the distance
      mask_valid <= {mask_valid[3:0], 1'b0};
      for (int i = 1; i < 5; i++) mask_bin[i] <= mask_bin[i-1];
      mask_near <= {mask_near[3:0], 1'b0};
      if (mask_valid[4])
        band[mask_bin[4]] <= mask_near[4] && !notch_mask[mask_bin[4]] && 41'(distance_square) <= half2;

      case (state)
        IDLE: if (start) begin
          min_square  <= 10'(square_table[6'(band_min)]);
          max_square  <= 10'(square_table[6'(band_max)]);
          is_early    <= early;
          notch_mask  <= notch;
          count       <= '0;
          clean_sum   <= '0;
          smooth_running <= '0;
          for (int i = 0; i < 5; i++) window[i] <= '0;
          lag_re      <= '0;
          lag_im      <= '0;
          band        <= '0;
          centre_q8   <= '0;
          floor_level <= '0;
          state       <= SCAN;
        end

        // reads of bins 62, 63, 0 .. 63, 0, 1 on even cycles
        SCAN: begin
          count <= count + 1'b1;
          if (count == 8'd143) begin
            count       <= '0;
            floor_sum   <= '0;
            floor_count <= '0;
            state       <= FLOOR;
          end
        end

        // floor over |o| >= 20 outside the notch
        FLOOR: begin
          count         <= count + 1'b1;
          clean_address <= 6'(count);
          if (count >= 8'd2 && count <= 8'd65) begin
            logic [5:0]        bin;
            logic signed [6:0] o;
            bin = 6'(count - 8'd2);
            o   = offset(bin);
            if ((o >= 7'sd20 || o <= -7'sd20) && !notch_mask[bin]) begin
              floor_sum   <= floor_sum + 48'(clean_read);
              floor_count <= floor_count + 1'b1;
            end
          end
          if (count == 8'd66) begin
            floor_start <= 1'b1;
            step        <= '0;
            state       <= ARITH;
          end
        end

        // floor, lag magnitude, logarithms, detection tests
        ARITH: if (!multiply_busy && !waiting && !floor_start) begin
          step <= step + 1'b1;
          case (step)
            // the OR of the magnitudes has the bit length of the larger
            5'd0: begin
              magnitude_re <= absolute(90'(lag_re));
              magnitude_im <= absolute(90'(lag_im));
            end
            5'd1: begin
              logic [6:0] length;
              length      = length_of(magnitude_re | magnitude_im);
              lag_zero    <= (magnitude_re | magnitude_im) == '0;
              round_count <= length > 7'd23 ? 6'(length - 7'd23) : 6'd0;
              lag_shift   <= length > 7'd23 ? 6'(length - 7'd23) : 6'd0;
              lag_re_w    <= lag_re;
              lag_im_w    <= lag_im;
            end
            // components rounded half up to 23 bits, one bit a cycle
            5'd2: begin
              if (round_count > 6'd1) begin
                lag_re_w    <= lag_re_w >>> 1;
                lag_im_w    <= lag_im_w >>> 1;
                round_count <= round_count - 1'b1;
                step        <= step;
              end else if (round_count == 6'd1) begin
                lag_re_w    <= (lag_re_w + 66'sd1) >>> 1;
                lag_im_w    <= (lag_im_w + 66'sd1) >>> 1;
                round_count <= '0;
                step        <= step;
              end else begin
                lag_re_n <= 25'(lag_re_w);
                lag_im_n <= 25'(lag_im_w);
              end
            end
            5'd3: multiply_start(absolute(90'(lag_re_n)), 24'(absolute(90'(lag_re_n))), 1'b0);
            5'd4: begin
              lag_square <= 48'(multiply_product);
              multiply_start(absolute(90'(lag_im_n)), 24'(absolute(90'(lag_im_n))), 1'b0);
            end
            5'd5: begin
              log_value <= lag_square + 48'(multiply_product);
              log_valid <= 1'b1;
              waiting   <= 1'b1;
            end
            5'd6: begin
              lag_log2  <= 18'((18'(log_result) + 18'd1) >> 1) + (18'(lag_shift) << 11);
              // log2_big of the clean sum, which holds at most 48 bits
              log_value <= clean_sum[47] ? 48'((49'(clean_sum) + 49'd1) >> 1) : clean_sum;
              log_valid <= 1'b1;
              waiting   <= 1'b1;
            end
            5'd7: if (!floor_busy) begin
              sum_log2    <= 18'(log_result) + (clean_sum[47] ? 18'd2048 : 18'd0);
              floor_level <= floor_count == '0 ? 48'd0 : floor_quotient;
            end else begin
              step <= step;
            end
            5'd8: begin
              coherent <= !lag_zero && 19'(lag_log2) + 19'(is_early ? early_coherence : band_coherence)
                                       >= 19'(sum_log2) + 19'd32768;
              coherence_valid <= !lag_zero && clean_sum != '0;
              coherence_log2  <= 21'(lag_log2) - 21'(sum_log2) - 21'sd32768;
              multiply_start(66'(floor_level), (24'(band_detect) << 2) + 24'(band_detect), 1'b0);
            end
            5'd9: begin
              peaked <= smooth_peak != '0 && 90'({smooth_peak, 4'd0}) >= multiply_product;
              multiply_start(66'(floor_level), (24'(band_floor) << 2) + 24'(band_floor), 1'b0);
            end
            default: begin
              limit <= multiply_product;
              if (is_early ? !coherent : !(peaked || coherent)) begin
                state <= FINISH;
              end else begin
                low            <= '0;
                high           <= '0;
                walking_high   <= 1'b0;
                count          <= '0;
                smooth_address <= 6'(peak - 6'd1);
                state          <= WALK;
              end
            end
          endcase
        end

        // walk out while s * 16 > limit, at most band_max bins each way
        WALK: begin
          count <= count + 1'b1;
          if (count[0]) begin
            if (!walking_high) begin
              if (low < band_max && 90'({smooth_read, 4'd0}) > limit) begin
                low            <= low + 1'b1;
                smooth_address <= 6'(peak - 6'(low) - 6'd2);
              end else begin
                walking_high   <= 1'b1;
                smooth_address <= 6'(peak + 6'd1);
              end
            end else begin
              if (high < band_max && 90'({smooth_read, 4'd0}) > limit) begin
                high           <= high + 1'b1;
                smooth_address <= 6'(peak + 6'(high) + 6'd2);
              end else begin
                region_low  <= -7'(low) - 7'(band_extend);
                region_high <= 7'(high) + 7'(band_extend);
                count       <= '0;
                q0          <= '0;
                q1          <= '0;
                q2          <= '0;
                state       <= REGION;
              end
            end
          end
        end

        // excess over the floor from the lowest to the highest offset
        // squares for the moments, settled long before they are used
        REGION: begin
          logic signed [6:0] o;
          logic [5:0]        span;
          span         = 6'(region_high - region_low + 7'sd1);
          count_square <= 14'(square_table[span]);
          low_square   <= 14'(square_table[6'(-region_low)]);
          o = region_low + 7'(count) - 7'sd2;
          count         <= count + 1'b1;
          clean_address <= 6'(peak + 6'(region_low) + 6'(count));
          if (count >= 8'd2 && o <= region_high) begin
            logic [5:0] bin;
            bin       = 6'(peak + 6'(o));
            excess    <= notch_mask[bin] ? 44'sd0 : 44'(signed'({2'b00, clean_read}) - signed'({1'b0, floor_level}));
            q_valid_0 <= 1'b1;
          end
          if (count >= 8'd2 && o == region_high + 7'sd4) begin
            region_count <= 7'(region_high - region_low) + 7'd1;
            step         <= '0;
            state        <= MOMENTS;
          end
        end

        // first and second moments from the running sums, then the divides
        MOMENTS: if (!multiply_busy && !moment_start) begin
          step <= step + 1'b1;
          case (step)
            // sum E*i = n*Q0 - Q1, sum E*i^2 = n^2*Q0 - 2n*Q1 + 2*Q2 - Q1
            5'd0: begin
              multiply_start(absolute(90'(q0)), 24'(region_count), q0[61]);
              second_sum <= 90'(q2) + 90'(q2);
            end
            5'd1: begin
              first_sum  <= 90'(multiply_product) - 90'(q1);
              second_sum <= second_sum - 90'(q1);
              multiply_start(absolute(90'(q0)), 24'(count_square), q0[61]);
            end
            5'd2: begin
              second_sum <= second_sum + 90'(multiply_product);
              multiply_start(absolute(90'(q1)), 24'(region_count) << 1, !q1[61]);
            end
            // with o = lo + i: sum E*o^2 = lo^2*Q0 + 2*lo*sum E*i + sum E*i^2, and lo <= 0
            5'd3: begin
              second_sum <= second_sum + 90'(multiply_product);
              multiply_start(absolute(90'(q0)), 24'(low_square), q0[61]);
            end
            5'd4: begin
              second_sum <= second_sum + 90'(multiply_product);
              multiply_start(absolute(first_sum), 24'(-region_low) << 1, !first_sum[89]);
            end
            5'd5: begin
              second_sum <= second_sum + 90'(multiply_product);
              multiply_start(absolute(90'(q0)), 24'(-region_low), !q0[61]);
            end
            5'd6: begin
              first_sum <= first_sum + 90'(multiply_product);
              if (q0 <= 0) state <= FINISH;
            end
            5'd7: begin
              moment_numerator   <= absolute(first_sum) << 8;
              moment_denominator <= 48'(q0);
              moment_start       <= 1'b1;
            end
            5'd8: if (!moment_busy) begin
              centre_q8          <= first_sum[89] ? -25'(moment_quotient) : 25'(moment_quotient);
              moment_numerator   <= second_sum[89] ? '0 : 66'({second_sum, 8'd0});
              moment_start       <= 1'b1;
              multiply_start(66'(moment_quotient), moment_quotient, 1'b0);
            end else begin
              step <= step;
            end
            5'd9: if (!moment_busy) begin
              logic signed [26:0] variance;
              variance = 27'(moment_quotient) - 27'((multiply_product + 90'd128) >> 8);
              if (variance < 27'sd64) variance = 27'sd64;
              multiply_start(66'(variance), 24'(band_k), 1'b0);
            end else begin
              step <= step;
            end
            // half2 = band_k * (band_k * variance), two serial products
            5'd10: multiply_start(66'(multiply_product), 24'(band_k), 1'b0);
            default: begin
              logic [40:0] least, most;
              least = 41'(min_square) << 16;
              most  = 41'(max_square) << 16;
              half2 <= multiply_product < 90'(least) ? least : multiply_product > 90'(most) ? most
                                                                : 41'(multiply_product);
              count <= '0;
              state <= MASK;
            end
          endcase
        end

        // bins within the half-width, one a cycle through the multiplier
        MASK: begin
          logic signed [25:0] gap;
          logic [5:0]         bin;
          bin   = 6'(count);
          gap   = (26'(offset(bin)) <<< 8) - 26'(centre_q8);
          count <= count + 1'b1;
          if (count < 8'd64) begin
            distance      <= (gap < 26'sd8192 && gap > -26'sd8192) ? 18'(gap) : 18'sd0;
            mask_bin[0]   <= bin;
            mask_near[0]  <= gap < 26'sd8192 && gap > -26'sd8192;
            mask_valid[0] <= 1'b1;
          end
          if (count == 8'd70) state <= FINISH;
        end

        FINISH: begin
          logic signed [13:0] wrapped;
          wrapped      = centre_q8[13:0] + {peak, 8'd0};
          clutter_like <= band != '0 && (wrapped[13] ? 16'(-wrapped) : 16'(wrapped)) <= clutter_centre;
          done         <= 1'b1;
          state        <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
