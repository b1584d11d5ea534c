// ============================================================================
// tb_s_remodulate.sv : remodulation against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_s_remodulate;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic               in_valid = 1'b0, in_to_trip_2 = 1'b0;
  logic [5:0]         in_pulse = '0;
  logic signed [23:0] in_re = '0, in_im = '0;
  logic signed [5:0]  in_shift = '0;
  logic [15:0]        in_difference = '0;
  logic [6:0]         in_pulses = '0;
  logic               out_valid;
  logic signed [17:0] out_re, out_im;

  rsp_s_remodulate dut (.*);

  string path;
  int    stimulus, expected;
  int    sent = 0, checked = 0, errors = 0;

  initial begin
    int shift, to_trip, pulses, re, im, code;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=");
    stimulus = $fopen({path, "/remodulate_in.txt"}, "r");
    expected = $fopen({path, "/remodulate_out.txt"}, "r");
    if (stimulus == 0 || expected == 0) $fatal(1, "cannot open vectors in %s", path);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while ($fscanf(stimulus, "%h %h %h", shift, to_trip, pulses) == 3) begin
      for (int n = 0; n < 128; n++) begin
        void'($fscanf(stimulus, "%h %h %h", re, im, code));
        @(posedge clk);
        in_valid      <= 1'b1;
        in_pulse      <= 6'(n % 64);
        in_re         <= re[23:0];
        in_im         <= im[23:0];
        in_shift      <= shift[5:0];
        in_difference <= code[15:0];
        in_to_trip_2  <= to_trip[0];
        in_pulses     <= pulses[6:0];
        sent++;
      end
    end
    @(posedge clk) in_valid <= 1'b0;
    repeat (30) @(posedge clk);
    if (sent == 0 || checked != sent) $fatal(1, "FAIL: %0d outputs for %0d inputs", checked, sent);
    if (errors != 0) $fatal(1, "FAIL: %0d of %0d samples differ", errors, checked);
    $display("PASS remodulate: %0d samples", checked);
    $finish;
  end

  always @(posedge clk) if (out_valid) begin
    int re, im;
    void'($fscanf(expected, "%h %h", re, im));
    if (out_re != re[17:0] || out_im != im[17:0] || re[31:18] != 0 || im[31:18] != 0) begin
      errors++;
      if (errors < 10) $display("sample %0d: got %0d %0d, expected %0d %0d", checked, out_re, out_im,
                                $signed(re[17:0]), $signed(im[17:0]));
    end
    checked++;
  end

endmodule
