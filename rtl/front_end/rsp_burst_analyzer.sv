// ============================================================================
// rsp_burst_analyzer.sv : burst window sums, phase, frequency and power
// ============================================================================

module rsp_burst_analyzer
  import rsp_fe_pkg::*;
#(
  parameter ATAN_FILE = "rtl/tables/fe_cordic_atan.hex",
  // Cycles from trigger to the registered low-pass output 0, less R
  parameter int LP_OFFSET = LP_LATENCY + 1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               trigger,
  input  logic [15:0]        range_zero,
  input  logic [11:0]        burst_start,
  input  logic [7:0]         burst_length,
  input  logic [15:0]        burst_threshold,

  input  logic               lp_valid,
  input  logic signed [17:0] lp_i,
  input  logic signed [17:0] lp_q,

  output logic               done,
  output logic [15:0]        burst_phase,
  output logic [15:0]        burst_frequency,
  output logic               burst_valid
);

  // ==========================================================================
  // Input registers and window timing
  // ==========================================================================

  logic               lp_valid_r;
  logic signed [17:0] lp_i_r, lp_q_r;

  always_ff @(posedge clk) begin
    lp_valid_r <= lp_valid & ~rst;
    lp_i_r     <= lp_i;
    lp_q_r     <= lp_q;
  end

  logic [7:0]         length_r;
  logic [15:0]        threshold_r;
  logic signed [18:0] start_count;
  logic               waiting, in_window;
  logic [7:0]         taken;
  logic               sample_take, sample_first, sample_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting   <= 1'b0;
      in_window <= 1'b0;
    end else if (trigger) begin
      length_r    <= burst_length;
      threshold_r <= burst_threshold;
      start_count <= 19'(range_zero) + 19'(signed'(burst_start) * 4) + 19'(LP_OFFSET - 1);
      waiting     <= 1'b1;
      in_window   <= 1'b0;
      taken       <= '0;
    end else begin
      if (waiting) begin
        start_count <= start_count - 19'sd1;
        if (start_count == 19'sd1) begin
          waiting   <= 1'b0;
          in_window <= 1'b1;
        end
      end
      if (sample_take) begin
        taken <= taken + 8'd1;
        if (sample_last) in_window <= 1'b0;
      end
    end
  end

  assign sample_take  = in_window & lp_valid_r;
  assign sample_first = taken == 8'd0;
  assign sample_last  = taken == length_r - 8'd1;

  // ==========================================================================
  // Products, two multipliers over three cycles per sample
  // ==========================================================================

  logic signed [17:0] current_i, current_q, previous_i, previous_q;
  logic [2:0]         product_step;
  logic               has_previous, window_end;

  always_ff @(posedge clk) begin
    product_step <= {product_step[1:0], 1'b0};
    window_end   <= 1'b0;
    if (rst) begin
      product_step <= '0;
    end else if (sample_take) begin
      previous_i   <= current_i;
      previous_q   <= current_q;
      current_i    <= lp_i_r;
      current_q    <= lp_q_r;
      has_previous <= !sample_first;
      product_step <= 3'b001;
      window_end   <= sample_last;
    end
  end

  logic signed [17:0] operand_a0, operand_b0, operand_a1, operand_b1;
  logic signed [35:0] product_0, product_1;
  logic [2:0]         operand_step, result_step;
  logic [2:0]         step_pipe [3];
  logic               operand_pair, result_pair;
  logic [2:0]         pair_pipe;

  always_ff @(posedge clk) begin
    case (1'b1)
      product_step[0]: begin
        operand_a0 <= current_i;  operand_b0 <= current_i;
        operand_a1 <= current_q;  operand_b1 <= current_q;
      end
      product_step[1]: begin
        operand_a0 <= current_i;  operand_b0 <= previous_i;
        operand_a1 <= current_q;  operand_b1 <= previous_q;
      end
      default: begin
        operand_a0 <= current_q;  operand_b0 <= previous_i;
        operand_a1 <= current_i;  operand_b1 <= previous_q;
      end
    endcase
    operand_step <= product_step;
    operand_pair <= has_previous;
    step_pipe[0] <= operand_step;
    step_pipe[1] <= step_pipe[0];
    step_pipe[2] <= step_pipe[1];
    result_step  <= step_pipe[2];
    pair_pipe    <= {pair_pipe[1:0], operand_pair};
    result_pair  <= pair_pipe[2];
  end

  rsp_mult mult_0 (.clk(clk), .a(operand_a0), .b(operand_b0), .product(product_0));
  rsp_mult mult_1 (.clk(clk), .a(operand_a1), .b(operand_b1), .product(product_1));

  // ==========================================================================
  // Window sums
  // ==========================================================================

  logic signed [25:0] sum_i, sum_q;
  logic [42:0]        power;
  logic signed [43:0] lag_i, lag_q;
  logic [7:0]         end_pipe;

  always_ff @(posedge clk) begin
    end_pipe <= {end_pipe[6:0], window_end};
    if (rst || trigger) begin
      sum_i <= '0;
      sum_q <= '0;
      power <= '0;
      lag_i <= '0;
      lag_q <= '0;
    end else begin
      if (sample_take) begin
        sum_i <= sum_i + 26'(lp_i_r);
        sum_q <= sum_q + 26'(lp_q_r);
      end
      if (result_step[0]) power <= power + 43'(product_0) + 43'(product_1);
      if (result_step[1] && result_pair) lag_i <= lag_i + 44'(product_0) + 44'(product_1);
      if (result_step[2] && result_pair) lag_q <= lag_q + 44'(product_0) - 44'(product_1);
    end
  end

  // ==========================================================================
  // Frequency from the lag sum, then phase of the sum
  // ==========================================================================

  typedef enum logic [1:0] {IDLE, FREQUENCY, ANGLE} state_t;

  state_t             state;
  logic               cordic_start, cordic_done;
  logic signed [47:0] cordic_x, cordic_y;
  logic [15:0]        cordic_phase;
  logic               power_above;

  rsp_cordic #(.ATAN_FILE(ATAN_FILE)) cordic (
    .clk   (clk),
    .rst   (rst),
    .start (cordic_start),
    .x_in  (cordic_x),
    .y_in  (cordic_y),
    .done  (cordic_done),
    .phase (cordic_phase)
  );

  always_ff @(posedge clk) begin
    cordic_start <= 1'b0;
    done         <= 1'b0;
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (end_pipe[7]) begin
          cordic_x     <= 48'(lag_i);
          cordic_y     <= 48'(lag_q);
          cordic_start <= 1'b1;
          power_above  <= power[42:16] >= 27'(threshold_r);
          state        <= FREQUENCY;
        end

        FREQUENCY: if (cordic_done) begin
          burst_frequency <= cordic_phase;
          cordic_x        <= 48'(sum_i);
          cordic_y        <= 48'(sum_q);
          cordic_start    <= 1'b1;
          state           <= ANGLE;
        end

        ANGLE: if (cordic_done) begin
          burst_phase <= cordic_phase;
          burst_valid <= power_above;
          done        <= 1'b1;
          state       <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
