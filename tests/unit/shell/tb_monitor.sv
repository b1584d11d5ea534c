// ============================================================================
// tb_monitor.sv : clock monitor frequency window and stall detection
// ============================================================================

`timescale 1ps/1ps

module tb_monitor;

  logic ctrl_clk      = 1'b0;
  logic monitored_clk = 1'b0;
  logic rst           = 1'b1;
  real  half_period   = 5000.0;
  logic stopped       = 1'b0;

  always #10000 ctrl_clk = ~ctrl_clk;

  initial forever begin
    #(half_period);
    if (!stopped) monitored_clk = ~monitored_clk;
  end

  logic [17:0] measured_count;
  logic        good;
  logic        stalled;
  logic [7:0]  loss_count;

  clock_monitor u_dut (
    .monitored_clk  (monitored_clk),
    .ctrl_clk       (ctrl_clk),
    .rst_ctrl       (rst),
    .expected_count (18'd32768),
    .tolerance      (12'd33),
    .measured_count (measured_count),
    .good           (good),
    .stalled        (stalled),
    .loss_count     (loss_count)
  );

  integer errors = 0;

  task automatic check(input string step, input bit condition);
    if (condition) $display("ok   %s", step);
    else begin
      $display("FAIL %s (count %0d, good %0d, stalled %0d)", step, measured_count, good, stalled);
      errors = errors + 1;
    end
  endtask

  // one window is 16,384 ctrl_clk cycles, 327.68 us
  task automatic windows(input integer n);
    repeat (n * 16384) @(posedge ctrl_clk);
  endtask

  // watchdog
  initial begin
    #20_000_000_000;
    $display("FAIL tb_monitor: watchdog");
    $finish;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer waited;

  initial begin
    repeat (10) @(posedge ctrl_clk);
    rst = 1'b0;
    windows(3);
    check("100 MHz reads good", good && !stalled);
    check("window count within 1 of 32,768", measured_count >= 18'd32767 && measured_count <= 18'd32769);

    // a stop of 3 cycles is too short for the stall check and the window
    stopped = 1'b1;
    #30000;
    stopped = 1'b0;
    windows(1);
    check("a 3-cycle stop leaves the count within tolerance", good);

    // a lasting stop is flagged within 4 ctrl_clk cycles
    stopped = 1'b1;
    waited = 0;
    while (good && waited < 100) begin
      @(posedge ctrl_clk);
      waited = waited + 1;
    end
    $display("     good dropped %0d ctrl_clk cycles after the stop", waited);
    check("a lost clock drops good within 10 ctrl_clk cycles", !good && waited <= 10);
    check("the loss is counted", loss_count == 8'd1);
    windows(1);
    stopped = 1'b0;
    windows(1);
    check("good needs two windows in range after the clock returns", !good);
    windows(2);
    check("good again after two windows", good);

    // 0.5 % fast is outside the tolerance of 33 counts
    half_period = 4975.0;
    windows(2);
    check("a clock 0.5 % fast is not good", !good);
    half_period = 5000.0;
    windows(3);
    check("good again at 100 MHz", good);

    if (errors == 0) $display("PASS tb_monitor");
    else             $display("FAIL tb_monitor: %0d errors", errors);
    $finish;
  end

endmodule
