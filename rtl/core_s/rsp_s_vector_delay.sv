// ============================================================================
// rsp_s_vector_delay.sv : fixed delay line in distributed RAM
// ============================================================================

module rsp_s_vector_delay #(
  parameter int WIDTH = 8,
  parameter int DELAY = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // A word written now is read DELAY - 1 cycles later and registered, so
  // the line holds DELAY - 1 words in RAM and one in the output register.
  localparam int DEPTH = 16;

  logic [WIDTH-1:0] line [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;

  initial write_pointer = '0;

  assign read_pointer = write_pointer - 4'(DELAY - 1);

  always_ff @(posedge clk) begin
    line[write_pointer] <= in;
    write_pointer       <= write_pointer + 4'd1;
    out                 <= line[read_pointer];
  end

endmodule
