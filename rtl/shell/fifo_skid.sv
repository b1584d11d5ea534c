// ============================================================================
// fifo_skid.sv : two-entry register slice with a registered ready
// ============================================================================

module fifo_skid #(
  parameter int WIDTH = 39
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare;

  assign in_ready = !spare_valid && !rst && !flush;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_ready || !out_valid) begin
      if (spare_valid) begin
        out_data    <= spare;
        out_valid   <= 1'b1;
        spare_valid <= 1'b0;
      end else begin
        out_data  <= in_data;
        out_valid <= in_valid;
      end
    end else if (in_valid && in_ready) begin
      spare       <= in_data;
      spare_valid <= 1'b1;
    end
  end

endmodule
