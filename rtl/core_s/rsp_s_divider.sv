// ============================================================================
// rsp_s_divider.sv : pipelined restoring divider, rounded quotient
// ============================================================================

module rsp_s_divider #(
  parameter int NW = 32,
  parameter int DW = 24,
  parameter int QW = 24
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          in_valid,
  input  logic [NW-1:0] in_numerator,
  input  logic [DW-1:0] in_denominator,
  output logic          out_valid,
  output logic [QW-1:0] out_quotient
);

  localparam int STAGES = QW + 1;

  // ==========================================================================
  // Overflow check and first remainder, N >> QW
  // ==========================================================================

  logic [DW:0]   remainder [STAGES+1];
  logic [DW-1:0] divisor   [STAGES+1];
  logic [QW:0]   dividend  [STAGES+1];
  logic [QW:0]   quotient  [STAGES+1];
  logic          overflow  [STAGES+1];
  logic [STAGES+1:0] valid_pipe;

  logic [NW-1:0] high_part;

  assign high_part = in_numerator >> QW;

  always_ff @(posedge clk) begin
    overflow[0]  <= high_part >= NW'(in_denominator);
    remainder[0] <= (DW+1)'(high_part);
    divisor[0]   <= in_denominator;
    dividend[0]  <= {in_numerator[QW-1:0], 1'b0};
    quotient[0]  <= '0;
  end

  // ==========================================================================
  // One quotient bit per stage
  // ==========================================================================

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [DW+1:0] shifted;
    logic [DW+1:0] trial;

    assign shifted = {remainder[s], dividend[s][QW]};
    assign trial   = shifted - {2'b00, divisor[s]};

    always_ff @(posedge clk) begin
      remainder[s+1] <= trial[DW+1] ? shifted[DW:0] : trial[DW:0];
      quotient[s+1]  <= {quotient[s][QW-1:0], ~trial[DW+1]};
      dividend[s+1]  <= dividend[s] << 1;
      divisor[s+1]   <= divisor[s];
      overflow[s+1]  <= overflow[s];
    end
  end

  // ==========================================================================
  // Round half up and saturate
  // ==========================================================================

  logic [QW+1:0] rounded;

  assign rounded = ({1'b0, quotient[STAGES]} + 1'b1) >> 1;

  always_ff @(posedge clk) begin
    out_quotient <= (overflow[STAGES] || rounded[QW]) ? '1 : rounded[QW-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[STAGES:0], in_valid};
  end

  assign out_valid = valid_pipe[STAGES+1];

endmodule
