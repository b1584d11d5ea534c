// ============================================================================
// rsp_s_spectral_notch.sv : clutter notch half-width from peak and noise
// ============================================================================

module rsp_s_spectral_notch #(
  parameter LOG_FILE = "rtl/tables/s_log2.hex"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [41:0] peak,
  input  logic [55:0] noise,
  input  logic [1:0]  window,
  input  logic [7:0]  clutter_sigma,
  input  logic [7:0]  notch_floor,
  input  logic [3:0]  notch_min,
  input  logic [3:0]  notch_max,
  output logic        done,
  output logic [3:0]  half
);

  localparam logic [12:0] NOTCH_LN_Q12 = 13'd5678;

  function automatic logic [6:0] window_sigma2(input logic [1:0] code);
    case (code)
      2'd0:    return 7'd52;
      2'd1:    return 7'd77;
      default: return 7'd111;
    endcase
  endfunction

  // ==========================================================================
  // Logarithm of a value up to 64 bits, rounded to 47 bits first
  // ==========================================================================

  logic        log_valid, log_done;
  logic        unused_zero;
  logic [47:0] log_value;
  logic [16:0] log_result;
  logic [16:0] unused_db;

  rsp_s_log2 #(.TABLE_FILE(LOG_FILE)) logarithm (
    .clk, .rst, .in_valid(log_valid), .in_value(log_value),
    .out_valid(log_done), .out_zero(unused_zero), .out_log2(log_result), .out_db(unused_db)
  );

  logic [63:0] big_value;
  logic [6:0]  big_length;
  logic [4:0]  big_shift;

  always_comb begin
    big_length = '0;
    for (int b = 0; b < 64; b++) if (big_value[b]) big_length = 7'(b + 1);
  end

  // ==========================================================================
  // Serial multiplier, one bit of b per cycle
  // ==========================================================================

  logic [63:0] multiply_a, multiply_product;
  logic [17:0] multiply_b;
  logic        multiply_busy;

  task automatic multiply_start(input logic [63:0] a, input logic [17:0] b);
    multiply_a       <= a;
    multiply_b       <= b;
    multiply_product <= '0;
    multiply_busy    <= 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [3:0]         step;
  logic               running, waiting;
  logic [17:0]        log_peak, log_floor;
  logic signed [19:0] level;
  logic [63:0]        need;
  logic [3:0]         limit;
  logic [55:0]        floor_noise;
  logic [17:0]        sigma2;
  logic [7:0]         square;

  // half * half by shift and add
  always_comb begin
    square = '0;
    for (int i = 0; i < 4; i++) if (half[i]) square = square + (8'(half) << i);
  end

  assign floor_noise = noise == '0 ? 56'd1 : noise;

  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      done          <= 1'b0;
      log_valid     <= 1'b0;
      multiply_busy <= 1'b0;
      waiting       <= 1'b0;
    end else begin
      done      <= 1'b0;
      log_valid <= 1'b0;

      if (multiply_busy) begin
        if (multiply_b[0]) multiply_product <= multiply_product + multiply_a;
        multiply_a <= multiply_a << 1;
        multiply_b <= multiply_b >> 1;
        if (multiply_b[17:1] == '0) multiply_busy <= 1'b0;
      end

      if (start) begin
        running   <= 1'b1;
        step      <= '0;
        big_value <= 64'(peak) << 12;
        half      <= notch_min;
        limit     <= notch_max;
        sigma2    <= 18'(window_sigma2(window));
        multiply_start(64'(floor_noise), 18'(notch_floor));
      end else if (running && !multiply_busy && !waiting) begin
        step <= step + 1'b1;
        case (step)
          // log2_big of the peak, then of the floor
          4'd0, 4'd2: begin
            big_shift <= big_length > 7'd47 ? 5'(big_length - 7'd47) : 5'd0;
          end
          4'd1, 4'd3: begin
            log_value <= big_shift == '0 ? big_value[47:0]
                                         : 48'((big_value + (64'd1 << (big_shift - 1'b1))) >> big_shift);
            log_valid <= 1'b1;
            waiting   <= 1'b1;
            if (step == 4'd1) big_value <= multiply_product;
          end
          4'd4: begin
            level <= 20'(log_peak) - 20'(log_floor);
            multiply_start(64'(clutter_sigma), 18'(clutter_sigma));
          end
          4'd5: begin
            sigma2 <= sigma2 + 18'(multiply_product);
            if (level <= 0) begin
              running <= 1'b0;
              done    <= 1'b1;
            end
          end
          4'd6: multiply_start(64'(sigma2), 18'(NOTCH_LN_Q12));
          4'd7: multiply_start(multiply_product, 18'(level));
          4'd8: need <= (multiply_product + (64'd1 << 22)) >> 23;
          default: begin
            // smallest half-width whose square reaches the need
            step <= step;
            if (half < limit && 64'({square, 8'd0}) < need) begin
              half <= half + 1'b1;
            end else begin
              running <= 1'b0;
              done    <= 1'b1;
            end
          end
        endcase
      end

      if (log_done && waiting) begin
        waiting <= 1'b0;
        if (step == 4'd2) log_peak  <= 18'(log_result) + (18'(big_shift) << 11);
        else              log_floor <= 18'(log_result) + (18'(big_shift) << 11);
      end
    end
  end

endmodule
