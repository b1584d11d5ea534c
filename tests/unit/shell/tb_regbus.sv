// ============================================================================
// tb_regbus.sv : register bus with one-sided resets in mid-access
// ============================================================================

`timescale 1ns/1ps

module tb_regbus;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic ctrl_clk = 1'b0;
  logic dest_clk = 1'b0;

  always #10.0 ctrl_clk = ~ctrl_clk;
  always #3.7  dest_clk = ~dest_clk;

  logic rst_ctrl = 1'b1;
  logic hold     = 1'b1;
  logic rst_dest;

  shell_reset_sync u_dest_reset (
    .clk      (dest_clk),
    .reset_in (hold),
    .rst      (rst_dest)
  );

  // ==========================================================================
  // Router, bridge and a destination register file
  // ==========================================================================

  logic        bus_request = 1'b0;
  logic        bus_write   = 1'b0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_done;
  logic [31:0] bus_read_data;
  logic        bus_error;
  logic [2:0]  bridge_start;
  logic        bridge_write;
  logic [11:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic [2:0]  bridge_done;
  logic [2:0]  bridge_error;
  logic [95:0] bridge_read_data;
  logic        local_valid;
  logic        local_write;
  logic [11:0] local_address;

  regbus_router u_router (
    .clk               (ctrl_clk),
    .rst               (rst_ctrl),
    .bus_request       (bus_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_done          (bus_done),
    .bus_read_data     (bus_read_data),
    .bus_error         (bus_error),
    .local_valid       (local_valid),
    .local_network     (),
    .local_write       (local_write),
    .local_address     (local_address),
    .local_write_data  (),
    .local_read_data   (32'h5253_5047),
    .local_error       (local_address != 12'h000),
    .network_released  (1'b1),
    .bridge_start      (bridge_start),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_write_data (bridge_write_data),
    .bridge_done       (bridge_done),
    .bridge_error      (bridge_error),
    .bridge_read_data  (bridge_read_data)
  );

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] memory [16];
  integer      executed_writes = 0;

  regbus_bridge #(.TIMEOUT_CYCLES(200)) u_bridge (
    .ctrl_clk          (ctrl_clk),
    .rst_ctrl          (rst_ctrl),
    .domain_released   (!hold),
    .start             (bridge_start[0]),
    .start_write       (bridge_write),
    .start_address     (bridge_address),
    .start_write_data  (bridge_write_data),
    .done              (bridge_done[0]),
    .error             (bridge_error[0]),
    .read_data         (bridge_read_data[31:0]),
    .ready             (),
    .dest_clk          (dest_clk),
    .rst_dest          (rst_dest),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (memory[access_address[5:2]]),
    .access_error      (access_address >= 12'h040)
  );

  assign bridge_done[2:1]       = '0;
  assign bridge_error[2:1]      = '0;
  assign bridge_read_data[95:32] = '0;

  always @(posedge dest_clk) begin
    if (rst_dest) begin
      for (int i = 0; i < 16; i++) memory[i] <= '0;
    end else if (access_valid && access_write && access_address < 12'h040) begin
      memory[access_address[5:2]] <= access_write_data;
      executed_writes = executed_writes + 1;
    end
  end

  // ==========================================================================
  // Master
  // ==========================================================================

  integer errors = 0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output bit error, output logic [31:0] read_data);
    integer waited;
    @(posedge ctrl_clk);
    bus_request    <= 1'b1;
    bus_write      <= write;
    bus_address    <= address;
    bus_write_data <= data;
    waited = 0;
    do begin
      @(posedge ctrl_clk);
      waited = waited + 1;
    end while (!bus_done && waited < 1000);
    if (!bus_done) begin
      $display("FAIL access to %h never completed", address);
      errors = errors + 1;
    end
    error     = bus_error;
    read_data = bus_read_data;
    bus_request <= 1'b0;
  endtask

  task automatic check(input string step, input bit condition);
    if (!condition) begin
      $display("FAIL %s", step);
      errors = errors + 1;
    end else begin
      $display("ok   %s", step);
    end
  endtask

  // watchdog
  initial begin
    #2_000_000;
    $display("FAIL tb_regbus: watchdog");
    $finish;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit          error;
  logic [31:0] value;
  integer      writes_before;

  initial begin
    repeat (5) @(posedge ctrl_clk);
    rst_ctrl = 1'b0;

    access(1'b1, 16'h1004, 32'h1111_0001, error, value);
    check("write while the domain is held completes with error", error);
    check("write while the domain is held has no effect", executed_writes == 0);

    // release, then access in the very first ctrl cycle after release
    @(posedge ctrl_clk);
    hold <= 1'b0;
    access(1'b1, 16'h1004, 32'h2222_0002, error, value);
    check("write in the first cycle after release completes with error", error);
    check("that write has no effect", executed_writes == 0);
    repeat (10) @(posedge ctrl_clk);

    access(1'b1, 16'h1008, 32'h3333_0003, error, value);
    check("write after release succeeds", !error && executed_writes == 1);
    access(1'b0, 16'h1008, 32'h0, error, value);
    check("read returns the value written", !error && value == 32'h3333_0003);
    access(1'b0, 16'h1100, 32'h0, error, value);
    check("unmapped destination address completes with error", error);
    access(1'b0, 16'h5000, 32'h0, error, value);
    check("unmapped domain completes with error", error);
    access(1'b0, 16'h1002, 32'h0, error, value);
    check("misaligned address completes with error", error);
    access(1'b0, 16'h0000, 32'h0, error, value);
    check("ctrl register reads without a crossing", !error && value == 32'h5253_5047);

    // destination reset in mid-access
    writes_before = executed_writes;
    fork
      access(1'b1, 16'h100c, 32'h4444_0004, error, value);
      begin
        repeat (2) @(posedge ctrl_clk);
        hold <= 1'b1;
        repeat (30) @(posedge ctrl_clk);
        hold <= 1'b0;
      end
    join
    check("write cut by a destination reset completes with error", error);
    check("the cut write ran at most once", executed_writes - writes_before <= 1);
    repeat (40) @(posedge ctrl_clk);
    check("no write repeats after the destination reset", executed_writes - writes_before <= 1);
    access(1'b0, 16'h100c, 32'h0, error, value);
    check("register reads its reset value after the destination reset", !error && value == 32'h0);

    // reads cut by a destination reset at every point of the handshake
    for (int delay = 0; delay < 48; delay++) begin
      access(1'b1, 16'h1020, 32'h7700_0000 + 32'(delay), error, value);
      fork
        access(1'b0, 16'h1020, 32'h0, error, value);
        begin
          repeat (delay) @(posedge dest_clk);
          hold <= 1'b1;
          repeat (20) @(posedge ctrl_clk);
          hold <= 1'b0;
        end
      join
      if (!error && value != 32'h7700_0000 + 32'(delay)) begin
        $display("FAIL read cut %0d destination cycles in: no error, read %h", delay, value);
        errors = errors + 1;
      end
      repeat (20) @(posedge ctrl_clk);
    end
    check("reads cut by a destination reset end with an error or the value", 1'b1);

    // ctrl reset in mid-access
    writes_before = executed_writes;
    fork
      begin
        @(posedge ctrl_clk);
        bus_request    <= 1'b1;
        bus_write      <= 1'b1;
        bus_address    <= 16'h1010;
        bus_write_data <= 32'h5555_0005;
        repeat (3) @(posedge ctrl_clk);
        rst_ctrl    <= 1'b1;
        bus_request <= 1'b0;
        repeat (5) @(posedge ctrl_clk);
        rst_ctrl <= 1'b0;
      end
    join
    repeat (60) @(posedge ctrl_clk);
    check("a request cut by a ctrl reset runs at most once", executed_writes - writes_before <= 1);
    writes_before = executed_writes;
    access(1'b1, 16'h1014, 32'h6666_0006, error, value);
    check("write after the ctrl reset succeeds exactly once",
          !error && executed_writes - writes_before == 1);

    // back-to-back accesses each run once
    writes_before = executed_writes;
    for (int i = 0; i < 8; i++) access(1'b1, 16'h1000 + 16'(4 * i), 32'(i), error, value);
    check("eight back-to-back writes run eight times", executed_writes - writes_before == 8);
    access(1'b0, 16'h101c, 32'h0, error, value);
    check("last back-to-back write reads back", !error && value == 32'd7);

    if (errors == 0) $display("PASS tb_regbus");
    else             $display("FAIL tb_regbus: %0d errors", errors);
    $finish;
  end

endmodule
