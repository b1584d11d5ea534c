// ============================================================================
// rsp_s_vector_shift.sv : pipelined shift with half-up rounding
// ============================================================================

// Both directions are formed as ((2 in) shifted + 1) >>> 1, which is the
// left shift exactly and the right shift rounded half up, so the rounding
// bit needs no select.
module rsp_s_vector_shift #(
  parameter int  IN_WIDTH  = 20,
  parameter int  OUT_WIDTH = 19,
  parameter bit  LEFT      = 1'b1
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  in,
  input  logic                        left,
  input  logic [4:0]                  count,
  output logic signed [OUT_WIDTH-1:0] out
);

  localparam int WIDTH = (IN_WIDTH > OUT_WIDTH ? IN_WIDTH : OUT_WIDTH) + 1;

  logic signed [WIDTH-1:0] doubled, coarse, fine;
  logic                    left_1;
  logic [2:0]              fine_count;

  assign doubled = WIDTH'({in, 1'b0});

  // ==========================================================================
  // Coarse and fine steps
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (LEFT && left) coarse <= doubled <<< {count[4:3], 3'd0};
    else              coarse <= doubled >>> {count[4:3], 3'd0};
    fine_count <= count[2:0];
    left_1     <= LEFT && left;

    if (left_1) fine <= coarse <<< fine_count;
    else        fine <= coarse >>> fine_count;
  end

  // ==========================================================================
  // Rounding bit
  // ==========================================================================

  logic signed [WIDTH-1:0] rounded;

  assign rounded = fine + WIDTH'(1);

  always_ff @(posedge clk)
    out <= OUT_WIDTH'(rounded >>> 1);

endmodule
