// ============================================================================
// fifo_snapshot.sv : repeated handshake copy of a static setting
// ============================================================================

// The source keeps offering a fresh copy through a four-phase handshake, so
// the destination follows a setting within about ten cycles of the slower
// clock. The destination copy is zero while either side is in reset.

module fifo_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_value,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_value
);

  logic             src_in_reset, dst_in_reset;
  logic             request, acknowledge;
  logic [WIDTH-1:0] held;
  logic [1:0]       request_at_dst     = '0;
  logic [1:0]       acknowledge_at_src = '0;

  fifo_reset_bridge reset_bridge (
    .a_clk      (src_clk),
    .a_rst      (src_rst),
    .b_clk      (dst_clk),
    .b_rst      (dst_rst),
    .a_in_reset (src_in_reset),
    .b_in_reset (dst_in_reset)
  );

  always_ff @(posedge src_clk) begin
    acknowledge_at_src <= {acknowledge_at_src[0], acknowledge};
    if (src_in_reset) begin
      request <= 1'b0;
    end else if (!request && !acknowledge_at_src[1]) begin
      request <= 1'b1;
      held    <= src_value;
    end else if (request && acknowledge_at_src[1]) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge dst_clk) begin
    request_at_dst <= {request_at_dst[0], request};
    if (dst_in_reset) begin
      acknowledge <= 1'b0;
      dst_value   <= '0;
    end else begin
      acknowledge <= request_at_dst[1];
      if (request_at_dst[1] && !acknowledge)
        dst_value <= held;
    end
  end

endmodule
