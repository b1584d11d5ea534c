// ============================================================================
// fifo_packet.sv : packet FIFO between two clock domains
// ============================================================================

// Words become visible to the reader only when their packet is committed,
// so an aborted packet leaves no trace. A commit or an abort closes the
// words written in earlier cycles, and a word written in the same cycle
// opens the next packet. Each packet carries one info entry,
// which is published in the same cycle as its words. The two pointers are
// synchronized separately and can arrive one cycle apart, so a reader must
// check rd_level before it starts on a packet that must not underrun. Each
// synchronized pointer is converted to binary in a register stage of its
// own, so the flags lag by one more cycle and stay conservative.
//
// A reset from the read side empties the FIFO under a writer that may be
// in the middle of a packet. The rest of that packet is then taken and
// dropped, and its commit acts as an abort, so no packet leaves with its
// head missing. wr_rst must be the writer's own reset, which ends its
// packet by itself.

module fifo_packet #(
  parameter int DATA_WIDTH         = 36,
  parameter int ADDRESS_WIDTH      = 9,
  parameter int INFO_WIDTH         = 64,
  parameter int INFO_ADDRESS_WIDTH = 4
) (
  input  logic                    wr_clk,
  input  logic                    wr_rst,
  input  logic                    wr_valid,
  output logic                    wr_ready,
  input  logic [DATA_WIDTH-1:0]   wr_data,
  input  logic                    wr_commit,
  input  logic                    wr_abort,
  input  logic [INFO_WIDTH-1:0]   wr_info,
  output logic                    wr_info_ready,
  output logic                    wr_in_reset,

  input  logic                    rd_clk,
  input  logic                    rd_rst,
  output logic                    rd_info_valid,
  input  logic                    rd_info_ready,
  output logic [INFO_WIDTH-1:0]   rd_info,
  output logic                    rd_valid,
  input  logic                    rd_ready,
  output logic [DATA_WIDTH-1:0]   rd_data,
  output logic [ADDRESS_WIDTH:0]  rd_level,
  output logic                    rd_in_reset
);

  localparam int DEPTH      = 1 << ADDRESS_WIDTH;
  localparam int PW         = ADDRESS_WIDTH + 1;
  localparam int INFO_DEPTH = 1 << INFO_ADDRESS_WIDTH;
  localparam int IW         = INFO_ADDRESS_WIDTH + 1;

  function automatic logic [PW-1:0] data_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // Each bit is the parity of the gray bits at and above it, written as
  // a reduction per bit so that synthesis builds trees, not a chain.
  function automatic logic [PW-1:0] data_binary(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    for (int i = 0; i < PW; i++)
      b[i] = ^(g >> i);
    return b;
  endfunction

  function automatic logic [IW-1:0] info_gray(input logic [IW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [IW-1:0] info_binary(input logic [IW-1:0] g);
    logic [IW-1:0] b;
    for (int i = 0; i < IW; i++)
      b[i] = ^(g >> i);
    return b;
  endfunction

  logic [DATA_WIDTH-1:0] memory [DEPTH];
  logic [INFO_WIDTH-1:0] info_memory [INFO_DEPTH];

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

  logic [PW-1:0] read_binary, read_gray;
  logic [IW-1:0] info_read_binary, info_read_gray;
  logic [PW-1:0] open_binary, commit_binary, commit_gray;
  logic [IW-1:0] info_write_binary, info_write_gray;
  logic [PW-1:0] read_gray_at_w0 = '0, read_gray_at_w = '0, read_binary_at_w = '0;
  logic [IW-1:0] info_read_gray_at_w0 = '0, info_read_gray_at_w = '0, info_read_binary_at_w = '0;
  logic [PW-1:0] used;
  logic [IW-1:0] info_used;
  logic          write_accept;
  logic          commit_accept;
  logic          drop;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic          packet_open = 1'b0;
  logic          packet_cut  = 1'b0;

  // The ready flags are registered with a margin of one entry, which covers
  // the one write or commit that can happen in the cycle they lag. They take
  // the in-reset flag a cycle late as well, so a writer's commit logic
  // starts from registers. In the first cycle of a reset a writer can still
  // be ready. Its write or commit in that cycle is cleared with the
  // pointers, as one a cycle earlier would be, and the info and data
  // pointers always clear together. A reset lasts at least two cycles, so a
  // word taken in its first cycle is marked cut in the second and its packet
  // is dropped at commit. The flags rise a cycle after the pointers leave
  // reset.
  logic info_open = 1'b0, data_open = 1'b0;

  assign used          = open_binary - read_binary_at_w;
  assign info_used     = info_write_binary - info_read_binary_at_w;
  assign wr_info_ready = info_open;
  assign wr_ready      = data_open;
  assign write_accept  = wr_valid && wr_ready;
  assign commit_accept = wr_commit && wr_info_ready && !packet_cut;
  assign drop          = wr_abort || (wr_commit && packet_cut);

  always_ff @(posedge wr_clk) begin
    info_open <= !wr_in_reset && info_used <= IW'(INFO_DEPTH - 2);
    data_open <= !wr_in_reset && info_used <= IW'(INFO_DEPTH - 2) && used <= PW'(DEPTH - 2);
  end
  assign write_address = drop ? commit_binary[ADDRESS_WIDTH-1:0] : open_binary[ADDRESS_WIDTH-1:0];

  // Packet of the writer cut by a reset from the read side
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      packet_open <= 1'b0;
      packet_cut  <= 1'b0;
    end else if (wr_commit || wr_abort) begin
      packet_open <= write_accept;
      packet_cut  <= 1'b0;
    end else begin
      packet_open <= packet_open || write_accept;
      packet_cut  <= packet_cut || (wr_in_reset && packet_open);
    end
  end

  always_ff @(posedge wr_clk) begin
    read_gray_at_w0       <= read_gray;
    read_gray_at_w        <= read_gray_at_w0;
    read_binary_at_w      <= data_binary(read_gray_at_w);
    info_read_gray_at_w0  <= info_read_gray;
    info_read_gray_at_w   <= info_read_gray_at_w0;
    info_read_binary_at_w <= info_binary(info_read_gray_at_w);

    if (write_accept)
      memory[write_address] <= wr_data;
    if (commit_accept)
      info_memory[info_write_binary[INFO_ADDRESS_WIDTH-1:0]] <= wr_info;

    if (wr_in_reset) begin
      open_binary       <= '0;
      commit_binary     <= '0;
      commit_gray       <= '0;
      info_write_binary <= '0;
      info_write_gray   <= '0;
    end else if (drop) begin
      open_binary <= commit_binary + PW'(write_accept);
    end else begin
      open_binary <= open_binary + PW'(write_accept);
      if (commit_accept) begin
        commit_binary     <= open_binary;
        commit_gray       <= data_gray(open_binary);
        info_write_binary <= info_write_binary + 1'b1;
        info_write_gray   <= info_gray(info_write_binary + 1'b1);
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [PW-1:0] commit_gray_at_r0 = '0, commit_gray_at_r = '0, commit_binary_at_r = '0;
  logic [IW-1:0] info_write_gray_at_r0 = '0, info_write_gray_at_r = '0, info_write_binary_at_r = '0;
  logic          read_fetch;

  assign rd_level      = commit_binary_at_r - read_binary;
  assign rd_info_valid = !rd_in_reset && (info_write_binary_at_r != info_read_binary);
  assign rd_info       = info_memory[info_read_binary[INFO_ADDRESS_WIDTH-1:0]];
  assign read_fetch    = !rd_in_reset && (commit_binary_at_r != read_binary) && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk) begin
    commit_gray_at_r0      <= commit_gray;
    commit_gray_at_r       <= commit_gray_at_r0;
    commit_binary_at_r     <= data_binary(commit_gray_at_r);
    info_write_gray_at_r0  <= info_write_gray;
    info_write_gray_at_r   <= info_write_gray_at_r0;
    info_write_binary_at_r <= info_binary(info_write_gray_at_r);

    if (read_fetch)
      rd_data <= memory[read_binary[ADDRESS_WIDTH-1:0]];

    if (rd_in_reset) begin
      read_binary           <= '0;
      read_gray <= '0;
      info_read_binary      <= '0;
      info_read_gray        <= '0;
      rd_valid              <= 1'b0;
    end else begin
      if (read_fetch) begin
        read_binary           <= read_binary + 1'b1;
        read_gray <= data_gray(read_binary + 1'b1);
      end
      if (read_fetch)
        rd_valid <= 1'b1;
      else if (rd_ready)
        rd_valid <= 1'b0;
      if (rd_info_valid && rd_info_ready) begin
        info_read_binary <= info_read_binary + 1'b1;
        info_read_gray   <= info_gray(info_read_binary + 1'b1);
      end
    end
  end

endmodule
