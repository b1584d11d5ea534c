// ============================================================================
// tb_regbus_bus.sv : register bus outcomes across one-sided resets
// ============================================================================

`timescale 1ns / 1ps

// Register file of one destination domain: 16 registers from its base,
// nothing else. A host reset clears it, as the register map states.
module destination_registers #(
  parameter real         PERIOD_NS = 10.0,
  parameter real         START_NS  = 0.3,
  parameter logic [11:0] BASE      = 12'h000
) (
  input  logic        ctrl_clk,
  input  logic        start,
  input  logic        start_write,
  input  logic [11:0] start_address,
  input  logic [31:0] start_write_data,
  output logic        done,
  output logic        error,
  output logic [31:0] read_data,
  output logic        ready
);

  logic clk = 1'b0, rst = 1'b1, released = 1'b0, released_meta = 1'b0;
  initial begin
    #(START_NS);
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Reset-done flag, two ctrl_clk registers after the release
  always @(posedge ctrl_clk) begin
    released_meta <= !rst;
    released      <= released_meta && !rst;
  end

  logic        access_valid, access_write, access_error;
  logic [11:0] access_address;
  logic [31:0] access_write_data, access_read_data;
  logic [31:0] registers [16];
  int          effects = 0;

  regbus_bridge bridge (
    .ctrl_clk, .rst_ctrl (tb_regbus_bus.rst_ctrl), .domain_released (released),
    .start, .start_write, .start_address, .start_write_data, .done, .error, .read_data, .ready,
    .dest_clk (clk), .rst_dest (rst), .access_valid, .access_write, .access_address,
    .access_write_data, .access_read_data, .access_error
  );

  assign access_error     = access_address[11:6] != BASE[11:6];
  assign access_read_data = access_error || rst ? 32'hDEAD_0000 : registers[access_address[5:2]];

  always @(posedge clk) begin
    if (rst) begin
      foreach (registers[r]) registers[r] <= 32'h0000_1000 + r;
    end else if (access_valid && access_write && !access_error) begin
      registers[access_address[5:2]] <= access_write_data;
      effects++;
    end
  end

endmodule

module tb_regbus_bus;

  `include "tb_report.svh"

  logic ctrl_clk = 1'b0, rst_ctrl = 1'b1;
  always #10 ctrl_clk = ~ctrl_clk;

  // Master
  logic        bus_request = 1'b0, bus_write = 1'b0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic        bus_done, bus_error;
  logic [31:0] bus_read_data;

  // Domain 0 and 0x3000 registers in ctrl_clk
  logic        local_valid, local_network, local_write, local_error;
  logic [11:0] local_address;
  logic [31:0] local_write_data, local_read_data;
  logic        network_released = 1'b1;
  logic [31:0] local_registers [2][16];
  int          local_effects = 0;

  assign local_error     = local_address[11:6] != 0;
  assign local_read_data = local_error ? 32'hDEAD_0000 : local_registers[local_network][local_address[5:2]];

  always @(posedge ctrl_clk) begin
    if (rst_ctrl) begin
      foreach (local_registers[n, r]) local_registers[n][r] <= 32'h0000_0100 * (n + 1) + r;
    end else if (local_valid && local_write && !local_error) begin
      local_registers[local_network][local_address[5:2]] <= local_write_data;
      local_effects++;
    end
  end

  logic [2:0]  bridge_start, bridge_done, bridge_error, bridge_ready;
  logic        bridge_write;
  logic [11:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic [95:0] bridge_read_data;

  regbus_router router (
    .clk (ctrl_clk), .rst (rst_ctrl),
    .bus_request, .bus_write, .bus_address, .bus_write_data, .bus_done, .bus_read_data, .bus_error,
    .local_valid, .local_network, .local_write, .local_address, .local_write_data, .local_read_data,
    .local_error, .network_released,
    .bridge_start, .bridge_write, .bridge_address, .bridge_write_data, .bridge_done, .bridge_error,
    .bridge_read_data
  );

  destination_registers #(.PERIOD_NS (10.0),   .START_NS (0.3)) sample_side (
    .ctrl_clk, .start (bridge_start[0]), .start_write (bridge_write), .start_address (bridge_address),
    .start_write_data (bridge_write_data), .done (bridge_done[0]), .error (bridge_error[0]),
    .read_data (bridge_read_data[31:0]), .ready (bridge_ready[0]));
  destination_registers #(.PERIOD_NS (11.111), .START_NS (1.7)) backend_side (
    .ctrl_clk, .start (bridge_start[1]), .start_write (bridge_write), .start_address (bridge_address),
    .start_write_data (bridge_write_data), .done (bridge_done[1]), .error (bridge_error[1]),
    .read_data (bridge_read_data[63:32]), .ready (bridge_ready[1]));
  destination_registers #(.PERIOD_NS (8.0),    .START_NS (2.9), .BASE (12'h100)) receive_side (
    .ctrl_clk, .start (bridge_start[2]), .start_write (bridge_write), .start_address (bridge_address),
    .start_write_data (bridge_write_data), .done (bridge_done[2]), .error (bridge_error[2]),
    .read_data (bridge_read_data[95:64]), .ready (bridge_ready[2]));

  // ==========================================================================
  // Accesses and their outcome
  // ==========================================================================

  // Returns the outcome of one access: error flag and read data. Done must
  // come exactly once, with read data 0 on an error.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output bit got_error, output logic [31:0] got_data, input string label);
    int waited = 0, dones = 0;
    @(posedge ctrl_clk);
    bus_request    <= 1'b1;
    bus_write      <= write;
    bus_address    <= address;
    bus_write_data <= value;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (!bus_done && waited < 5000);
    check(bus_done, {label, ": no bus_done"});
    got_error = bus_error;
    got_data  = bus_read_data;
    check(!got_error || got_data == 0, $sformatf("%s: error with read data 0x%08h", label, got_data));
    bus_request <= 1'b0;
    repeat (6) begin
      @(posedge ctrl_clk);
      dones += bus_done;
    end
    check(dones == 0, $sformatf("%s: %0d more bus_done", label, dones));
  endtask

  bit corrupt_expected = $test$plusargs("corrupt_expected");

  // Effect counters of the domain an address selects
  function automatic int effects_of(input logic [15:0] address);
    case (address[15:12])
      4'd0:    return local_effects;
      4'd1:    return sample_side.effects;
      4'd2:    return backend_side.effects;
      default: return address[11:8] == 4'h1 ? receive_side.effects : local_effects;
    endcase
  endfunction

  function automatic logic [31:0] register_of(input logic [15:0] address);
    case (address[15:12])
      4'd0:    return local_registers[0][address[5:2]];
      4'd1:    return sample_side.registers[address[5:2]];
      4'd2:    return backend_side.registers[address[5:2]] ^ 32'(corrupt_expected);
      default: return address[11:8] == 4'h1 ? receive_side.registers[address[5:2]]
                                              : local_registers[1][address[5:2]];
    endcase
  endfunction

  // A write then a read of the same register. Outcome rules: a write that
  // succeeds has exactly one effect, one that fails has none (a write cut by
  // a reset may land and is then cleared), and the read returns the word.
  task automatic write_read(input logic [15:0] address, input string label, input bit may_fail = 1'b0,
                            input bit must_fail = 1'b0, input bit cut = 1'b0);
    bit          write_error, read_error;
    logic [31:0] data, value = $urandom;
    int          effects_before = effects_of(address);
    access(1'b1, address, value, write_error, data, {label, " write"});
    if (must_fail) check(write_error, {label, ": write to a domain in reset succeeded"});
    if (!may_fail && !must_fail) check(!write_error, {label, ": write failed"});
    if (!write_error)
      check(effects_of(address) - effects_before == 1,
            $sformatf("%s: write had %0d effects", label, effects_of(address) - effects_before));
    else if (!cut)
      check(effects_of(address) == effects_before, $sformatf("%s: failed write had an effect", label));
    access(1'b0, address, 32'h0, read_error, data, {label, " read"});
    if (must_fail) check(read_error, {label, ": read of a domain in reset succeeded"});
    if (!may_fail && !must_fail) begin
      check(!read_error, {label, ": read failed"});
      check(read_error || data == register_of(address),
            $sformatf("%s: read 0x%08h, register holds 0x%08h", label, data, register_of(address)));
      check(write_error || read_error || data == value,
            $sformatf("%s: read 0x%08h after writing 0x%08h", label, data, value));
    end
  endtask

  function automatic logic [15:0] random_address(input int domain);
    logic [15:0] offset = 16'($urandom % 16) << 2;
    case (domain)
      0:       return offset;
      1:       return 16'h1000 | offset;
      2:       return 16'h2000 | offset;
      3:       return 16'h3000 | offset;
      default: return 16'h3100 | offset;
    endcase
  endfunction

  // Hold the destination of a domain in reset
  task automatic hold_reset(input int domain, input bit level);
    case (domain)
      1: sample_side.rst  = level;
      2: backend_side.rst = level;
      4: receive_side.rst = level;
      default: network_released = !level;
    endcase
  endtask

  function automatic bit released(input int domain);
    case (domain)
      1:       return sample_side.released;
      2:       return backend_side.released;
      4:       return receive_side.released;
      default: return network_released;
    endcase
  endfunction

  initial begin
    bit          failed_flag;
    logic [31:0] data;
    repeat (5) @(posedge ctrl_clk);
    rst_ctrl <= 1'b0;
    repeat (3) @(posedge ctrl_clk);
    sample_side.rst = 1'b0; backend_side.rst = 1'b0; receive_side.rst = 1'b0;
    repeat (10) @(posedge ctrl_clk);

    // Plain traffic in every domain
    for (int n = 0; n < 40; n++) write_read(random_address(n % 5), $sformatf("traffic %0d", n));

    // Errors: unaligned, domain above 3, no register there
    access(1'b1, 16'h1002, 32'h1, failed_flag, data, "unaligned write");
    check(failed_flag, "unaligned write succeeded");
    access(1'b0, 16'h5000, 32'h0, failed_flag, data, "domain 5 read");
    check(failed_flag, "read of domain 5 succeeded");
    access(1'b1, 16'h2100, 32'h5, failed_flag, data, "unmapped write");
    check(failed_flag, "write to an unmapped back-end address succeeded");

    // Each destination domain reset alone: in mid-access, while held, in
    // the first cycle after the release, and once its flag is back
    for (int round = 0; round < 12; round++) begin
      int domain, offset;
      domain = (round % 4 == 0) ? 1 : (round % 4 == 1) ? 2 : (round % 4 == 2) ? 4 : 3;
      offset = $urandom % 20;
      fork
        write_read(random_address(domain), $sformatf("round %0d domain %0d cut by reset", round, domain), 1'b1,
                   1'b0, 1'b1);
        begin
          repeat (offset) @(posedge ctrl_clk);
          hold_reset(domain, 1'b1);
        end
      join
      @(posedge ctrl_clk iff !released(domain));
      write_read(random_address(domain), $sformatf("round %0d domain %0d in reset", round, domain), 1'b0, 1'b1);
      write_read(random_address((domain % 4) + 1), $sformatf("round %0d other domain", round));
      hold_reset(domain, 1'b0);
      write_read(random_address(domain), $sformatf("round %0d domain %0d first cycle after reset", round, domain),
                 1'b1);
      repeat (6) @(posedge ctrl_clk);
      write_read(random_address(domain), $sformatf("round %0d domain %0d after reset", round, domain));
    end

    // Control reset in mid-access, then an access in its first cycle out
    for (int round = 0; round < 6; round++) begin
      int domain, effects_before;
      domain = round % 5;
      effects_before = effects_of(random_address(domain));
      @(posedge ctrl_clk);
      bus_request    <= 1'b1;
      bus_write      <= 1'b1;
      bus_address    <= random_address(domain);
      bus_write_data <= $urandom;
      repeat ($urandom % 8 + 1) @(posedge ctrl_clk);
      rst_ctrl    <= 1'b1;
      bus_request <= 1'b0;
      repeat (3) @(posedge ctrl_clk);
      rst_ctrl <= 1'b0;
      // A control reset holds every domain in the image, so this access may
      // fail, but it must complete once and without effect if it fails
      write_read(random_address(domain), $sformatf("round %0d first cycle after control reset", round), 1'b1);
      repeat (10) @(posedge ctrl_clk);
      write_read(random_address(domain), $sformatf("round %0d after control reset", round));
      repeat (100) @(posedge ctrl_clk);
      check(effects_of(random_address(domain)) - effects_before <= 3,
            $sformatf("round %0d: the cut write was repeated", round));
    end

    finish_report();
  end

  initial begin
    #20ms;
    $display("FAIL time limit");
    checks_failed++;
    finish_report();
  end

endmodule
