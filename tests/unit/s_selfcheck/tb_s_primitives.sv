// ============================================================================
// tb_s_primitives.sv : window, exp2, log2, divider, sqrt against the model
// ============================================================================

`timescale 1ns / 1ps

module tb_s_primitives;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  string path;
  int    errors = 0;
  int    done_units = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=");
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  function automatic int open_file(string name);
    int handle = $fopen({path, "/", name}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/%s", path, name);
    return handle;
  endfunction

  // ==========================================================================
  // Window
  // ==========================================================================

  logic               window_valid = 1'b0, window_out_valid;
  logic [1:0]         window_select = '0;
  logic [5:0]         window_index = '0;
  logic [4:0]         window_shift = '0;
  logic signed [17:0] window_x = '0, window_re, window_im;
  int                 window_sent = 0, window_checked = 0, window_expected;

  rsp_s_window window_unit (
    .clk, .rst, .in_valid(window_valid), .in_select(window_select), .in_index(window_index),
    .in_shift(window_shift), .in_re(window_x), .in_im(window_x),
    .out_valid(window_out_valid), .out_re(window_re), .out_im(window_im)
  );

  initial begin
    int handle, select, shift, index, x;
    @(negedge rst);
    handle          = open_file("window_in.txt");
    window_expected = open_file("window_out.txt");
    while ($fscanf(handle, "%h %h %h %h", select, shift, index, x) == 4) begin
      @(posedge clk);
      window_valid  <= 1'b1;
      window_select <= select[1:0];
      window_shift  <= shift[4:0];
      window_index  <= index[5:0];
      window_x      <= x[17:0];
      window_sent++;
    end
    @(posedge clk) window_valid <= 1'b0;
    repeat (20) @(posedge clk);
    if (window_checked != window_sent) begin
      errors++;
      $display("window: %0d outputs for %0d inputs", window_checked, window_sent);
    end
    $display("window: %0d checked", window_checked);
    done_units++;
  end

  always @(posedge clk) if (window_out_valid) begin
    int y;
    void'($fscanf(window_expected, "%h", y));
    if (window_re != y[17:0] || window_im != y[17:0] || y[31:18] != 0) begin
      errors++;
      if (errors < 10) $display("window %0d: got %0d, expected %0d", window_checked, window_re,
                                $signed(y[17:0]));
    end
    window_checked++;
  end

  // ==========================================================================
  // Exponent
  // ==========================================================================

  logic        exp_valid = 1'b0, exp_out_valid;
  logic [19:0] exp_in = '0;
  logic [16:0] exp_out;
  int          exp_sent = 0, exp_checked = 0, exp_expected;

  rsp_s_exp2 exp_unit (
    .clk, .rst, .in_valid(exp_valid), .in_value(exp_in), .out_valid(exp_out_valid), .out_value(exp_out)
  );

  initial begin
    int handle, v;
    @(negedge rst);
    handle       = open_file("exp_in.txt");
    exp_expected = open_file("exp_out.txt");
    while ($fscanf(handle, "%h", v) == 1) begin
      @(posedge clk);
      exp_valid <= 1'b1;
      exp_in    <= v[19:0];
      exp_sent++;
    end
    @(posedge clk) exp_valid <= 1'b0;
    repeat (20) @(posedge clk);
    if (exp_checked != exp_sent) begin
      errors++;
      $display("exp2: %0d outputs for %0d inputs", exp_checked, exp_sent);
    end
    $display("exp2: %0d checked", exp_checked);
    done_units++;
  end

  always @(posedge clk) if (exp_out_valid) begin
    int y;
    void'($fscanf(exp_expected, "%h", y));
    if (int'(exp_out) != y) begin
      errors++;
      if (errors < 10) $display("exp2 %0d: got %0d, expected %0d", exp_checked, exp_out, y);
    end
    exp_checked++;
  end

  // ==========================================================================
  // Logarithm
  // ==========================================================================

  logic        log_valid = 1'b0, log_out_valid, log_zero;
  logic [47:0] log_in = '0;
  logic [16:0] log_log2, log_db;
  int          log_sent = 0, log_checked = 0, log_expected;

  rsp_s_log2 log_unit (
    .clk, .rst, .in_valid(log_valid), .in_value(log_in), .out_valid(log_out_valid),
    .out_zero(log_zero), .out_log2(log_log2), .out_db(log_db)
  );

  initial begin
    int handle;
    longint x;
    @(negedge rst);
    handle       = open_file("log_in.txt");
    log_expected = open_file("log_out.txt");
    while ($fscanf(handle, "%h", x) == 1) begin
      @(posedge clk);
      log_valid <= 1'b1;
      log_in    <= x[47:0];
      log_sent++;
    end
    @(posedge clk) log_valid <= 1'b0;
    repeat (20) @(posedge clk);
    if (log_checked != log_sent) begin
      errors++;
      $display("log2: %0d outputs for %0d inputs", log_checked, log_sent);
    end
    $display("log2: %0d checked", log_checked);
    done_units++;
  end

  always @(posedge clk) if (log_out_valid) begin
    int zero, l, d;
    void'($fscanf(log_expected, "%h %h %h", zero, l, d));
    if (int'(log_zero) != zero || int'(log_log2) != l || int'(log_db) != d) begin
      errors++;
      if (errors < 10) $display("log2 %0d: got %0d %0d %0d, expected %0d %0d %0d", log_checked,
                                log_zero, log_log2, log_db, zero, l, d);
    end
    log_checked++;
  end

  // ==========================================================================
  // Divider
  // ==========================================================================

  logic        divide_valid = 1'b0, divide_out_valid;
  logic [31:0] divide_n = '0;
  logic [23:0] divide_d = '0, divide_q;
  int          divide_sent = 0, divide_checked = 0, divide_expected;

  rsp_s_divider #(.NW(32), .DW(24), .QW(24)) divide_unit (
    .clk, .rst, .in_valid(divide_valid), .in_numerator(divide_n), .in_denominator(divide_d),
    .out_valid(divide_out_valid), .out_quotient(divide_q)
  );

  initial begin
    int handle, n, d;
    @(negedge rst);
    handle          = open_file("divide_in.txt");
    divide_expected = open_file("divide_out.txt");
    while ($fscanf(handle, "%h %h", n, d) == 2) begin
      @(posedge clk);
      divide_valid <= 1'b1;
      divide_n     <= n;
      divide_d     <= d[23:0];
      divide_sent++;
    end
    @(posedge clk) divide_valid <= 1'b0;
    repeat (40) @(posedge clk);
    if (divide_checked != divide_sent) begin
      errors++;
      $display("divider: %0d outputs for %0d inputs", divide_checked, divide_sent);
    end
    $display("divider: %0d checked", divide_checked);
    done_units++;
  end

  always @(posedge clk) if (divide_out_valid) begin
    int q;
    void'($fscanf(divide_expected, "%h", q));
    if (int'(divide_q) != q) begin
      errors++;
      if (errors < 10) $display("divider %0d: got %0d, expected %0d", divide_checked, divide_q, q);
    end
    divide_checked++;
  end

  // ==========================================================================
  // Square root
  // ==========================================================================

  logic        sqrt_start = 1'b0, sqrt_busy, sqrt_done;
  logic [47:0] sqrt_in = '0;
  logic [24:0] sqrt_root;
  int          sqrt_checked = 0, sqrt_cycles = 0;

  rsp_s_sqrt sqrt_unit (
    .clk, .rst, .in_start(sqrt_start), .in_value(sqrt_in), .out_busy(sqrt_busy), .out_done(sqrt_done),
    .out_root(sqrt_root)
  );

  initial begin
    int handle, expected, r;
    longint x;
    @(negedge rst);
    handle   = open_file("sqrt_in.txt");
    expected = open_file("sqrt_out.txt");
    while ($fscanf(handle, "%h", x) == 1) begin
      @(posedge clk);
      sqrt_start <= 1'b1;
      sqrt_in    <= x[47:0];
      @(posedge clk);
      sqrt_start  <= 1'b0;
      sqrt_cycles = 1;
      while (!sqrt_done) begin
        @(posedge clk);
        sqrt_cycles++;
      end
      void'($fscanf(expected, "%h", r));
      if (int'(sqrt_root) != r) begin
        errors++;
        if (errors < 10) $display("sqrt %0d: got %0d, expected %0d", sqrt_checked, sqrt_root, r);
      end
      sqrt_checked++;
    end
    $display("sqrt: %0d checked, %0d cycles each", sqrt_checked, sqrt_cycles);
    done_units++;
  end

  // ==========================================================================
  // Arctangent
  // ==========================================================================

  logic               atan_valid = 1'b0, atan_out_valid;
  logic signed [47:0] atan_x = '0, atan_y = '0;
  logic [15:0]        atan_phase;
  int                 atan_sent = 0, atan_checked = 0, atan_expected;

  rsp_s_atan2 atan_unit (
    .clk, .rst, .in_valid(atan_valid), .in_x(atan_x), .in_y(atan_y), .out_valid(atan_out_valid),
    .out_phase(atan_phase)
  );

  initial begin
    int handle;
    longint x, y;
    @(negedge rst);
    handle        = open_file("atan_in.txt");
    atan_expected = open_file("atan_out.txt");
    while ($fscanf(handle, "%h %h", x, y) == 2) begin
      @(posedge clk);
      atan_valid <= 1'b1;
      atan_x     <= x[47:0];
      atan_y     <= y[47:0];
      atan_sent++;
      @(posedge clk) atan_valid <= 1'b0;
      repeat (58) @(posedge clk);
    end
    @(posedge clk) atan_valid <= 1'b0;
    repeat (80) @(posedge clk);
    if (atan_checked != atan_sent) begin
      errors++;
      $display("atan2: %0d outputs for %0d inputs", atan_checked, atan_sent);
    end
    $display("atan2: %0d checked", atan_checked);
    done_units++;
  end

  always @(posedge clk) if (atan_out_valid) begin
    int p;
    void'($fscanf(atan_expected, "%h", p));
    if (int'(atan_phase) != p) begin
      errors++;
      if (errors < 10) $display("atan2 %0d: got %0d, expected %0d", atan_checked, atan_phase, p);
    end
    atan_checked++;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    wait (done_units == 6);
    if (errors != 0) $fatal(1, "FAIL: %0d mismatches", errors);
    $display("PASS primitives");
    $finish;
  end

endmodule
