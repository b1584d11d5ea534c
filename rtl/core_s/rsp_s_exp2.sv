// ============================================================================
// rsp_s_exp2.sv : 2**-v by table and interpolation
// ============================================================================

module rsp_s_exp2 #(
  parameter TABLE_FILE = "rtl/tables/s_exp2.hex"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [19:0] in_value,
  output logic        out_valid,
  output logic [16:0] out_value
);

  localparam int LATENCY = 6;

  // ==========================================================================
  // Table in one DP16KD, both ports read
  // ==========================================================================

  logic [17:0] exp_rom [1024];

  initial $readmemh(TABLE_FILE, exp_rom);

  logic [9:0]  index, index_next;
  logic [17:0] low_1, high_1;

  assign index      = in_value[13:4];
  assign index_next = index + 1'b1;

  always_ff @(posedge clk) begin
    low_1  <= exp_rom[index];
    high_1 <= exp_rom[index_next];
  end

  // ==========================================================================
  // Interpolation and shift
  // ==========================================================================

  logic [5:0]         whole_1, whole_2, whole_3, whole_4;
  logic [3:0]         step_1, step_2;
  logic               last_1;
  logic [17:0]        low_2, low_3;
  logic signed [8:0]  difference_2;
  logic signed [12:0] product_3;
  logic [17:0]        mantissa_4;
  logic [4:0]         shift_5;
  logic [18:0]        rounded_5;
  logic [17:0]        shifted;

  always_ff @(posedge clk) begin
    whole_1 <= in_value[19:14];
    step_1  <= in_value[3:0];
    last_1  <= &index;

    // T[1024] = 65,536 is not in the table; differences lie in -90 .. -44
    difference_2 <= 9'(signed'({1'b0, last_1 ? 18'd65536 : high_1}) - signed'({1'b0, low_1}));
    low_2        <= low_1;
    whole_2      <= whole_1;
    step_2       <= step_1;

    // 9 x 4 bits by shift and add, so no multiplier is inferred
    product_3 <= (step_2[0] ? 13'(difference_2)       : 13'sd0)
               + (step_2[1] ? 13'(difference_2) <<< 1 : 13'sd0)
               + (step_2[2] ? 13'(difference_2) <<< 2 : 13'sd0)
               + (step_2[3] ? 13'(difference_2) <<< 3 : 13'sd0);
    low_3     <= low_2;
    whole_3   <= whole_2;

    mantissa_4 <= 18'(signed'({1'b0, low_3}) + ((19'(product_3) + 19'sd8) >>> 4));
    whole_4    <= whole_3;

    shift_5   <= whole_4 > 6'd19 ? 5'd19 : whole_4[4:0];
    rounded_5 <= whole_4 == 6'd0 ? {1'b0, mantissa_4}
                                 : 19'(mantissa_4) + (19'd1 << (whole_4 > 6'd19 ? 5'd18 : whole_4[4:0] - 1'b1));

    out_value <= shifted > 18'd131071 ? 17'd131071 : shifted[16:0];
  end

  assign shifted = 18'(rounded_5 >> shift_5);

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
