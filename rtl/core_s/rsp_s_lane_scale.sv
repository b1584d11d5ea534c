// ============================================================================
// rsp_s_lane_scale.sv : block normalization of one field on read
// ============================================================================

module rsp_s_lane_scale #(
  parameter int RIGHT    = 4,
  parameter int IN_WIDTH = 20
) (
  input  logic               clk,
  input  logic signed [19:0] in,
  input  logic [4:0]         amount,
  input  logic               clear,
  output logic signed [18:0] out
);

  localparam int COARSE = 19 + RIGHT;

  logic signed [IN_WIDTH-1:0] field;
  logic signed [COARSE-1:0]   coarse;
  logic [1:0]                 fine_count;

  assign field = in[IN_WIDTH-1:0];

  if (IN_WIDTH < 20) begin : g_high
    logic unused_high;
    assign unused_high = ^in[19:IN_WIDTH];
  end

  // A shift s of -RIGHT to 16 enters as amount = s + RIGHT, a left shift
  // before the fixed rounding of RIGHT bits, so both directions share one
  // shifter. Only the low IN_WIDTH bits of the field are taken, which holds
  // every word of a slot that the port reads.
  always_ff @(posedge clk) begin
    if (clear) coarse <= '0;
    else       coarse <= COARSE'(field) <<< {amount[4:2], 2'b00};
    fine_count <= amount[1:0];
  end

  // ==========================================================================
  // Fine step and rounding
  // ==========================================================================

  logic signed [19:0] fine;

  assign fine = 20'((coarse <<< fine_count) >>> (RIGHT - 1));

  always_ff @(posedge clk) out <= 19'((fine + 20'sd1) >>> 1);

endmodule
