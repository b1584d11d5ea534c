// ============================================================================
// tb_regbus.sv : register bridge across resets and clock faults
// ============================================================================

`timescale 1ns / 1ps

// One ctrl_clk master, one bridge and one destination register file
module regbus_lane #(
  parameter real DEST_PERIOD_NS = 10.0,
  parameter int  READ_LATENCY   = 1,
  parameter int  SEED           = 1,
  parameter int  ROUNDS         = 64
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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The destination clock can be stopped (a clock fault) and stretched once
  // by a fraction of its period, which moves its phase against ctrl_clk.
  logic ctrl_clk = 1'b0, dest_clk = 1'b0;
  bit   dest_running = 1'b1;
  real  dest_stretch_ns = 0.0;

  always #(CTRL_PERIOD_NS / 2.0) ctrl_clk = ~ctrl_clk;
  initial begin
    #(0.37 * SEED);
    forever begin
      #(DEST_PERIOD_NS / 2.0);
      if (dest_running) dest_clk = ~dest_clk;
      if (dest_stretch_ns > 0.0) begin
        #(dest_stretch_ns);
        dest_stretch_ns = 0.0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bridge
  // --------------------------------------------------------------------------

  logic        rst_ctrl = 1'b1, rst_dest = 1'b1;
  logic        domain_released = 1'b0;
  logic        start = 1'b0, start_write = 1'b0;
  logic [11:0] start_address = '0;
  logic [31:0] start_write_data = '0;
  logic        done, error, ready;
  logic [31:0] read_data;
  logic        access_valid, access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data, access_read_data;
  logic        access_error;

  regbus_bridge #(.READ_LATENCY (READ_LATENCY)) dut (.*);

  // --------------------------------------------------------------------------
  // Destination register file
  // --------------------------------------------------------------------------

  // Registers keep their words across every reset of this testbench, as a
  // clock fault leaves them. With a read latency of 2 the file answers from
  // a register, as the sample and back-end files do.
  logic [31:0] registers [16];
  logic [31:0] read_stage;
  int          accesses_seen = 0;

  assign access_read_data = READ_LATENCY == 1 ? registers[access_address[3:0]] : read_stage;
  assign access_error     = 1'b0;

  always @(posedge dest_clk) begin
    read_stage <= registers[access_address[3:0]];
    if (access_valid && !rst_dest) begin
      accesses_seen++;
      if (access_write) registers[access_address[3:0]] <= access_write_data;
    end
  end

  // The sequencer reports the release through two ctrl_clk registers
  logic released_meta = 1'b0;
  always @(posedge ctrl_clk) begin
    released_meta   <= !rst_dest;
    domain_released <= released_meta && !rst_dest;
  end

  // --------------------------------------------------------------------------
  // Master
  // --------------------------------------------------------------------------

  // Every reset and clock stop the testbench causes is counted, so an access
  // knows whether anything could have cut it.
  int          reset_events = 0;
  bit          corrupt_expected = $test$plusargs("corrupt_expected");
  bit          corrupted = 1'b0;
  int          completed = 0, errors = 0, refused = 0, cut = 0;
  logic [31:0] expected_registers [16];
  bit          register_unknown [16];

  // One access. Started while ready is low, it must end with an error, read
  // 0 and have no effect. Started while ready is high with no reset in
  // flight, it must succeed exactly once. Cut by a reset, it may end either
  // way, with at most one effect and read 0 on an error.
  task automatic access(input bit write, input logic [3:0] address, input logic [31:0] value,
                        input bit wait_ready, input string label);
    int          count_before, events_before, waited, effects;
    bit          ready_at_start, got_error, disturbed;
    logic [31:0] got_data;

    if (wait_ready) begin
      waited = 0;
      while (!ready && waited < 400) begin
        @(posedge ctrl_clk);
        waited++;
      end
      check(ready, {label, ": bridge not ready within 400 cycles"});
      if (!ready) return;
    end

    count_before  = accesses_seen;
    events_before = reset_events;
    #1;
    ready_at_start = ready;
    start = 1'b1; start_write = write; start_address = 12'(address); start_write_data = value;
    @(posedge ctrl_clk);
    #1 start = 1'b0;
    waited = 0;
    while (!done && waited < 6000) begin
      @(posedge ctrl_clk);
      waited++;
    end
    check(done, {label, ": no done"});
    if (!done) return;
    got_error = error;
    got_data  = read_data;
    disturbed = reset_events != events_before;
    completed++;
    errors += got_error;

    if (ready_at_start) repeat (4) @(posedge ctrl_clk);
    effects = accesses_seen - count_before;

    if (got_error)
      check(got_data == 32'd0, $sformatf("%s: error with read data 0x%08h", label, got_data));
    if (!ready_at_start) begin
      refused++;
      check(got_error, {label, ": started while not ready, no error"});
      check(effects == 0, $sformatf("%s: %0d effects of a refused access", label, effects));
    end else if (!disturbed) begin
      check(!got_error, {label, ": started while ready, no reset in flight, ended with an error"});
      check(effects == 1, $sformatf("%s: %0d effects of one access", label, effects));
    end else begin
      cut += got_error;
      check(effects <= 1, $sformatf("%s: %0d effects of a cut access", label, effects));
      if (!got_error)
        check(effects == 1, $sformatf("%s: completed without error and %0d effects", label, effects));
    end

    if (write) begin
      check(registers[address] == value || registers[address] == expected_registers[address],
            $sformatf("%s: register holds 0x%08h, neither old nor written word", label,
                      registers[address]));
      expected_registers[address] = registers[address];
    end else if (!got_error) begin
      if (corrupt_expected && !corrupted && completed >= 100) begin
        got_data[5] ^= 1'b1;
        corrupted = 1'b1;
      end
      check(got_data == expected_registers[address],
            $sformatf("%s: read 0x%08h, want 0x%08h", label, got_data, expected_registers[address]));
    end
  endtask

  task automatic random_access(input string label, input bit wait_ready = 1'b1);
    bit         write = $urandom % 2;
    logic [3:0] address = 4'($urandom);
    access(write, address, $urandom, wait_ready, label);
  endtask

  // Back-to-back accesses without waiting for ready, one per possible start
  // cycle across a release
  task automatic burst(input int count, input int skip, input string label);
    repeat (skip) @(posedge ctrl_clk);
    repeat (count) random_access(label, 1'b0);
  endtask

  task automatic quiet_window(input int cycles, input string label);
    int count_before = accesses_seen;
    repeat (cycles) @(posedge ctrl_clk);
    check(accesses_seen == count_before,
          $sformatf("%s: %0d accesses nobody issued", label, accesses_seen - count_before));
  endtask

  task automatic hold_destination();
    #1 rst_dest = 1'b1;
    reset_events++;
  endtask

  // Clock fault: the destination clock stops a given number of its cycles
  // after the file performed a write, the monitor flags it 10 ctrl_clk
  // cycles later and the domain is held with its registers kept.
  task automatic clock_fault(input int stop_after, input string label);
    logic [3:0]  address = 4'($urandom);
    logic [31:0] value = $urandom;
    int          count_before = accesses_seen;
    int          waited = 0, after_hold = -1;
    bit          got_error;
    logic [31:0] got_data;

    fork
      begin
        #1;
        start = 1'b1; start_write = 1'b1; start_address = 12'(address); start_write_data = value;
        @(posedge ctrl_clk);
        #1 start = 1'b0;
        while (!done && waited < 6000) begin
          @(posedge ctrl_clk);
          waited++;
          if (rst_dest) after_hold++;
        end
      end
      begin
        @(posedge dest_clk iff (access_valid && !rst_dest));
        repeat (stop_after) @(posedge dest_clk);
        dest_running = 1'b0;
        reset_events++;
        repeat (10) @(posedge ctrl_clk);
        hold_destination();
      end
    join
    check(done, {label, ": no done while the destination clock is stopped"});
    got_error = error;
    got_data  = read_data;
    check(after_hold <= 12,
          $sformatf("%s: done %0d ctrl_clk cycles after the hold, not at once", label, after_hold));
    if (stop_after == 0)
      check(got_error, {label, ": no error, the acknowledge cannot have been raised"});
    if (got_error)
      check(got_data == 32'd0, $sformatf("%s: error with read data 0x%08h", label, got_data));
    check(accesses_seen - count_before == 1,
          $sformatf("%s: %0d effects of the write", label, accesses_seen - count_before));
    check(registers[address] == value,
          $sformatf("%s: register 0x%08h after the fault, written 0x%08h", label, registers[address], value));
    expected_registers[address] = value;

    // Clock back, domain released, the write is never repeated
    repeat ($urandom % 50 + 20) @(posedge ctrl_clk);
    count_before = accesses_seen;
    dest_running = 1'b1;
    repeat (20) @(posedge dest_clk);
    #1 rst_dest = 1'b0;
    burst(8, stop_after % 2, {label, ", accesses across the release"});
    quiet_window(20, {label, ", after the clock returned"});
    access(1'b0, address, 32'd0, 1'b1, {label, ", register read back"});
  endtask

  initial begin
    int run_seed;
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    void'($urandom(SEED + 1000 * run_seed));
    foreach (registers[a]) begin
      registers[a]          = 32'hA000_0000 + a;
      expected_registers[a] = registers[a];
    end

    // Power-up: ctrl first, destination later
    repeat (5) @(posedge ctrl_clk);
    #1 rst_ctrl = 1'b0;
    @(posedge ctrl_clk);
    random_access("access while destination held in reset", 1'b0);
    repeat (10) @(posedge dest_clk);
    #1 rst_dest = 1'b0;
    burst(8, 0, "accesses across the first release");
    repeat (50) random_access("traffic");

    for (int round = 0; round < ROUNDS; round++) begin
      int offset;
      string name;
      name = $sformatf("round %0d", round);
      dest_stretch_ns = DEST_PERIOD_NS * ((round * 3) % 8) / 8.0;

      // Destination reset at every start offset of an access
      offset = round % 40;
      fork
        random_access({name, " access cut by destination reset"});
        begin
          repeat (offset) @(posedge dest_clk);
          hold_destination();
        end
      join
      @(posedge ctrl_clk iff !domain_released);
      random_access({name, " access to destination in reset"}, 1'b0);
      repeat ($urandom % 20 + 2) @(posedge dest_clk);
      #1 rst_dest = 1'b0;
      burst(8, round % 2, {name, " accesses across destination release"});
      repeat (3) random_access({name, " traffic"});

      // Control reset at every start offset of an access
      offset = round % 24;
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
          reset_events++;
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
      quiet_window(60, {name, " after control reset"});
      #1 rst_ctrl = 1'b1;
      reset_events++;
      repeat (3) @(posedge ctrl_clk);
      #1 rst_ctrl = 1'b0;
      burst(12, round % 2, {name, " accesses across control release"});
      repeat (3) random_access({name, " traffic"});

      clock_fault(round % 6, {name, $sformatf(" clock fault %0d cycles after the write", round % 6)});
      repeat (3) random_access({name, " traffic"});
    end

    check(completed > ROUNDS * 30, $sformatf("only %0d accesses completed", completed));
    $display("dest %0.3f ns: %0d accesses, %0d errors, %0d refused, %0d cut",
             DEST_PERIOD_NS, completed, errors, refused, cut);
    finished = 1'b1;
  end

endmodule

module tb_regbus;

  `include "tb_report.svh"

  regbus_lane #(.DEST_PERIOD_NS (10.0),   .READ_LATENCY (2), .SEED (1)) sample_lane ();
  regbus_lane #(.DEST_PERIOD_NS (11.111), .READ_LATENCY (2), .SEED (2)) backend_lane ();
  regbus_lane #(.DEST_PERIOD_NS (8.0),    .READ_LATENCY (1), .SEED (3)) eth_lane ();

  initial begin
    wait (sample_lane.finished && backend_lane.finished && eth_lane.finished);
    checks_passed = sample_lane.passed + backend_lane.passed + eth_lane.passed;
    checks_failed = sample_lane.failed + backend_lane.failed + eth_lane.failed;
    finish_report();
  end

  initial begin
    #100ms;
    $display("FAIL time limit");
    checks_failed++;
    finish_report();
  end

endmodule
