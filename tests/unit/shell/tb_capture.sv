// ============================================================================
// tb_capture.sv : capture alignment, slips, drift and range zero
// ============================================================================

`timescale 1ps/1ps

module tb_capture;

  localparam real PERIOD = 10000.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic sample_clk    = 1'b0;
  logic sample_clk_90 = 1'b0;

  always #5000 sample_clk = ~sample_clk;

  // sample_clk rises at (m + 0.5) * PERIOD and the quadrature copy a
  // quarter period later
  initial begin
    #7500;
    sample_clk_90 = 1'b1;
    forever #5000 sample_clk_90 = ~sample_clk_90;
  end

  // Converter data clock k rises phase * PERIOD after a sample_clk edge. Dropped edges
  // leave the clock low while the converter keeps counting samples.
  real    phase      [2];
  real    drift      [2];
  integer drop_edges [2];
  logic   adc_clk    [2];
  logic [6:0] rise   [2];
  logic [6:0] fall   [2];

  for (genvar c = 0; c < 2; c++) begin : g_adc
    initial begin : generate_edges
      integer k;
      real    edge_time;
      logic [13:0] code;
      adc_clk[c] = 1'b0;
      rise[c]    = '0;
      fall[c]    = '0;
      k = 1;
      forever begin
        edge_time = (k + phase[c] + 0.5) * PERIOD;
        #(edge_time - PERIOD / 4.0 - $realtime);
        code = k[13:0];
        for (int i = 0; i < 7; i++) begin
          rise[c][i] = code[2*i];
          fall[c][i] = code[2*i+1];
        end
        #(PERIOD / 4.0);
        if (drop_edges[c] > 0) begin
          drop_edges[c] = drop_edges[c] - 1;
        end else begin
          adc_clk[c] = 1'b1;
          #(PERIOD / 2.0);
          adc_clk[c] = 1'b0;
        end
        phase[c] = phase[c] + drift[c];
        k = k + 1;
      end
    end
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic        rst_capture = 1'b1;
  logic        rst_adc     = 1'b1;
  logic [1:0]  clock_good  = 2'b00;
  logic        phase_wrap  = 1'b0;
  logic [3:0]  latency_target;
  logic [13:0] sample [2];
  logic [1:0]  good;
  logic [1:0]  aligned;
  logic [7:0]  slip_count   [2];
  logic [7:0]  switch_count [2];

  for (genvar c = 0; c < 2; c++) begin : g_dut
    capture_channel u_dut (
      .adc_clk            (adc_clk[c]),
      .rst_adc            (rst_adc),
      .rise               (rise[c]),
      .fall               (fall[c]),
      .sample_clk         (sample_clk),
      .sample_clk_90      (sample_clk_90),
      .rst_capture        (rst_capture),
      .latency_target     (latency_target),
      .phase_wrap         (phase_wrap),
      .clock_good         (clock_good[c]),
      .invalidate         (1'b0),
      .realign            (1'b0),
      .pattern_check      (1'b0),
      .pattern            (14'd0),
      .sample             (sample[c]),
      .good               (good[c]),
      .aligned            (aligned[c]),
      .pattern_error      (),
      .path_falling       (),
      .marginal           (),
      .wrap_crossed       (),
      .pointer_difference (),
      .phase_count_0      (),
      .phase_count_90     (),
      .slip_count         (slip_count[c]),
      .jitter_count       (),
      .switch_count       (switch_count[c])
    );
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  // Range zero holds while (cycle - sample index) stays at the value found
  // at the first alignment. A good sample at any other offset is an error.
  logic [13:0] cycle = '0;
  logic [13:0] offset [2];
  logic [13:0] reference_offset;
  logic        reference_set = 1'b0;
  integer      errors        = 0;
  integer      bad_good      [2];
  integer      invalid_cycles[2];

  always @(posedge sample_clk) cycle <= cycle + 1'b1;

  always @(posedge sample_clk) begin
    for (int c = 0; c < 2; c++) begin
      offset[c] = cycle - {~sample[c][13], sample[c][12:0]};
      if (good[c]) begin
        if (!reference_set) begin
          reference_offset = offset[c];
          reference_set    = 1'b1;
        end else if (offset[c] != reference_offset) begin
          bad_good[c] = bad_good[c] + 1;
        end
      end else if (reference_set) begin
        invalid_cycles[c] = invalid_cycles[c] + 1;
      end
    end
  end

  task automatic expect_state(input string step, input bit expect_invalid, input integer slips);
    for (int c = 0; c < 2; c++) begin
      if (!good[c] || bad_good[c] != 0 || offset[c] != reference_offset) begin
        $display("FAIL %s: channel %0d good %0d, %0d good samples off range zero, offset %0d, expected %0d",
                 step, c, good[c], bad_good[c], offset[c], reference_offset);
        errors = errors + 1;
      end
    end
    if (expect_invalid && invalid_cycles[0] == 0) begin
      $display("FAIL %s: no sample was marked invalid", step);
      errors = errors + 1;
    end
    if (!expect_invalid && invalid_cycles[0] != 0) begin
      $display("FAIL %s: %0d samples marked invalid", step, invalid_cycles[0]);
      errors = errors + 1;
    end
    if (slip_count[0] != slips[7:0]) begin
      $display("FAIL %s: slip count %0d, expected %0d", step, slip_count[0], slips);
      errors = errors + 1;
    end
    $display("%s: offset %0d, slips %0d, invalid %0d, switches %0d", step, offset[0],
             slip_count[0], invalid_cycles[0], switch_count[0]);
    invalid_cycles[0] = 0;
    invalid_cycles[1] = 0;
  endtask

  task automatic wait_cycles(input integer n);
    repeat (n) @(posedge sample_clk);
  endtask

  task automatic drop(input integer edges);
    drop_edges[0] = edges;
    if (edges > 10) begin
      wait (drop_edges[0] == 0);
      clock_good[0] = 1'b0;
      wait_cycles(200);
      clock_good[0] = 1'b1;
    end
    wait_cycles(6000);
    if (invalid_cycles[0] < 2 * 1024) begin
      $display("FAIL %0d lost edges: valid again after %0d invalid samples, before two phase windows",
               edges, invalid_cycles[0]);
      errors = errors + 1;
    end
  endtask

  task automatic restart;
    rst_capture = 1'b1;
    rst_adc     = 1'b1;
    wait_cycles(20);
    rst_capture = 1'b0;
    rst_adc     = 1'b0;
    wait_cycles(6000);
  endtask

  // watchdog
  initial begin
    #2_000_000_000;
    $display("FAIL tb_capture: watchdog");
    $finish;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    integer latency;
    if (!$value$plusargs("latency=%d", latency)) latency = 8;
    latency_target = latency[3:0];
    $display("pointer distance %0d", latency);
    phase[0] = 0.6;   phase[1] = 0.3;
    drift[0] = 0.0;   drift[1] = 0.0;
    drop_edges[0] = 0; drop_edges[1] = 0;
    bad_good[0] = 0;  bad_good[1] = 0;
    invalid_cycles[0] = 0; invalid_cycles[1] = 0;

    wait_cycles(20);
    rst_adc     = 1'b0;
    rst_capture = 1'b0;
    clock_good  = 2'b11;
    wait_cycles(6000);
    expect_state("aligned at phases 0.6 and 0.3", 1'b0, 0);

    drop(1);
    expect_state("one lost edge", 1'b1, 1);
    drop(3);
    expect_state("three lost edges", 1'b1, 2);
    drop(100);
    expect_state("hundred lost edges", 1'b1, 3);

    // 0.55 of a cycle over 50,000 samples crosses the rising-path edge
    drift[0] = 0.55 / 50000.0;
    wait_cycles(50000);
    drift[0] = 0.0;
    wait_cycles(2000);
    expect_state("drift from 0.6 to 1.15", 1'b0, 3);
    if (switch_count[0] == 0) begin
      $display("FAIL drift: the monitored path never switched");
      errors = errors + 1;
    end

    restart();
    expect_state("realigned at phase 0.15 after reset", 1'b1, 0);

    phase[1] = 1.2;
    restart();
    expect_state("realigned with the second channel moved to 1.2", 1'b1, 0);

    if (errors == 0) $display("PASS tb_capture");
    else             $display("FAIL tb_capture: %0d errors", errors);
    $finish;
  end

endmodule
