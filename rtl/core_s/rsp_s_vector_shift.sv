// ============================================================================
// rsp_s_vector_shift.sv : pipelined right shift with half-up rounding
// ============================================================================

// The count (0 to 19) and the zero flag are decoded with the pass. The
// doubled input is shifted and then halved with a rounding one, which
// rounds half up and passes a count of 0 unchanged.
module rsp_s_vector_shift #(
  parameter int IN_WIDTH  = 19,
  parameter int OUT_WIDTH = 19
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  in,
  input  logic [4:0]                  count,
  input  logic                        zero,
  output logic signed [OUT_WIDTH-1:0] out
);

  localparam int WIDTH = (IN_WIDTH > OUT_WIDTH ? IN_WIDTH : OUT_WIDTH) + 1;

  logic signed [WIDTH-1:0] coarse, fine;
  logic [1:0]              fine_count;
  logic                    zero_1;

  // ==========================================================================
  // Coarse and fine steps
  // ==========================================================================

  always_ff @(posedge clk) begin
    coarse     <= $signed({in, 1'b0}) >>> {count[4:2], 2'b00};
    fine_count <= count[1:0];
    zero_1     <= zero;
    if (zero_1) fine <= '0;
    else        fine <= coarse >>> fine_count;
  end

  // ==========================================================================
  // Rounding bit
  // ==========================================================================

  logic signed [WIDTH-1:0] rounded;

  assign rounded = fine + WIDTH'(1);

  always_ff @(posedge clk) out <= OUT_WIDTH'(rounded >>> 1);

endmodule
