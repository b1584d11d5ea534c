// ============================================================================
// tb_sram_model.sv : latency, byte writes and timing checks of the SRAM model
// ============================================================================

`timescale 1ns / 1ps

module tb_sram_model;

  `include "tb_report.svh"

  logic        clk = 1'b0;
  logic        cke_n = 1'b0, ce_n = 1'b1, we_n = 1'b1, adv_ld_n = 1'b0, oe_n = 1'b0;
  logic [3:0]  bw_n = 4'hF;
  logic [19:0] addr = '0;
  logic [35:0] write_value = '0;
  logic        write_drive = 1'b0;
  wire  [35:0] dq;

  assign dq = write_drive ? write_value : 36'bz;

  zbt_sram_model sram (.*);

  // 90 MHz clock, inputs launched after each edge
  always #5.555 clk = ~clk;

  real launch_ns = 2.0;

  task automatic command(input bit write, input logic [19:0] a, input logic [3:0] bytes_n = 4'h0);
    @(posedge clk);
    #(launch_ns);
    ce_n = 1'b0; adv_ld_n = 1'b0; we_n = !write; addr = a; bw_n = bytes_n;
  endtask

  task automatic idle();
    @(posedge clk);
    #(launch_ns);
    ce_n = 1'b1; adv_ld_n = 1'b0; we_n = 1'b1;
  endtask

  // Data phase of a write, two edges after its command
  int data_owner = 0;

  task automatic data_at(input int edges, input logic [35:0] value);
    fork
      begin
        automatic int self;
        repeat (edges) @(posedge clk);
        #(launch_ns);
        write_value = value; write_drive = 1'b1;
        data_owner++;
        self = data_owner;
        @(posedge clk);
        #(launch_ns);
        if (data_owner == self) write_drive = 1'b0;
      end
    join_none
  endtask

  // Read checker: a read sampled at edge e is captured at edge e+2
  bit          read_at   [2] = '{default: 0};
  logic [19:0] addr_at   [2];
  bit          checking  = 1'b1;

  always @(posedge clk) begin
    if (checking && read_at[1])
      check(dq === sram.peek(addr_at[1]),
            $sformatf("read 0x%05h gave 0x%09h, want 0x%09h", addr_at[1], dq, sram.peek(addr_at[1])));
    read_at[1] = read_at[0]; addr_at[1] = addr_at[0];
    read_at[0] = !ce_n && !adv_ld_n && we_n;
    addr_at[0] = addr;
  end

  logic [35:0] want;

  initial begin
    // Back-to-back writes, then reads of the same words
    for (int n = 0; n < 8; n++) begin
      data_at(3, 36'h1_0000_0000 + 36'(n) * 36'h1111);
      command(1'b1, 20'(n * 4099));
    end
    idle(); idle(); idle();
    for (int n = 0; n < 8; n++) begin
      check(sram.peek(n * 4099) == 36'h1_0000_0000 + 36'(n) * 36'h1111,
            $sformatf("write %0d stored 0x%09h", n, sram.peek(n * 4099)));
      command(1'b0, 20'(n * 4099));
    end
    idle(); idle(); idle(); idle();
    check(sram.reads == 8, $sformatf("%0d reads counted", sram.reads));

    // Write right after read, the turnaround the corner turn uses
    command(1'b0, 20'd4099);
    data_at(3, 36'hA_5A5A_5A5A);
    command(1'b1, 20'h00777);
    command(1'b0, 20'h00777);
    idle(); idle(); idle(); idle();
    check(sram.peek(20'h00777) == 36'hA_5A5A_5A5A, "write after read");

    // Byte write merges into the old word
    sram.poke(20'h12345, 36'h0_FFFF_FFFF);
    data_at(3, 36'h1_2345_6789);
    command(1'b1, 20'h12345, 4'b1010);
    idle(); idle(); idle();
    want        = 36'h0_FFFF_FFFF;
    want[8:0]   = 9'(36'h1_2345_6789);
    want[26:18] = 9'(36'h1_2345_6789 >> 18);
    check(sram.peek(20'h12345) == want,
          $sformatf("byte write 0x%09h, want 0x%09h", sram.peek(20'h12345), want));
    check(sram.timing_violations == 0,
          $sformatf("%0d timing violations with 2 ns launch", sram.timing_violations));

    // Late launch breaks the setup window and must be flagged
    checking = 1'b0;
    sram.report_violations = 1'b0;
    launch_ns = 10.5;
    command(1'b0, 20'h00007);
    idle();
    check(sram.timing_violations != 0, "late address not flagged");

    finish_report();
  end

endmodule
