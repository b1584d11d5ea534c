// ============================================================================
// tb_timing.sv : dwell framing, settings latch and trigger outputs
// ============================================================================

`timescale 1ns/1ps

module tb_timing;
  import rsp_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic             run = 1'b0;
  sample_settings_t next_settings;
  logic [3:0]       trigger_enable = 4'b0011;
  logic [3:0]       trigger_invert = 4'b0010;
  logic [79:0]      trigger_delay;
  logic [63:0]      trigger_width;
  logic             pulse_trigger;
  logic             dwell_start;
  sample_settings_t settings;
  logic [15:0]      dwell_number;
  logic [5:0]       pulse_number;
  logic [15:0]      pulse_azimuth;
  logic             running;
  logic [19:0]      prt_count;
  logic [3:0]       trigger_out;

  timing_generator u_dut (
    .clk                 (clk),
    .rst                 (rst),
    .run                 (run),
    .next_settings       (next_settings),
    .next_trigger_enable (trigger_enable),
    .next_trigger_invert (trigger_invert),
    .next_trigger_delay  (trigger_delay),
    .next_trigger_width  (trigger_width),
    .azimuth             (16'h1234),
    .elevation           (16'h0567),
    .pulse_trigger       (pulse_trigger),
    .dwell_start         (dwell_start),
    .settings            (settings),
    .dwell_number        (dwell_number),
    .pulse_number        (pulse_number),
    .pulse_azimuth       (pulse_azimuth),
    .pulse_elevation     (),
    .running             (running),
    .prt_count           (prt_count),
    .trigger_out         (trigger_out)
  );

  // ==========================================================================
  // Checker
  // ==========================================================================

  integer errors      = 0;
  integer cycle       = 0;
  integer last_pulse  = -1;
  integer last_prt    = 0;
  integer pulses      = 0;
  integer dwells      = 0;
  integer high_cycles = 0;
  integer first_high  = -1;

  task automatic fail(input string message);
    $display("FAIL %s (cycle %0d)", message, cycle);
    errors = errors + 1;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (pulse_trigger) begin
      if (!dwell_start) last_prt = settings.prt;
      if (last_pulse >= 0 && cycle - last_pulse != last_prt)
        fail($sformatf("pulse spacing %0d, PRT in force %0d", cycle - last_pulse, last_prt));
      if (dwell_start != (pulse_number == 0)) fail("dwell_start not with pulse 0");
      if (dwell_start && !(pulses == 0 || pulse_number == 0)) fail("dwell start inside a dwell");
      if (pulse_azimuth != 16'h1234) fail("azimuth not latched with the trigger");
      last_pulse = cycle;
      pulses     = pulses + 1;
      if (dwell_start) dwells = dwells + 1;
    end
    if (!dwell_start && pulse_trigger && pulse_number == 0) fail("pulse 0 without dwell start");
    if (trigger_out[0]) begin
      if (first_high < 0) first_high = prt_count;
      high_cycles = high_cycles + 1;
    end
    if (trigger_out[2] || trigger_out[3]) fail("disabled trigger output high");
  end

  // watchdog
  initial begin
    #1_000_000;
    $display("FAIL tb_timing: watchdog");
    $finish;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    next_settings = '0;
    next_settings.prt             = 20'd200;
    next_settings.gate_count_m1   = 11'd99;
    next_settings.decimation      = 5'd10;
    next_settings.dwell_length_m1 = 6'd15;
    trigger_delay = {20'd0, 20'd0, 20'd7, 20'd12};
    trigger_width = {16'd0, 16'd0, 16'd3, 16'd20};

    repeat (5) @(posedge clk);
    rst = 1'b0;
    if (trigger_out != 4'b0000) fail("trigger high out of reset");
    @(posedge clk);
    if (trigger_out[1] != 1'b1) fail("inverted trigger not high after reset");
    run = 1'b1;

    // a PRT change in mid-dwell reaches the next dwell only
    wait (dwells == 1 && pulse_number == 6'd3);
    next_settings.prt = 20'd300;
    repeat (50) @(posedge clk);
    if (settings.prt != 20'd200) fail("PRT changed inside a dwell");
    wait (dwells == 2);
    @(posedge clk);
    if (settings.prt != 20'd300) fail("PRT not in force at the next dwell");
    if (pulses != 17) fail($sformatf("%0d pulses in the first dwell and a trigger, expected 17", pulses));
    if (first_high != 13 || high_cycles < 20 || high_cycles % 20 != 0)
      fail($sformatf("trigger 0 first high at %0d for %0d cycles", first_high, high_cycles));

    // a dwell length below the legal range is raised to 16 pulses
    next_settings.dwell_length_m1 = 6'd3;
    wait (dwells == 3);
    @(posedge clk);
    if (settings.dwell_length_m1 != 6'd15) fail("dwell length not raised to 16");

    // stop at a PRT boundary, restart with the next dwell number
    run = 1'b0;
    wait (!running);
    if (dwell_number != 16'd2) fail($sformatf("dwell number %0d, expected 2", dwell_number));
    repeat (500) @(posedge clk);
    if (pulse_trigger) fail("trigger while stopped");
    last_pulse = -1;
    run = 1'b1;
    wait (pulse_trigger);
    @(posedge clk);
    if (!(dwell_number == 16'd3 && pulse_number == 6'd0)) fail("restart is not a new dwell");

    // sample reset alone clears the dwell number
    rst = 1'b1;
    repeat (3) @(posedge clk);
    if (trigger_out[0]) fail("trigger high in reset");
    rst = 1'b0;
    last_pulse = -1;
    wait (pulse_trigger);
    @(posedge clk);
    if (dwell_number != 16'd0) fail("dwell number not cleared by reset");

    if (errors == 0) $display("PASS tb_timing");
    else             $display("FAIL tb_timing: %0d errors", errors);
    $finish;
  end

endmodule
