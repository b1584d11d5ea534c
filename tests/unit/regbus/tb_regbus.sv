// ============================================================================
// tb_regbus.sv : register bridge across one-sided resets
// ============================================================================

`timescale 1ns / 1ps

// One ctrl_clk master, one bridge and one destination register file
module regbus_lane #(
  parameter real DEST_PERIOD_NS = 10.0,
  parameter int  SEED           = 1,
  parameter int  ROUNDS         = 40
);

  localparam real CTRL_PERIOD_NS = 20.0;

  int unsigned passed = 0, failed = 0;
  bit          finished = 1'b0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 10) $display("FAIL dest %0.3f ns at %0t: %s", DEST_PERIOD_NS, $realtime, what);
    end
  endfunction

  logic ctrl_clk = 1'b0, dest_clk = 1'b0;
  logic rst_ctrl = 1'b1, rst_dest = 1'b1;
  logic domain_released = 1'b0;

  always #(CTRL_PERIOD_NS / 2.0) ctrl_clk = ~ctrl_clk;
  initial begin
    #(0.37 * SEED);
    forever #(DEST_PERIOD_NS / 2.0) dest_clk = ~dest_clk;
  end

  logic        start = 1'b0, start_write = 1'b0;
  logic [11:0] start_address = '0;
  logic [31:0] start_write_data = '0;
  logic        done, error, ready;
  logic [31:0] read_data;
  logic        access_valid, access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data, access_read_data;
  logic        access_error;

  regbus_bridge dut (.*);

  // --------------------------------------------------------------------------
  // Destination register file
  // --------------------------------------------------------------------------

  logic [31:0] registers [16];
  int          accesses_seen = 0;

  // A destination in reset ignores the access and its read data is junk, so
  // only the outcome reported to the master decides the checks.
  int presented_in_reset = 0;

  assign access_read_data = rst_dest ? 32'hDEAD_0000 : registers[access_address[3:0]];
  assign access_error     = 1'b0;

  always @(posedge dest_clk) begin
    if (access_valid && rst_dest) presented_in_reset++;
    if (access_valid && !rst_dest) begin
      accesses_seen++;
      if (access_write) registers[access_address[3:0]] <= access_write_data;
    end
  end

  // Release follows the destination reset through two ctrl_clk registers,
  // as the reset sequencer reports it.
  logic released_meta;
  always @(posedge ctrl_clk) begin
    released_meta   <= !rst_dest;
    domain_released <= released_meta && !rst_dest;
  end

  // --------------------------------------------------------------------------
  // Master
  // --------------------------------------------------------------------------

  int          completed = 0, errors = 0, refusals = 0;
  bit          register_unknown [16];
  logic [31:0] expected_registers [16];

  // One access: returns after done, or after the time limit
  task automatic access(input bit write, input logic [3:0] address, input logic [31:0] value,
                        input bit expect_error, input bit either, input string label);
    int count_before, waited;
    bit got_error;
    logic [31:0] got_data;
    // A bridge may refuse an access to a domain in reset by holding ready
    // low, leaving the error answer to the bus decoder.
    waited = 0;
    while (!ready && waited < 200) begin
      @(posedge ctrl_clk);
      waited++;
    end
    if (!ready) begin
      check(expect_error || either, {label, ": bridge not ready"});
      refusals++;
      return;
    end
    count_before = accesses_seen;
    #1;
    start = 1'b1; start_write = write; start_address = 12'(address); start_write_data = value;
    @(posedge ctrl_clk);
    #1 start = 1'b0;
    waited = 0;
    while (!done && waited < 6000) begin
      @(posedge ctrl_clk);
      waited++;
    end
    check(done, {label, ": no done"});
    got_error = error;
    got_data  = read_data;
    completed++;
    errors += got_error;
    // Wait out the destination crossing before counting effects
    repeat (4) @(posedge ctrl_clk);
    if (!either)
      check(got_error == expect_error,
            $sformatf("%s: error %0d, want %0d", label, got_error, expect_error));
    if (!got_error) begin
      check(accesses_seen - count_before == 1,
            $sformatf("%s: %0d destination accesses for one request", label, accesses_seen - count_before));
      if (write) expected_registers[address] = value;
      else check(got_data == expected_registers[address],
                 $sformatf("%s: read 0x%08h, want 0x%08h", label, got_data, expected_registers[address]));
    end else begin
      check(accesses_seen - count_before <= 1,
            $sformatf("%s: %0d destination accesses for a failed request", label, accesses_seen - count_before));
      // A failed write may or may not have landed; take the register's word
      if (write) expected_registers[address] = registers[address];
    end
  endtask

  task automatic random_access(input string label, input bit expect_error = 1'b0, input bit either = 1'b0);
    bit write = $urandom % 2;
    logic [3:0] address = 4'($urandom);
    access(write, address, $urandom, expect_error, either, label);
  endtask

  // Spurious accesses: the destination must stay quiet when nothing is asked
  task automatic quiet_window(input int cycles, input string label);
    int count_before = accesses_seen;
    repeat (cycles) @(posedge ctrl_clk);
    check(accesses_seen == count_before, $sformatf("%s: %0d accesses nobody issued", label, accesses_seen - count_before));
  endtask

  initial begin
    void'($urandom(SEED));
    foreach (registers[a]) begin
      registers[a] = 32'hA000_0000 + a;
      expected_registers[a] = registers[a];
    end

    // Power-up order: ctrl first, destination later
    repeat (5) @(posedge ctrl_clk);
    #1 rst_ctrl = 1'b0;
    @(posedge ctrl_clk);
    random_access("access while destination held in reset", 1'b1);
    repeat (10) @(posedge dest_clk);
    #1 rst_dest = 1'b0;

    // Access in the first ctrl cycle after the release is reported
    @(posedge ctrl_clk iff domain_released);
    random_access("first cycle after first release");
    repeat (50) random_access("traffic");

    for (int round = 0; round < ROUNDS; round++) begin
      int offset;
      offset = $urandom % 40;

      // Destination reset in mid-access, then accesses while it is held
      fork
        random_access($sformatf("round %0d access cut by destination reset", round), 1'b0, 1'b1);
        begin
          repeat (offset) @(posedge dest_clk);
          #1 rst_dest = 1'b1;
        end
      join
      @(posedge ctrl_clk iff !domain_released);
      random_access($sformatf("round %0d access to destination in reset", round), 1'b1);
      repeat ($urandom % 20 + 2) @(posedge dest_clk);
      #1 rst_dest = 1'b0;
      @(posedge ctrl_clk iff domain_released);
      random_access($sformatf("round %0d first cycle after destination reset", round));
      repeat (3) random_access($sformatf("round %0d traffic", round));

      // Control reset in mid-access, then an access in its first cycle out
      offset = $urandom % 30;
      fork
        begin
          #1;
          start = 1'b1; start_write = 1'b1; start_address = 12'($urandom % 16);
          start_write_data = $urandom;
          @(posedge ctrl_clk);
          #1 start = 1'b0;
        end
        begin
          repeat (offset) @(posedge ctrl_clk);
          #1 rst_ctrl = 1'b1;
        end
      join
      // The cut write may land once, never later
      repeat (3) @(posedge ctrl_clk);
      register_unknown[start_address[3:0]] = 1'b1;
      repeat ($urandom % 5 + 1) @(posedge ctrl_clk);
      #1 rst_ctrl = 1'b0;
      repeat (40) @(posedge dest_clk);
      for (int a = 0; a < 16; a++)
        if (register_unknown[a]) begin
          expected_registers[a] = registers[a];
          register_unknown[a]   = 1'b0;
        end
      quiet_window(60, $sformatf("round %0d after control reset", round));
      random_access($sformatf("round %0d first cycle after control reset", round));
      repeat (3) random_access($sformatf("round %0d traffic", round));
    end

    check(completed > ROUNDS * 8, $sformatf("only %0d accesses completed", completed));
    $display("dest %0.3f ns: %0d accesses, %0d errors, %0d refused, %0d presented in reset",
             DEST_PERIOD_NS, completed, errors, refusals, presented_in_reset);
    finished = 1'b1;
  end

endmodule

module tb_regbus;

  `include "tb_report.svh"

  regbus_lane #(.DEST_PERIOD_NS(10.0),   .SEED(1)) sample_lane ();
  regbus_lane #(.DEST_PERIOD_NS(11.111), .SEED(2)) backend_lane ();
  regbus_lane #(.DEST_PERIOD_NS(8.0),    .SEED(3)) eth_lane ();

  initial begin
    wait (sample_lane.finished && backend_lane.finished && eth_lane.finished);
    checks_passed = sample_lane.passed + backend_lane.passed + eth_lane.passed;
    checks_failed = sample_lane.failed + backend_lane.failed + eth_lane.failed;
    finish_report();
  end

  initial begin
    #50ms;
    $display("FAIL time limit");
    checks_failed++;
    finish_report();
  end

endmodule
