// ============================================================================
// tb_s_ratio.sv : engine ratio unit against model ratios
// ============================================================================

`timescale 1ns / 1ps

module tb_s_ratio;

  `include "tb_report.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        start = 1'b0, done;
  logic [47:0] numerator_h = '0, numerator_v = '0, denominator_h = '0, denominator_v = '0;
  logic [9:0]  numerator_exp = '0, denominator_exp = '0;
  logic [17:0] q_h, q_v;
  logic [9:0]  x_h, x_v;

  rsp_s_ratio dut (
    .clk, .rst, .start,
    .numerator_h, .numerator_v, .numerator_exp, .denominator_h, .denominator_v, .denominator_exp,
    .done, .q_h, .q_v, .x_h, .x_v
  );

  // ==========================================================================
  // Cases
  // ==========================================================================

  typedef struct {
    logic [47:0] numerator_h, numerator_v, denominator_h, denominator_v;
    logic [9:0]  numerator_exp, denominator_exp, x_h, x_v;
    logic [17:0] q_h, q_v;
  } ratio_case_t;

  ratio_case_t cases [$];

  task automatic load_cases(input string path);
    int          fd;
    string       line;
    logic [63:0] v [10];
    fd = open_input(path);
    while ($fgets(line, fd) > 0) begin
      if (line == "end\n") begin
        $fclose(fd);
        return;
      end
      if ($sscanf(line, "ratio %h %h %h %h %h %h %h %h %h %h", v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7],
                  v[8], v[9]) != 10)
        $fatal(1, "FAIL bad ratio line: %s", line);
      cases.push_back('{v[0][47:0], v[1][47:0], v[3][47:0], v[4][47:0], v[2][9:0], v[5][9:0], v[7][9:0],
                        v[9][9:0], v[6][17:0], v[8][17:0]});
    end
    $fatal(1, "FAIL no end line in %s", path);
  endtask

  // ==========================================================================
  // Starts with and without gaps, operands valid in the start cycle only
  // ==========================================================================

  localparam int LATENCY = 26;

  longint cycle = 0, started = -1;
  int     current = -1, completed = 0, abandoned = 0, seed = 1, gap_percent = 50;
  bit     waiting = 1'b0, held = 1'b0;
  logic [17:0] held_q [2];
  logic [9:0]  held_x [2];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic scramble();
    numerator_h     = {$urandom, $urandom};
    numerator_v     = {$urandom, $urandom};
    denominator_h   = {$urandom, $urandom};
    denominator_v   = {$urandom, $urandom};
    numerator_exp   = 10'($urandom);
    denominator_exp = 10'($urandom);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "FAIL no +vectors=");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($urandom(seed));
    load_cases({path, "/ratio.txt"});
    $display("ratio: %0d cases", cases.size());
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    repeat (2) @(posedge clk);

    foreach (cases[i]) begin
      if (!waiting && ($urandom % 100) < gap_percent) repeat (1 + $urandom % 20) @(posedge clk);
      #1;
      // one ratio in ten follows a start of random operands that it abandons
      if (($urandom % 10) == 0) begin
        current = -1;
        waiting = 1'b1;
        scramble();
        start = 1'b1;
        @(posedge clk);
        #1 start = 1'b0;
        repeat ($urandom % (LATENCY - 1)) begin
          @(posedge clk);
          #1 scramble();
        end
        abandoned++;
      end
      current         = i;
      waiting         = 1'b1;
      numerator_h     = cases[i].numerator_h;
      numerator_v     = cases[i].numerator_v;
      numerator_exp   = cases[i].numerator_exp;
      denominator_h   = cases[i].denominator_h;
      denominator_v   = cases[i].denominator_v;
      denominator_exp = cases[i].denominator_exp;
      start           = 1'b1;
      @(posedge clk);
      #1;
      start = 1'b0;
      scramble();
      while (waiting) begin
        @(posedge clk);
        #1 scramble();
      end
    end
    repeat (LATENCY + 4) @(posedge clk);
    check(completed == cases.size(), $sformatf("%0d of %0d ratios completed", completed, cases.size()));
    $display("ratio: %0d ratios, %0d random ratios abandoned by the next start", completed, abandoned);
    if (checks_failed == 0 && checks_passed > 0)
      $display("PASS ratio: %0d ratios bit for bit, done %0d cycles after start, results held", completed,
               LATENCY);
    finish_report();
  end

  // ==========================================================================
  // Monitor, sampled at the falling edge
  // ==========================================================================

  always @(negedge clk) if (!rst) begin
    bit expected;
    if (start) started = cycle;
    expected = waiting && started >= 0 && cycle - started == LATENCY;
    check(done == expected, $sformatf("cycle %0d: done %0d, expected %0d (ratio %0d started at %0d)", cycle, done,
                                      expected, current, started));
    if (done && expected) begin
      ratio_case_t want;
      want = cases[current];
      check(q_h == want.q_h && x_h == want.x_h && q_v == want.q_v && x_v == want.x_v,
            $sformatf("ratio %0d: (%h, %h) / (%h, %h) exponents %0d %0d: q %h %h x %0d %0d, expected %h %h x %0d %0d",
                      current, want.numerator_h, want.numerator_v, want.denominator_h, want.denominator_v,
                      $signed(want.numerator_exp), $signed(want.denominator_exp), q_h, q_v, $signed(x_h),
                      $signed(x_v), want.q_h, want.q_v, $signed(want.x_h), $signed(want.x_v)));
      completed++;
      waiting = 1'b0;
      started = -1;
    end else if (held) begin
      check(q_h == held_q[0] && q_v == held_q[1] && x_h == held_x[0] && x_v == held_x[1],
            $sformatf("cycle %0d: results changed without done", cycle));
    end
    if (done) begin
      held   = 1'b1;
      held_q = '{q_h, q_v};
      held_x = '{x_h, x_v};
    end
    if (waiting && started >= 0 && cycle - started > LATENCY) begin
      check(0, $sformatf("ratio %0d: no done %0d cycles after start", current, LATENCY));
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $fatal(1, "FAIL ratio unit stalled");
    end
  end

endmodule
