// ============================================================================
// fifo_async.sv : gray-pointer FIFO between two clock domains
// ============================================================================

module fifo_async #(
  parameter int WIDTH         = 36,
  parameter int ADDRESS_WIDTH = 9
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst,
  input  logic                     wr_valid,
  output logic                     wr_ready,
  input  logic [WIDTH-1:0]         wr_data,
  output logic [ADDRESS_WIDTH:0]   wr_free,
  output logic                     wr_in_reset,

  input  logic                     rd_clk,
  input  logic                     rd_rst,
  output logic                     rd_valid,
  input  logic                     rd_ready,
  output logic [WIDTH-1:0]         rd_data,
  output logic [ADDRESS_WIDTH:0]   rd_level,
  output logic                     rd_in_reset
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;
  localparam int PW    = ADDRESS_WIDTH + 1;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [PW-1:0] write_binary, write_gray;
  logic [PW-1:0] read_binary, read_gray;
  logic [PW-1:0] read_gray_at_w0 = '0, read_gray_at_w = '0, read_binary_at_w = '0;
  logic [PW-1:0] write_gray_at_r0 = '0, write_gray_at_r = '0, write_binary_at_r = '0;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // Each bit is the parity of the gray bits at and above it, written as
  // a reduction per bit so that synthesis builds trees, not a chain.
  function automatic logic [PW-1:0] to_binary(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    for (int i = 0; i < PW; i++)
      b[i] = ^(g >> i);
    return b;
  endfunction

  fifo_reset_bridge reset_bridge (
    .a_clk      (wr_clk),
    .a_rst      (wr_rst),
    .b_clk      (rd_clk),
    .b_rst      (rd_rst),
    .a_in_reset (wr_in_reset),
    .b_in_reset (rd_in_reset)
  );

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic          write_accept;

  // The synchronized pointer is converted to binary in a register stage of
  // its own. It only ever lags, which makes the flags conservative.
  assign wr_free          = PW'(DEPTH) - (write_binary - read_binary_at_w);
  assign wr_ready         = !wr_in_reset && (wr_free != '0);
  assign write_accept     = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    read_gray_at_w0  <= read_gray;
    read_gray_at_w   <= read_gray_at_w0;
    read_binary_at_w <= to_binary(read_gray_at_w);

    if (write_accept)
      memory[write_binary[ADDRESS_WIDTH-1:0]] <= wr_data;

    if (wr_in_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic          read_fetch;

  assign rd_level          = write_binary_at_r - read_binary;
  assign read_fetch        = !rd_in_reset && (write_binary_at_r != read_binary) && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk) begin
    write_gray_at_r0  <= write_gray;
    write_gray_at_r   <= write_gray_at_r0;
    write_binary_at_r <= to_binary(write_gray_at_r);

    if (read_fetch)
      rd_data <= memory[read_binary[ADDRESS_WIDTH-1:0]];

    if (rd_in_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
      rd_valid    <= 1'b0;
    end else begin
      if (read_fetch) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= to_gray(read_binary + 1'b1);
      end
      if (read_fetch)
        rd_valid <= 1'b1;
      else if (rd_ready)
        rd_valid <= 1'b0;
    end
  end

endmodule
