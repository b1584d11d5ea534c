// ============================================================================
// rsp_s_atan2.sv : pipelined vectoring CORDIC, 16-bit phase
// ============================================================================

// Same arithmetic as the front end's iterative CORDIC, one iteration per
// stage, because the refit needs the phase within 30 cycles.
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
  localparam int LATENCY    = ITERATIONS + 6;

  (* rom_style = "logic" *) logic [23:0] atan_table [ITERATIONS];

  initial $readmemh(ATAN_FILE, atan_table);

  // ==========================================================================
  // Normalize to a top bit at 21, rounding half up
  // ==========================================================================

  logic signed [47:0] x_1, y_1, x_2, y_2;
  logic [46:0]        magnitude_1;
  logic [5:0]         top_2;
  logic               zero_2;
  logic [5:0]         top;

  always_comb begin
    top = '0;
    for (int b = 0; b < 47; b++) if (magnitude_1[b]) top = 6'(b);
  end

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
  // Left half-plane and iterations
  // ==========================================================================

  logic signed [25:0] x_stage [ITERATIONS+1];
  logic signed [25:0] y_stage [ITERATIONS+1];
  logic [23:0]        z_stage [ITERATIONS+1];
  logic               zero_stage [ITERATIONS+1];

  always_ff @(posedge clk) begin
    x_stage[0]    <= x_4[25] ? -x_4 : x_4;
    y_stage[0]    <= x_4[25] ? -y_4 : y_4;
    z_stage[0]    <= x_4[25] ? 24'h800000 : 24'h000000;
    zero_stage[0] <= zero_4;
  end

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic signed [25:0] x_shift, y_shift;

    if (i == 0) begin : g_first
      assign x_shift = x_stage[i];
      assign y_shift = y_stage[i];
    end else begin : g_rest
      assign x_shift = 26'((27'(x_stage[i]) + (27'sd1 <<< (i - 1))) >>> i);
      assign y_shift = 26'((27'(y_stage[i]) + (27'sd1 <<< (i - 1))) >>> i);
    end

    always_ff @(posedge clk) begin
      if (!y_stage[i][25]) begin
        x_stage[i+1] <= x_stage[i] + y_shift;
        y_stage[i+1] <= y_stage[i] - x_shift;
        z_stage[i+1] <= z_stage[i] + atan_table[i];
      end else begin
        x_stage[i+1] <= x_stage[i] - y_shift;
        y_stage[i+1] <= y_stage[i] + x_shift;
        z_stage[i+1] <= z_stage[i] - atan_table[i];
      end
      zero_stage[i+1] <= zero_stage[i];
    end
  end

  // ==========================================================================
  // Phase, rounded to 16 bits
  // ==========================================================================

  logic [15:0] z_round;

  assign z_round = 16'((z_stage[ITERATIONS] + 24'd128) >> 8);

  always_ff @(posedge clk) begin
    out_phase <= zero_stage[ITERATIONS] ? 16'd0 : z_round;
  end

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
