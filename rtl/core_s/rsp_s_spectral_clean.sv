// ============================================================================
// rsp_s_spectral_clean.sv : F(z - U F'(P Y)), one trip cleaned of the other
// ============================================================================

module rsp_s_spectral_clean #(
  parameter TWIDDLE_FILE = "rtl/tables/s_twiddle.hex",
  parameter QSIN_FILE    = "rtl/tables/fe_qsin.hex"
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic               to_trip_2,
  input  logic [5:0]         length_m1,
  input  logic [63:0]        mask,
  input  logic signed [7:0]  spectrum_exponent,
  input  logic signed [7:0]  series_exponent,

  // spectrum Y and series z of the target trip, one cycle after the address
  output logic [5:0]         spectrum_address,
  input  logic [79:0]        spectrum_data,
  output logic [5:0]         series_address,
  input  logic [71:0]        series_data,

  // header phase differences, two cycles after the address
  output logic [5:0]         difference_address,
  input  logic [15:0]        difference_data,

  // cleaned spectrum, natural bin order
  output logic               out_valid,
  output logic [5:0]         out_bin,
  output logic signed [19:0] out_h_re,
  output logic signed [19:0] out_h_im,
  output logic signed [19:0] out_v_re,
  output logic signed [19:0] out_v_im,
  output logic signed [7:0]  out_exponent,
  output logic               done
);

  typedef enum logic [2:0] {
    IDLE, PEAK, INVERSE, ROTATE, COMBINE, FORWARD, FINISH
  } state_t;

  state_t state;

  // ==========================================================================
  // Block shift to a 17-bit peak, negative for a right shift
  // ==========================================================================

  function automatic logic signed [5:0] shift_of(input logic [19:0] peak);
    int length;
    length = 1;
    for (int b = 0; b < 20; b++) if (peak[b]) length = b + 1;
    return length == 1 ? 6'sd16 : 6'(17 - length);
  endfunction

  function automatic logic [19:0] magnitude(input logic signed [19:0] value);
    return value[19] ? 20'(-value) : 20'(value);
  endfunction

  // The block shift needs only the bit length of the peak, which the OR of
  // the magnitudes has as well, so no comparator chain is built.
  function automatic logic [19:0] word_peak(input logic [79:0] word, input logic [19:0] peak);
    logic [19:0] result;
    result = peak;
    for (int i = 0; i < 4; i++) result = result | magnitude(signed'(word[20 * i +: 20]));
    return result;
  endfunction

  function automatic logic signed [19:0] lane(input logic [79:0] word, input int index);
    return signed'(word[20 * (3 - index) +: 20]);
  endfunction

  // a block of at most 20 bits is shifted right by 1 to 3 bits at most
  function automatic logic signed [17:0] normalized(input logic signed [19:0] value, input logic signed [5:0] shift);
    logic signed [39:0] wide;
    logic [1:0]         right;
    wide  = 40'(value);
    right = 2'(-shift);
    if (shift >= 0) return 18'(wide <<< shift[4:0]);
    return 18'((wide + (40'sd1 <<< (right - 2'd1))) >>> right);
  endfunction

  // round half up by 0 to 20 bits, zero beyond
  function automatic logic signed [19:0] aligned(input logic signed [19:0] value, input logic [7:0] amount);
    logic signed [40:0] wide;
    if (amount == '0) return value;
    if (amount > 8'd20) return '0;
    wide = 41'(value) + (41'sd1 <<< (amount - 1'b1));
    return 20'(wide >>> amount);
  endfunction

  // ==========================================================================
  // Stores: time block, rotated block, difference
  // ==========================================================================

  logic [79:0] time_store [64];
  logic [71:0] rotated_store [64];
  logic [79:0] combined_store [64];
  logic [79:0] time_word, combined_word;
  logic [71:0] rotated_word, rotated_in, series_in;
  logic [79:0] combined_in, spectrum_in;
  logic [5:0]  time_address, rotated_address, combined_address;
  logic [79:0] time_word_2;
  logic [1:0]  rotate_pipe;
  logic [5:0]  read_index [2];
  logic [6:0]  output_count;
  logic signed [19:0] series_term [4], rotated_term [4];

  // a second register after every store and input keeps the block RAM
  // outputs apart from the shift and subtract logic
  always_ff @(posedge clk) begin
    time_word     <= time_store[time_address];
    rotated_word  <= rotated_store[rotated_address];
    combined_word <= combined_store[combined_address];
    rotated_in    <= rotated_word;
    combined_in   <= combined_word;
    spectrum_in   <= spectrum_data;
    series_in     <= series_data;
  end

  // ==========================================================================
  // Transforms, H and V
  // ==========================================================================

  logic               feed_valid, feed_first, feed_inverse;
  logic signed [17:0] feed [4];
  logic               transform_valid [2];
  logic               transform_inverse [2];
  logic [5:0]         transform_bin [2];
  logic signed [19:0] transform_re [2], transform_im [2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_transform
    logic unused_first;

    rsp_s_fft64 #(.TABLE_FILE(TWIDDLE_FILE)) transform (
      .clk, .rst,
      .in_valid(feed_valid), .in_first(feed_first), .in_inverse(feed_inverse),
      .in_re(feed[2 * pol]), .in_im(feed[2 * pol + 1]),
      .out_valid(transform_valid[pol]), .out_first(unused_first), .out_inverse(transform_inverse[pol]),
      .out_bin(transform_bin[pol]), .out_re(transform_re[pol]), .out_im(transform_im[pol])
    );
  end

  // ==========================================================================
  // Remodulation, H and V
  // ==========================================================================

  logic               rotate_valid;
  logic [5:0]         rotate_pulse;
  logic signed [5:0]  rotate_shift;
  logic               rotated_valid [2];
  logic signed [17:0] rotated_re [2], rotated_im [2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_rotate
    rsp_s_remodulate #(.QSIN_FILE(QSIN_FILE)) remodulate (
      .clk, .rst,
      .in_valid(rotate_valid), .in_pulse(rotate_pulse),
      .in_re(24'(lane(time_word_2, 2 * pol))), .in_im(24'(lane(time_word_2, 2 * pol + 1))),
      .in_shift(rotate_shift), .in_difference(difference_data), .in_to_trip_2(to_trip_2),
      .in_pulses(7'(length_m1) + 7'd1),
      .out_valid(rotated_valid[pol]), .out_re(rotated_re[pol]), .out_im(rotated_im[pol])
    );
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [7:0]         count;
  logic [63:0]        bin_mask;
  logic signed [7:0]  time_exponent, rotated_exponent, combined_exponent, series_exp;
  logic [19:0]        spectrum_peak, time_peak, combined_peak;
  logic               series_zero, rotated_zero;
  logic signed [5:0]  inverse_shift, forward_shift;
  logic [7:0]         series_align, rotated_align;
  logic [5:0]         rotated_index;

  assign spectrum_address   = 6'(count);
  assign series_address     = 6'(count);
  assign difference_address = 6'(count);
  assign time_address       = 6'(count);
  assign rotated_address    = 6'(count);
  assign combined_address   = 6'(count);

  // the time word waits one cycle for its phase difference
  always_ff @(posedge clk) begin
    read_index[0] <= 6'(count);
    read_index[1] <= read_index[0];
    time_word_2   <= time_word;
    if (rst) rotate_pipe <= '0;
    else     rotate_pipe <= {rotate_pipe[0], state == ROTATE && count < 8'd64};
  end

  assign rotate_valid = rotate_pipe[1];
  assign rotate_pulse = read_index[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      done         <= 1'b0;
      feed_valid   <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      done         <= 1'b0;
      feed_valid   <= 1'b0;
      out_valid    <= 1'b0;

      // inverse output into the time store, forward output to the port
      if (transform_valid[0] && transform_inverse[0]) begin
        time_store[transform_bin[0]] <= {transform_re[0], transform_im[0], transform_re[1], transform_im[1]};
        time_peak      <= word_peak({transform_re[0], transform_im[0], transform_re[1], transform_im[1]}, time_peak);
        output_count   <= output_count + 1'b1;
      end
      if (transform_valid[0] && !transform_inverse[0]) begin
        output_count <= output_count + 1'b1;
        out_valid <= 1'b1;
        out_bin   <= transform_bin[0];
        out_h_re  <= transform_re[0];
        out_h_im  <= transform_im[0];
        out_v_re  <= transform_re[1];
        out_v_im  <= transform_im[1];
      end

      // rotated samples, in pulse order
      if (rotated_valid[0]) begin
        rotated_store[rotated_index] <= {rotated_re[0], rotated_im[0], rotated_re[1], rotated_im[1]};
        rotated_index <= rotated_index + 1'b1;
        if (rotated_re[0] != '0 || rotated_im[0] != '0 || rotated_re[1] != '0 || rotated_im[1] != '0)
          rotated_zero <= 1'b0;
      end

      case (state)
        IDLE: if (start) begin
          bin_mask      <= mask;
          series_exp    <= series_exponent;
          count         <= '0;
          spectrum_peak <= '0;
          time_peak     <= '0;
          combined_peak <= '0;
          series_zero   <= 1'b1;
          rotated_zero  <= 1'b1;
          rotated_index <= '0;
          time_exponent <= spectrum_exponent;
          state         <= PEAK;
        end

        // peak of the masked spectrum, and whether the series is all zero
        PEAK: begin
          count <= count + 1'b1;
          if (count >= 8'd2 && count <= 8'd65) begin
            logic [5:0] bin;
            bin = 6'(count - 8'd2);
            if (bin_mask[bin]) spectrum_peak <= word_peak(spectrum_in, spectrum_peak);
            if (series_in != '0) series_zero <= 1'b0;
          end
          if (count == 8'd66) begin
            inverse_shift <= shift_of(spectrum_peak);
            count         <= '0;
            output_count  <= '0;
            state         <= INVERSE;
          end
        end

        // masked, normalized spectrum into the inverse transforms
        INVERSE: begin
          count <= count + 1'b1;
          if (count >= 8'd2 && count <= 8'd65) begin
            logic [5:0] bin;
            bin          = 6'(count - 8'd2);
            feed_valid   <= 1'b1;
            feed_first   <= bin == '0;
            feed_inverse <= 1'b1;
            for (int i = 0; i < 4; i++)
              feed[i] <= bin_mask[bin] ? normalized(lane(spectrum_in, i), inverse_shift) : 18'sd0;
          end
          if (count == 8'd2) time_exponent <= time_exponent - 8'(inverse_shift) + 8'sd4;
          if (count > 8'd65 && output_count == 7'd64) begin
            count <= '0;
            state <= ROTATE;
          end
        end

        // time block to 16 bits, rotated into the target trip
        ROTATE: begin
          count <= count + 1'b1;
          if (count == 8'd0) begin
            rotate_shift     <= shift_of(time_peak) - 6'sd1;
            rotated_exponent <= time_exponent - 8'(shift_of(time_peak) - 6'sd1);
          end
          if (count == 8'd90) begin
            count <= '0;
            state <= COMBINE;
          end
        end

        // z - r at the coarser exponent, an all-zero operand takes no part
        COMBINE: begin
          count <= count + 1'b1;
          if (count == 8'd0) begin
            if (rotated_zero) begin
              combined_exponent <= series_exp;
              series_align      <= '0;
            end else if (series_zero) begin
              combined_exponent <= rotated_exponent;
              rotated_align     <= '0;
            end else if (series_exp >= rotated_exponent) begin
              combined_exponent <= series_exp;
              series_align      <= '0;
              rotated_align     <= 8'(series_exp - rotated_exponent);
            end else begin
              combined_exponent <= rotated_exponent;
              series_align      <= 8'(rotated_exponent - series_exp);
              rotated_align     <= '0;
            end
          end
          // operands aligned in one cycle, subtracted in the next
          if (count >= 8'd2 && count <= 8'd65) begin
            for (int i = 0; i < 4; i++) begin
              logic signed [19:0] z, r;
              z = 20'(signed'(series_in[18 * (3 - i) +: 18]));
              r = 20'(signed'(rotated_in[18 * (3 - i) +: 18]));
              series_term[i]  <= rotated_zero ? z : series_zero ? 20'sd0 : aligned(z, series_align);
              rotated_term[i] <= rotated_zero ? 20'sd0 : aligned(r, rotated_align);
            end
          end
          if (count >= 8'd3 && count <= 8'd66) begin
            logic [79:0] word;
            for (int i = 0; i < 4; i++) word[20 * (3 - i) +: 20] = series_term[i] - rotated_term[i];
            combined_store[6'(count - 8'd3)] <= word;
            combined_peak <= word_peak(word, combined_peak);
          end
          if (count == 8'd67) begin
            count <= '0;
            state <= FORWARD;
          end
        end

        // normalized difference into the forward transforms
        FORWARD: begin
          count <= count + 1'b1;
          if (count == 8'd0) begin
            forward_shift <= shift_of(combined_peak);
            out_exponent  <= combined_exponent - 8'(shift_of(combined_peak));
          end
          if (count == 8'd0) output_count <= '0;
          if (count >= 8'd2 && count <= 8'd65) begin
            feed_valid   <= 1'b1;
            feed_first   <= count == 8'd2;
            feed_inverse <= 1'b0;
            for (int i = 0; i < 4; i++) feed[i] <= normalized(lane(combined_in, i), forward_shift);
          end
          if (count > 8'd65 && output_count == 7'd64) state <= FINISH;
        end

        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
