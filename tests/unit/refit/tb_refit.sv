// ============================================================================
// tb_refit.sv : refit engine at the gate slot against the spectral model
// ============================================================================

`timescale 1ns / 1ps

module tb_refit;

  `include "tb_report.svh"
  `include "tb_vectors.svh"

  localparam int SLOT       = 2240;
  localparam int RUN_CYCLES = 2050;

  logic clk = 1'b0, rst = 1'b1;
  always #5.555 clk = ~clk;

  logic        load_valid = 1'b0;
  logic [6:0]  load_address = '0, read_address = '0;
  logic [47:0] load_h = '0, load_v = '0, read_h, read_v;
  logic        start = 1'b0;
  logic [63:0] notch_a = '0, notch_b = '0;
  logic [1:0]  weather = '0;
  logic [47:0] noise_h_a = '0, noise_v_a = '0, noise_h_b = '0, noise_v_b = '0;
  logic [3:0]  max_passes = '0, settle_shift = '0;
  logic [15:0] settle_velocity = '0;
  logic        busy, done;
  logic [3:0]  passes_a, passes_b;
  logic [1:0]  settled;
  logic [15:0] centre_a, centre_b;
  logic [18:0] variance_a, variance_b;

  rsp_s_refit dut (.*);

  vector_t load_list[$], start_list[$], power_list[$], result_list[$];
  longint  cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int read_latency = -1;
  longint first_run = 0;
  int worst_cycles = 0;

  // Read one spectrum pair. The first gate holds each address until the
  // output is steady, which finds the read latency; later gates stream one
  // address per cycle at that latency.
  task automatic read_out(output logic [95:0] values[128]);
    if (read_latency < 0) begin
      for (int a = 0; a < 128; a++) begin
        read_address <= 7'(a);
        repeat (6) @(posedge clk);
        values[a] = {read_h, read_v};
      end
    end else begin
      for (int a = 0; a < 128 + read_latency; a++) begin
        if (a < 128) read_address <= 7'(a);
        @(posedge clk);
        if (a >= read_latency) values[a - read_latency] = {read_h, read_v};
      end
    end
  endtask

  task automatic find_latency(input logic [95:0] held[128]);
    for (int latency = 1; latency <= 4 && read_latency < 0; latency++) begin
      logic [95:0] streamed[128];
      bit same = 1'b1;
      for (int a = 0; a < 128 + latency; a++) begin
        if (a < 128) read_address <= 7'(a);
        @(posedge clk);
        if (a >= latency) streamed[a - latency] = {read_h, read_v};
      end
      for (int a = 0; a < 128; a++) same &= streamed[a] == held[a];
      if (same) read_latency = latency;
    end
    check(read_latency > 0, "read data does not stream at any latency of 1 to 4 cycles");
  endtask

  initial begin
    int gates, power_errors = 0, result_errors = 0;
    longint slot_start, started, finished;
    logic [95:0] values[128];
    read_vectors("build/verif/cases/refit/load.hex", load_list);
    read_vectors("build/verif/cases/refit/start.hex", start_list);
    read_vectors("build/verif/cases/refit/power.hex", power_list);
    read_vectors("build/verif/cases/refit/result.hex", result_list);
    if ($test$plusargs("corrupt_expected")) power_list[300][2] ^= 1'b1;
    gates = result_list.size();
    check(load_list.size() == 128 * gates && power_list.size() == 128 * gates &&
          start_list.size() == 10 * gates, "refit vector files differ in length");

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    for (int g = 0; g < gates; g++) begin
      // Each gate starts one slot after the previous, the highest gate rate
      slot_start = cycle;
      for (int a = 0; a < 128; a++) begin
        load_valid   <= 1'b1;
        load_address <= 7'(a);
        {load_h, load_v} <= load_list[128 * g + a][95:0];
        @(posedge clk);
      end
      load_valid <= 1'b0;
      start      <= 1'b1;
      notch_a    <= start_list[10 * g][63:0];
      notch_b    <= start_list[10 * g + 1][63:0];
      weather    <= start_list[10 * g + 2][1:0];
      noise_h_a  <= start_list[10 * g + 3][47:0];
      noise_v_a  <= start_list[10 * g + 4][47:0];
      noise_h_b  <= start_list[10 * g + 5][47:0];
      noise_v_b  <= start_list[10 * g + 6][47:0];
      max_passes <= start_list[10 * g + 7][3:0];
      settle_shift    <= start_list[10 * g + 8][3:0];
      settle_velocity <= start_list[10 * g + 9][15:0];
      @(posedge clk);
      start   <= 1'b0;
      started = cycle;
      while (!done && cycle - started < 4 * SLOT) @(posedge clk);
      finished = cycle;
      check(done, $sformatf("gate %0d: no done", g));
      if (finished - started > worst_cycles) worst_cycles = finished - started;
      // The engine takes the same time for every gate, whatever the data,
      // and at most the 2,050 cycles of the core specification, counted
      // here from the cycle of start to the cycle of done
      if (g == 0) first_run = finished - started;
      check(finished - started == first_run && first_run <= RUN_CYCLES && RUN_CYCLES <= SLOT,
            $sformatf("gate %0d: refit took %0d cycles, first gate %0d, at most %0d", g,
                      finished - started, first_run, RUN_CYCLES));

      if ({passes_a, passes_b, settled, centre_a, centre_b, variance_a, variance_b} !=
          result_list[g][79:0]) begin
        result_errors++;
        check(1'b0, $sformatf("gate %0d: passes %0d %0d settled %b centre %0d %0d variance %0d %0d, want 0x%020h",
                              g, passes_a, passes_b, settled, centre_a, centre_b, variance_a, variance_b,
                              result_list[g][79:0]));
      end

      read_out(values);
      if (read_latency < 0) find_latency(values);
      for (int a = 0; a < 128; a++)
        if (values[a] != power_list[128 * g + a][95:0]) begin
          power_errors++;
          if (power_errors <= 5)
            check(1'b0, $sformatf("gate %0d trip %s bin %0d: P_h %0d P_v %0d, want %0d %0d", g,
                                  a < 64 ? "a" : "b", a % 64, values[a][95:48], values[a][47:0],
                                  power_list[128 * g + a][95:48], power_list[128 * g + a][47:0]));
        end
      // Next gate one slot after this one, or at once where load, run and
      // read through these ports took longer than a slot
      while (cycle - slot_start < SLOT) @(posedge clk);
    end
    check(power_errors == 0, $sformatf("%0d refitted bins differ from the model", power_errors));
    check(result_errors == 0, $sformatf("%0d gates differ in passes, centre or variance", result_errors));
    $display("%0d gates, longest refit %0d cycles, read latency %0d", gates, worst_cycles, read_latency);
    finish_report();
  end

endmodule
