// ============================================================================
// rsp_s_atan2.sv : vectoring CORDIC, 16-bit phase in 60 cycles
// ============================================================================

// Same arithmetic as the front end's CORDIC in three cycles per iteration
// (round, shift, update), because the refit needs the phase within 70
// cycles. A new argument may follow every 60 cycles.
module rsp_s_atan2 #(
  parameter ATAN_FILE = "rtl/tables/fe_cordic_atan.hex"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [47:0] in_x,
  input  logic signed [47:0] in_y,
  output logic               out_valid,
  output logic [15:0]        out_phase
);

  localparam int ITERATIONS = 18;
  localparam int LATENCY    = 3 * ITERATIONS + 6;

  (* rom_style = "logic" *) logic [23:0] atan_table [ITERATIONS];

  initial $readmemh(ATAN_FILE, atan_table);

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // ==========================================================================
  // Normalize to a top bit at 21, rounding half up
  // ==========================================================================

  logic signed [47:0] x_1, y_1, x_2, y_2;
  logic [46:0]        magnitude_1;
  logic [5:0]         top_2;
  logic               zero_2;
  logic [5:0]         top;

  logic any_unused;

  rsp_s_top_bit #(.WIDTH(47), .INDEX_WIDTH(6)) top_bit (.clk, .value(magnitude_1), .index(top), .any(any_unused));

  logic signed [47:0] rounding_2;
  logic signed [48:0] x_3, y_3;
  logic [5:0]         top_3;
  logic               zero_3, zero_4;
  logic signed [25:0] x_4, y_4;

  assign rounding_2 = top_2 > 6'd21 ? 48'sd1 <<< (top_2 - 6'd22) : 48'sd0;

  always_ff @(posedge clk) begin
    x_1         <= in_x;
    y_1         <= in_y;
    magnitude_1 <= 47'(in_x[47] ? -in_x : in_x) | 47'(in_y[47] ? -in_y : in_y);

    x_2    <= x_1;
    y_2    <= y_1;
    top_2  <= top;
    zero_2 <= magnitude_1 == '0;

    x_3    <= 49'(x_2) + 49'(rounding_2);
    y_3    <= 49'(y_2) + 49'(rounding_2);
    top_3  <= top_2;
    zero_3 <= zero_2;

    x_4    <= top_3 > 6'd21 ? 26'(x_3 >>> (top_3 - 6'd21)) : 26'(x_3 <<< (6'd21 - top_3));
    y_4    <= top_3 > 6'd21 ? 26'(y_3 >>> (top_3 - 6'd21)) : 26'(y_3 <<< (6'd21 - top_3));
    zero_4 <= zero_3;
  end

  // ==========================================================================
  // Left half-plane, then one iteration per cycle
  // ==========================================================================

  logic signed [25:0] x, y;
  logic [23:0]        z;
  logic               zero;
  logic [4:0]         step;
  logic               iterating;
  logic signed [25:0] x_shift, y_shift;

  // (v + 2**(i-1)) >> i, and v itself for i = 0: the rounding bit is a
  // one-hot register that moves up with the step
  logic [26:0]        half;
  logic signed [26:0] x_rounded, y_rounded;
  logic [1:0]         phase;

  logic valid_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4   <= 1'b0;
      iterating <= 1'b0;
    end else begin
      valid_4 <= valid_pipe[2];
      if (valid_4) begin
        iterating <= 1'b1;
      end else if (iterating && phase == 2'd2 && step == 5'(ITERATIONS - 1)) begin
        iterating <= 1'b0;
      end
    end

    if (valid_4) begin
      x     <= x_4[25] ? -x_4 : x_4;
      y     <= x_4[25] ? -y_4 : y_4;
      z     <= x_4[25] ? 24'h800000 : 24'h000000;
      zero  <= zero_4;
      step  <= '0;
      phase <= '0;
      half  <= '0;
    end else if (iterating) begin
      case (phase)
        2'd0: begin
          x_rounded <= 27'(x) + signed'(half);
          y_rounded <= 27'(y) + signed'(half);
          phase     <= 2'd1;
        end
        2'd1: begin
          x_shift <= 26'(x_rounded >>> step);
          y_shift <= 26'(y_rounded >>> step);
          phase   <= 2'd2;
        end
        default: begin
          if (!y[25]) begin
            x <= x + y_shift;
            y <= y - x_shift;
            z <= z + atan_table[step];
          end else begin
            x <= x - y_shift;
            y <= y + x_shift;
            z <= z - atan_table[step];
          end
          step  <= step + 5'd1;
          half  <= step == 5'd0 ? 27'd1 : half << 1;
          phase <= 2'd0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Phase, rounded to 16 bits
  // ==========================================================================

  logic [15:0] z_round;

  assign z_round = 16'((z + 24'd128) >> 8);

  logic finishing;

  always_ff @(posedge clk) begin
    finishing <= iterating && phase == 2'd2 && step == 5'(ITERATIONS - 1);
    if (finishing) out_phase <= zero ? 16'd0 : z_round;
  end


  logic unused_ok;
  assign unused_ok = any_unused;

endmodule
