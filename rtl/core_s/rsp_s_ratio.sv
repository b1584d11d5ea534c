// ============================================================================
// rsp_s_ratio.sv : ratio of two dot products per polarization
// ============================================================================

module rsp_s_ratio (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic signed [47:0] numerator_h,
  input  logic signed [47:0] numerator_v,
  input  logic signed [9:0]  numerator_exp,
  input  logic signed [47:0] denominator_h,
  input  logic signed [47:0] denominator_v,
  input  logic signed [9:0]  denominator_exp,

  output logic               done,
  output logic [17:0]        q_h,
  output logic [17:0]        q_v,
  output logic signed [9:0]  x_h,
  output logic signed [9:0]  x_v
);

  localparam int QUOTIENT_BITS = 19;

  // ==========================================================================
  // Control: operands in, normalization, 19 quotient bits, result
  // ==========================================================================

  logic [4:0] stage;
  logic       running, finishing;
  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage     <= '0;
      running   <= 1'b0;
      finishing <= 1'b0;
      done      <= 1'b0;
    end else begin
      stage     <= {stage[3:0], start};
      finishing <= 1'b0;
      done      <= finishing && !start;
      if (start) running <= 1'b0;
      if (stage[4]) begin
        running <= 1'b1;
        count   <= '0;
      end else if (running) begin
        count <= count + 5'd1;
        if (count == 5'(QUOTIENT_BITS - 1)) begin
          running   <= 1'b0;
          finishing <= !start;
        end
      end
    end
  end

  logic signed [9:0] exponent_1;

  always_ff @(posedge clk)
    if (start) exponent_1 <= numerator_exp - denominator_exp;

  // ==========================================================================
  // Per polarization
  // ==========================================================================

  logic [17:0]       quotient [2];
  logic signed [9:0] exponent [2];

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    logic signed [47:0] numerator_1, denominator_1;
    logic               positive_2, positive_3, positive_4, positive_5, positive;
    logic [5:0]         top_n, top_d;
    logic               any_n, any_d;

    always_ff @(posedge clk)
      if (start) begin
        numerator_1   <= p == 0 ? numerator_h : numerator_v;
        denominator_1 <= p == 0 ? denominator_h : denominator_v;
      end

    // bit lengths, registered by groups inside the encoder
    rsp_s_top_bit #(.WIDTH(48), .INDEX_WIDTH(6), .REGISTERED(1'b1)) top_numerator (
      .clk, .value(numerator_1), .index(top_n), .any(any_n)
    );
    rsp_s_top_bit #(.WIDTH(48), .INDEX_WIDTH(6), .REGISTERED(1'b1)) top_denominator (
      .clk, .value(denominator_1), .index(top_d), .any(any_d)
    );

    logic [5:0]        shift_n_3, shift_d_3;
    logic [47:0]       numerator_4, denominator_4;
    logic [47:0]       numerator_5;
    logic [47:17]      denominator_5;
    logic signed [9:0] exponent_3, exponent_4, exponent_5;

    // top bit of each operand moved to bit 47, the operands held from start
    always_ff @(posedge clk) begin
      positive_2    <= !numerator_1[47] && numerator_1 != '0 && !denominator_1[47] && denominator_1 != '0;

      shift_n_3     <= 6'd47 - top_n;
      shift_d_3     <= 6'd47 - top_d;
      exponent_3    <= exponent_1 + 10'(signed'({1'b0, top_n})) - 10'(signed'({1'b0, top_d})) - 10'sd17;
      positive_3    <= positive_2;

      numerator_4   <= numerator_1 << {shift_n_3[5:3], 3'd0};
      denominator_4 <= denominator_1 << {shift_d_3[5:3], 3'd0};
      exponent_4    <= exponent_3;
      positive_4    <= positive_3;

      numerator_5   <= numerator_4 << shift_n_3[2:0];
      denominator_5 <= 31'((denominator_4 << shift_d_3[2:0]) >> 17);
      exponent_5    <= exponent_4;
      positive_5    <= positive_4;
    end

    // N' = N_47 >> 1 exactly, D' = r(D_47, 18), so the quotient of 2 N' by D'
    // starts from the remainder (2 N') >> 19 = N_47 >> 19, below D'
    logic [18:0] dividend;
    logic [30:0] divisor;
    logic [29:0] remainder;
    logic [31:0] trial;
    logic [18:0]       bits;
    logic signed [9:0] exponent_6;

    assign trial = {1'b0, remainder, dividend[18]} - {1'b0, divisor};

    always_ff @(posedge clk) begin
      if (stage[4]) begin
        dividend  <= numerator_5[18:0];
        divisor   <= 31'(denominator_5[47:18]) + 31'(denominator_5[17]);
        remainder <= 30'(numerator_5[47:19]);
        bits      <= '0;
        positive   <= positive_5;
        exponent_6 <= exponent_5;
      end else if (running) begin
        remainder <= trial[31] ? {remainder[28:0], dividend[18]} : trial[29:0];
        dividend  <= dividend << 1;
        bits      <= {bits[17:0], !trial[31]};
      end
    end

    logic [18:0] rounded;

    assign rounded = 19'(({1'b0, bits} + 20'd1) >> 1);

    always_ff @(posedge clk)
      if (finishing && !start) begin
        quotient[p] <= !positive ? 18'd0 : rounded[18] ? 18'h3ffff : rounded[17:0];
        exponent[p] <= positive ? exponent_6 : 10'sd0;
      end

    logic unused_ok;
    assign unused_ok = ^{any_n, any_d, trial[30]};
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  assign q_h = quotient[0];
  assign q_v = quotient[1];
  assign x_h = exponent[0];
  assign x_v = exponent[1];

endmodule
