// ============================================================================
// tb_s_window_stretch.sv : stretched windows against the model
// ============================================================================

`timescale 1ns / 1ps

module tb_s_window_stretch;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        start = 1'b0;
  logic [1:0]  select = '0;
  logic [6:0]  pulses = '0;
  logic        busy, out_valid;
  logic [5:0]  out_index;
  logic [17:0] out_weight;

  rsp_s_window_stretch dut (.*);

  string path;
  int    expected;
  int    tables = 0, errors = 0;
  int    want [64];
  int    got_count;

  always @(posedge clk) if (out_valid) begin
    if (int'(out_weight) != want[out_index]) begin
      errors++;
      if (errors < 10) $display("window %0d, %0d pulses, entry %0d: got %0d, expected %0d", select, pulses,
                                out_index, out_weight, want[out_index]);
    end
    got_count++;
  end

  initial begin
    int code, count;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=");
    expected = $fopen({path, "/stretch_out.txt"}, "r");
    if (expected == 0) $fatal(1, "cannot open vectors in %s", path);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while ($fscanf(expected, "%h %h", code, count) == 2) begin
      for (int n = 0; n < 64; n++) void'($fscanf(expected, "%h", want[n]));
      got_count = 0;
      @(posedge clk);
      select <= code[1:0];
      pulses <= count[6:0];
      start  <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      @(posedge clk);
      while (busy) @(posedge clk);
      repeat (4) @(posedge clk);
      if (got_count != 64) begin
        errors++;
        $display("window %0d, %0d pulses: %0d entries", code, count, got_count);
      end
      tables++;
    end
    if (tables == 0) $fatal(1, "FAIL: no window vectors");
    if (errors != 0) $fatal(1, "FAIL: %0d mismatches in %0d windows", errors, tables);
    $display("PASS window stretch: %0d windows", tables);
    $finish;
  end

endmodule
