// ============================================================================
// rsp_s_spectral_divide.sv : serial rounded divide, one quotient bit a cycle
// ============================================================================

// Same result as rsp_s_divider, round(N / D) saturated to QW bits and the
// saturated value for D = 0, in QW + 3 cycles on one subtractor.
module rsp_s_spectral_divide #(
  parameter int NW = 66,
  parameter int DW = 48,
  parameter int QW = 24
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic [NW-1:0] numerator,
  input  logic [DW-1:0] denominator,
  output logic          busy,
  output logic          done,
  output logic [QW-1:0] quotient
);

  // 2N / D to QW + 1 bits, the last one for rounding
  localparam int BITS = QW + 1;
  localparam int HIGH = NW + 1 - BITS;

  logic [NW:0]          dividend;
  logic [DW-1:0]        divisor;
  logic [DW:0]          remainder;
  logic [BITS-1:0]      result;
  logic                 overflow;
  logic                 running;
  logic [$clog2(BITS+1)-1:0] count;
  logic [DW+1:0]        trial;

  assign trial = {remainder, dividend[NW]} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        dividend  <= {numerator, 1'b0} << HIGH;
        divisor   <= denominator;
        remainder <= (DW+1)'({numerator, 1'b0} >> BITS);
        overflow  <= ({numerator, 1'b0} >> BITS) >= (NW+1)'(denominator);
        result    <= '0;
        count     <= '0;
        running   <= 1'b1;
      end else if (running) begin
        remainder <= trial[DW+1] ? {remainder[DW-1:0], dividend[NW]} : trial[DW:0];
        result    <= {result[BITS-2:0], !trial[DW+1]};
        dividend  <= dividend << 1;
        count     <= count + 1'b1;
        if (count == ($clog2(BITS+1))'(BITS - 1)) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  logic [BITS:0] rounded;

  assign busy     = running;
  assign rounded  = ({1'b0, result} + 1'b1) >> 1;
  assign quotient = (overflow || rounded[QW]) ? '1 : rounded[QW-1:0];

endmodule
