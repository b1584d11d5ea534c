// ============================================================================
// tb_capture.sv : converter capture, fixed latency, slips and drift
// ============================================================================

`timescale 1ns / 1ps

// One converter, its input DDR cells and its capture channel
module capture_lane #(
  parameter real   START_NS      = 8.5,
  parameter real   START_WRAP_NS = 8.5,
  parameter string NAME          = "H"
) (
  input  logic       sample_clk,
  input  logic       sample_clk_90,
  input  logic       rst_capture,
  input  logic       rst_adc,
  input  logic [3:0] latency_target,
  input  logic       phase_wrap,
  input  longint     cycle
);

  logic       dclk_p, dclk_n;
  logic [6:0] data_p, data_n, rise, fall;

  adc_lvds_model converter (.dclk_p, .dclk_n, .data_p, .data_n);

  for (genvar k = 0; k < 7; k++) begin : ddr
    IDDRX1F input_cell (.D (data_p[k]), .SCLK (dclk_p), .RST (1'b0), .Q0 (rise[k]), .Q1 (fall[k]));
  end

  // Clock monitor stand-in: a stall of 80 ns reads bad, and the clock reads
  // good again 2 us after it runs, a shorter wait than the real two windows.
  logic    clock_good = 1'b1;
  realtime last_clock_edge = 0.0, restart_time = 0.0;
  always @(posedge dclk_p) begin
    if ($realtime - last_clock_edge > 80.0) restart_time = $realtime;
    last_clock_edge = $realtime;
  end
  always @(posedge sample_clk)
    clock_good <= ($realtime - last_clock_edge < 80.0) && ($realtime - restart_time > 2000.0 ||
                                                            restart_time == 0.0);

  logic [13:0] sample;
  logic        good, aligned, pattern_error, path_falling, marginal, wrap_crossed;
  logic [4:0]  pointer_difference;
  logic [10:0] phase_count_0, phase_count_90;
  logic [7:0]  slip_count, jitter_count, switch_count;

  capture_channel channel (
    .adc_clk (dclk_p), .rst_adc, .rise, .fall,
    .sample_clk, .sample_clk_90, .rst_capture,
    .latency_target, .phase_wrap, .clock_good,
    .invalidate (1'b0), .realign (1'b0), .pattern_check (1'b0), .pattern (14'd0),
    .sample, .good, .aligned, .pattern_error, .path_falling, .marginal, .wrap_crossed,
    .pointer_difference, .phase_count_0, .phase_count_90, .slip_count, .jitter_count, .switch_count
  );

  // --------------------------------------------------------------------------
  // Latency and validity
  // --------------------------------------------------------------------------

  // The converter sends its reference period number as the code, so every
  // valid output names the sample it carries. A valid sample must be the
  // one a fixed latency predicts, the same after every realignment.
  int unsigned passed = 0, failed = 0;
  longint      latency = -1;
  longint      good_cycles = 0, bad_cycles = 0;
  longint      first_bad_cycle = -1;
  int          wrong_samples = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 10) $display("FAIL %s %0t: %s", NAME, $realtime, what);
    end
  endfunction

  // The phase is the time from a sample_clk edge (5 ns) to the converter
  // clock edge, a quarter period after the data transition.
  real phase;

  initial begin
    converter.start_ns = $test$plusargs("phase_wrap") ? START_WRAP_NS : START_NS;
    phase = (converter.start_ns + 2.5 - 5.0) / 10.0;
    phase = phase - $floor(phase);
  end

  function automatic bit falling_expected();
    return phase > 0.75 || phase < 0.25;
  endfunction

  task automatic check_path(input string label);
    check(path_falling == falling_expected(),
          $sformatf("%s: phase %0.2f aligned on the %s path, want the %s path", label, phase,
                    path_falling ? "falling" : "rising", falling_expected() ? "falling" : "rising"));
  endtask

  always @(posedge sample_clk) begin
    if (!rst_capture && good) begin
      automatic logic [13:0] index = sample ^ 14'h2000;
      automatic longint seen = cycle - longint'(index);
      good_cycles++;
      if (latency < 0) begin
        latency = seen & 16383;
        if ($test$plusargs("corrupt_expected") && NAME == "V") latency++;
      end else if (((seen - latency) & 16383) != 0) begin
        wrong_samples++;
        if (wrong_samples <= 5)
          check(1'b0, $sformatf("cycle %0d valid sample %0d, want %0d (latency %0d)", cycle, index,
                                14'(cycle - latency), latency));
      end
    end else begin
      bad_cycles++;
    end
  end

  // Status of an aligned channel inside its window: the pointer difference
  // is the target of the path in use, and the window edge is not crossed.
  task automatic check_status(input string label);
    automatic logic [4:0] want = path_falling ? 5'(latency_target) - 5'd1 + 5'(phase_wrap)
                                              : 5'(latency_target);
    check(pointer_difference == want,
          $sformatf("%s: pointer difference %0d on the %s path, want %0d", label, pointer_difference,
                    path_falling ? "falling" : "rising", want));
    check(!wrap_crossed, $sformatf("%s: window edge reported crossed at phase %0.2f", label, phase));
  endtask

  task automatic wait_good(input int limit_us, input string label);
    realtime deadline = $realtime + limit_us * 1000.0;
    while (!(aligned && good) && $realtime < deadline) @(posedge sample_clk);
    check(aligned && good, $sformatf("%s: not aligned within %0d us", label, limit_us));
    repeat (16) @(posedge sample_clk);
    check_status(label);
  endtask

  // Drop cycles of the data clock and expect a slip, invalid samples and a
  // realignment at the same latency without any host action.
  task automatic drop(input int cycles);
    longint bad_before = bad_cycles;
    int     slips_before = slip_count;
    realtime stopped;
    converter.stop_cycles = cycles;
    stopped = $realtime;
    repeat (cycles + 20) @(posedge sample_clk);
    wait_good(60, $sformatf("after dropping %0d cycles", cycles));
    $display("%s: %0d cycles dropped, %0d samples invalid, valid again after %0.1f us", NAME, cycles,
             bad_cycles - bad_before, ($realtime - stopped) / 1000.0);
    // Realignment waits for two phase windows, 10 to 31 us
    check($realtime - stopped >= 10000.0,
          $sformatf("valid again %0.1f us after dropping %0d cycles, before two phase windows",
                    ($realtime - stopped) / 1000.0, cycles));
    check(slip_count != 8'(slips_before),
          $sformatf("dropping %0d cycles counted no slip", cycles));
    check(bad_cycles > bad_before,
          $sformatf("dropping %0d cycles left every sample valid", cycles));
    repeat (2000) @(posedge sample_clk);
    check(good && aligned, $sformatf("lost alignment again after dropping %0d cycles", cycles));
  endtask

endmodule

module tb_capture;

  `include "tb_report.svh"

  logic   sample_clk = 1'b0, sample_clk_90 = 1'b0;
  logic   rst_capture = 1'b1, rst_adc = 1'b1;
  logic   phase_wrap;

  initial phase_wrap = $test$plusargs("phase_wrap");
  logic [3:0] latency_target = 4'd8;
  longint cycle = 0;

  always #5 sample_clk = ~sample_clk;
  initial begin
    #2.5;
    forever #5 sample_clk_90 = ~sample_clk_90;
  end
  always @(posedge sample_clk) cycle <= cycle + 1;

  // Phases inside one window, on both paths. With PHASE_WRAP 0 the window
  // is [0.25, 1.25): H 0.45 rising, V 0.85 falling, B 1.1 falling. With
  // PHASE_WRAP 1 it is [-0.25, 0.75): H -0.1 falling, V 0.3 rising, B 0.6
  // rising. V later wanders 1.5 ns each way across the edge of its path.
  capture_lane #(.START_NS (7.0),  .START_WRAP_NS (1.5), .NAME ("H")) lane_h (.*);
  capture_lane #(.START_NS (11.0), .START_WRAP_NS (5.5), .NAME ("V")) lane_v (.*);
  capture_lane #(.START_NS (13.5), .START_WRAP_NS (8.5), .NAME ("B")) lane_b (.*);

  task automatic all_good(input int limit_us, input string label);
    fork
      lane_h.wait_good(limit_us, label);
      lane_v.wait_good(limit_us, label);
      lane_b.wait_good(limit_us, label);
    join
  endtask

  task automatic same_latency(input string label);
    check(lane_h.latency >= 0 && lane_h.latency == lane_v.latency && lane_h.latency == lane_b.latency,
          $sformatf("%s: latency H %0d V %0d B %0d", label, lane_h.latency, lane_v.latency,
                    lane_b.latency));
  endtask

  initial begin
    repeat (20) @(posedge sample_clk);
    rst_adc <= 1'b0;
    repeat (5) @(posedge sample_clk);
    rst_capture <= 1'b0;
    all_good(80, "power-up");
    lane_h.check_path("power-up");
    lane_v.check_path("power-up");
    lane_b.check_path("power-up");
    repeat (1000) @(posedge sample_clk);
    same_latency("power-up");

    // Slow wander of V, 1.5 ns each way, kept through every later step. It
    // first moves V 1 ns early, across the quadrature edge of its path, so
    // the check changes path while the samples stay valid.
    lane_v.converter.drift_limit_ns = 1.5;
    lane_v.converter.drift_ps_per_cycle = -0.2;
    repeat (20000) @(posedge sample_clk);
    check(lane_v.bad_cycles == lane_h.bad_cycles, "drift alone marked V samples invalid");
    check(lane_v.switch_count != 0, "V drifted across the quadrature edge without a path switch");
    check(lane_v.slip_count == 0, "drift alone counted a slip on V");
    lane_h.check_status("after the drift");
    lane_v.check_status("after the drift");
    lane_b.check_status("after the drift");
    same_latency("after the drift");

    // Drops of 1, 3 and 100 cycles on each converter clock
    lane_h.drop(1);   lane_v.drop(1);   lane_b.drop(1);
    lane_h.drop(3);   lane_v.drop(3);   lane_b.drop(3);
    lane_h.drop(100); lane_v.drop(100); lane_b.drop(100);
    same_latency("after the drops");

    // Capture read side reset alone, then write side alone
    @(posedge sample_clk);
    rst_capture <= 1'b1;
    repeat (10) @(posedge sample_clk);
    rst_capture <= 1'b0;
    all_good(80, "after a capture reset");
    repeat (1000) @(posedge sample_clk);
    same_latency("after a capture reset");
    rst_adc <= 1'b1;
    repeat (10) @(posedge sample_clk);
    rst_adc <= 1'b0;
    repeat (20) @(posedge sample_clk);
    all_good(80, "after a converter-side reset");
    repeat (1000) @(posedge sample_clk);
    same_latency("after a converter-side reset");

    checks_passed = lane_h.passed + lane_v.passed + lane_b.passed + checks_passed;
    checks_failed = lane_h.failed + lane_v.failed + lane_b.failed + checks_failed;
    $display("phase wrap %0d, paths at the end H %0d V %0d B %0d", phase_wrap, lane_h.path_falling,
             lane_v.path_falling, lane_b.path_falling);
    $display("latency %0d cycles; invalid cycles H %0d V %0d B %0d; slips %0d %0d %0d; path switches V %0d",
             lane_h.latency, lane_h.bad_cycles, lane_v.bad_cycles, lane_b.bad_cycles,
             lane_h.slip_count, lane_v.slip_count, lane_b.slip_count, lane_v.switch_count);
    finish_report();
  end

  initial begin
    #5ms;
    $display("FAIL time limit");
    checks_failed++;
    finish_report();
  end

endmodule
