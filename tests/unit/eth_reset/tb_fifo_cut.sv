// ============================================================================
// tb_fifo_cut.sv : packet FIFO across random one-sided resets
// ============================================================================

`timescale 1ns / 1ps
module tb_fifo_cut;
  `include "tb_report.svh"
  parameter real WR_HALF = 4.0;
  parameter real RD_HALF = 10.0;
  parameter int  TRIALS  = 400;

  logic wr_clk = 0, rd_clk = 0;
  always #(WR_HALF) wr_clk = ~wr_clk;
  always #(RD_HALF) rd_clk = ~rd_clk;

  logic wr_rst = 1, rd_rst = 1;
  logic wr_valid, wr_ready, wr_commit, wr_abort, wr_info_ready, wr_in_reset;
  logic [31:0] wr_data;
  logic [31:0] wr_info;
  logic rd_info_valid, rd_info_ready, rd_valid, rd_ready, rd_in_reset;
  logic [31:0] rd_info, rd_data;
  logic [6:0] rd_level;

  fifo_packet #(.DATA_WIDTH(32), .ADDRESS_WIDTH(6), .INFO_WIDTH(32), .INFO_ADDRESS_WIDTH(3)) dut (.*);

  // per packet id: 1 committed by the writer, 2 aborted, 3 received
  byte   state [int];
  realtime start_time [int];
  realtime reset_end = 0;
  int    committed_in_reset = 0, received = 0, lost = 0, cut_at_reader = 0;

  // Writer
  logic [15:0] w_id = 0;
  logic [4:0]  w_len = 3, w_index = 0;
  logic        w_abort_this = 0, w_gap = 0, w_pause = 0;
  logic        w_idle, w_closing;
  assign w_idle    = w_pause && w_index == 0;
  assign w_closing = !w_idle && w_index == w_len;
  assign wr_valid  = !w_idle && !w_closing && !w_gap;
  assign wr_data   = {w_id, 11'd0, w_index};
  assign wr_info   = {w_id, 11'd0, w_len};
  assign wr_commit = w_closing && !w_abort_this && wr_info_ready;
  assign wr_abort  = w_closing && w_abort_this;

  always_ff @(posedge wr_clk) begin
    w_gap <= ($urandom % 4) == 0;
    if (wr_rst) begin
      w_id <= w_id + 1; w_index <= 0; w_len <= 5'($urandom % 9); w_abort_this <= ($urandom % 8) == 0;
    end else if (wr_commit || wr_abort) begin
      if (wr_commit) begin
        state[w_id] = 1;
        if (w_len == 0) start_time[w_id] = $realtime;
        if (wr_in_reset) committed_in_reset++;
      end else state[w_id] = 2;
      w_id <= w_id + 1; w_index <= 0; w_len <= 5'($urandom % 9); w_abort_this <= ($urandom % 8) == 0;
    end else if (wr_valid && wr_ready) begin
      if (w_index == 0) start_time[w_id] = $realtime;
      w_index <= w_index + 1;
    end
  end

  // Reader
  logic r_idle = 1, r_pace = 0;
  logic [15:0] r_id, r_last = 0;
  logic [4:0]  r_len, r_index;
  bit          r_any = 0;
  assign rd_info_ready = r_idle && rd_info_valid;
  assign rd_ready      = !r_idle && r_pace;

  always_ff @(posedge rd_clk) begin
    r_pace <= ($urandom % 3) != 0;
    if (rd_rst || rd_in_reset) begin
      if (!r_idle) cut_at_reader++;
      r_idle <= 1;
    end else if (r_idle && rd_info_valid) begin
      check(state.exists(rd_info[31:16]) && state[rd_info[31:16]] == 1,
            $sformatf("packet %0d published, writer state %0d", rd_info[31:16],
                      state.exists(rd_info[31:16]) ? state[rd_info[31:16]] : 0));
      check(!r_any || rd_info[31:16] > r_last, $sformatf("packet %0d after %0d", rd_info[31:16], r_last));
      r_any = 1; r_last = rd_info[31:16];
      r_id <= rd_info[31:16]; r_len <= rd_info[4:0]; r_index <= 0;
      if (rd_info[4:0] == 0) begin state[rd_info[31:16]] = 3; received++; end
      else r_idle <= 0;
    end else if (!r_idle && rd_valid && rd_ready) begin
      check(rd_data == {r_id, 11'd0, r_index},
            $sformatf("packet %0d word %0d reads %08h", r_id, r_index, rd_data));
      r_index <= r_index + 1;
      if (r_index + 1 == r_len) begin r_idle <= 1; state[r_id] = 3; received++; end
    end
  end

  // Packets committed after the last reset ended must all arrive
  task automatic settle_and_check(input string label);
    w_pause = 1;
    repeat (400) @(posedge rd_clk);
    foreach (state[id])
      if (state[id] == 1) begin
        if (start_time[id] >= reset_end)
          check(0, $sformatf("%s: packet %0d started at %0t after the reset, never read", label, id, start_time[id]));
        else lost++;
        state[id] = 4;
      end
    check(rd_level == 0 && !rd_info_valid, $sformatf("%s: FIFO not empty after the drain", label));
    w_pause = 0;
  endtask

  task automatic wait_out_of_reset();
    do @(posedge wr_clk); while (wr_in_reset || rd_in_reset);
    reset_end = $realtime;
  endtask

  initial begin
    repeat (4) @(posedge rd_clk);
    #1 wr_rst = 0; rd_rst = 0;
    wait_out_of_reset();
    for (int t = 0; t < TRIALS; t++) begin
      int side, width;
      side  = $urandom % 2;
      width = 1 + $urandom % 3;
      repeat (20 + $urandom % 200) @(posedge wr_clk);
      if (side == 0) begin
        @(posedge rd_clk); #1 rd_rst = 1; repeat (width) @(posedge rd_clk); #1 rd_rst = 0;
      end else begin
        @(posedge wr_clk); #1 wr_rst = 1; repeat (width) @(posedge wr_clk); #1 wr_rst = 0;
      end
      wait_out_of_reset();
      repeat (100 + $urandom % 200) @(posedge wr_clk);
      settle_and_check($sformatf("trial %0d (%s reset, %0d cycles)", t, side ? "write" : "read", width));
    end
    check(received > TRIALS * 10, $sformatf("only %0d packets received", received));
    $display("%0d packets received, %0d lost to resets, %0d cut at the reader, %0d committed in a reset cycle",
             received, lost, cut_at_reader, committed_in_reset);
    finish_report();
  end
endmodule
