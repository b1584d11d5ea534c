// ============================================================================
// tb_s_fft64.sv : FFT against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_s_fft64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic               in_valid = 1'b0, in_first = 1'b0, in_inverse = 1'b0;
  logic signed [17:0] in_re = '0, in_im = '0;
  logic               out_valid, out_first, out_inverse;
  logic [5:0]         out_bin;
  logic signed [19:0] out_re, out_im;

  rsp_s_fft64 dut (.*);

  // output position k' of a block leaves LATENCY + k' cycles after its first sample
  localparam int LATENCY = 83;

  string path;
  int    stimulus, expected;
  int    checked = 0, errors = 0, first_seen = 0;
  int    sent = 0, first_out_cycle = -1, first_in_cycle = -1, cycle = 0;
  int    late = 0;
  int    block_start [$];

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs change 1 ns after the rising edge and outputs are read at the
  // falling edge. Verilator runs a non-blocking assignment in an initial block
  // as a blocking one, so a drive at the edge itself reaches the DUT a cycle early.
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // first blocks of the vectors sent again after a reset in the middle of a block
  localparam int REPEATED = 8;

  // sends the vectors from the start, at most limit samples
  task automatic send(input int limit);
    int gap, inverse, re, im, count;
    count = 0;
    $fclose(stimulus);
    stimulus = $fopen({path, "/fft_in.txt"}, "r");
    if (stimulus == 0) $fatal(1, "cannot open vectors in %s", path);
    while (count < limit && $fscanf(stimulus, "%h %h %h %h", gap, inverse, re, im) == 4) begin
      if (gap != 0) begin
        in_valid = 1'b0;
        step(gap);
      end
      in_valid   = 1'b1;
      in_first   = (sent % 64) == 0;
      in_inverse = inverse[0];
      in_re      = re[17:0];
      in_im      = im[17:0];
      if (sent == 0) first_in_cycle = cycle;
      if (sent % 64 == 0) block_start.push_back(cycle);
      sent++;
      count++;
      step();
    end
    in_valid = 1'b0;
  endtask

  task automatic settle;
    step(200);
    if (checked != sent) $fatal(1, "FAIL: %0d outputs for %0d inputs", checked, sent);
    if (errors != 0) $fatal(1, "FAIL: %0d of %0d bins differ", errors, checked);
    if (late != 0) $fatal(1, "FAIL: %0d of %0d bins off the latency of %0d", late, checked, LATENCY);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=");
    stimulus = $fopen({path, "/fft_in.txt"}, "r");
    expected = $fopen({path, "/fft_out.txt"}, "r");
    if (stimulus == 0 || expected == 0) $fatal(1, "cannot open vectors in %s", path);
    step(4);
    rst = 1'b0;
    send(1 << 30);
    settle();

    // A block cut by a one-cycle reset leaves stale words in the delay lines,
    // none of which may come out as a bin.
    $fclose(expected);
    expected = $fopen({path, "/fft_out.txt"}, "r");
    for (int i = 0; i < 40; i++) begin
      in_valid   = 1'b1;
      in_first   = i == 0;
      in_inverse = 1'b0;
      in_re      = 18'(1000 * i);
      in_im      = 18'(-700 * i);
      step();
    end
    in_valid = 1'b0;
    rst      = 1'b1;
    step();
    rst = 1'b0;
    send(REPEATED * 64);
    settle();

    $display("PASS fft64: %0d bins, latency %0d, %0d blocks after a reset within a block", checked,
             first_out_cycle - first_in_cycle, REPEATED);
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  always @(negedge clk) begin
    int bin, inverse, re, im;
    if (!rst && $isunknown(out_valid)) begin
      errors++;
      if (errors < 10) $display("unknown out_valid at cycle %0d", cycle);
    end
    if (!rst && out_valid === 1'b1) begin
      if ($fscanf(expected, "%h %h %h %h", bin, inverse, re, im) != 4) begin
        errors++;
        $display("extra output at %0d", checked);
      end else begin
        if (first_out_cycle < 0) first_out_cycle = cycle;
        if (cycle != block_start[checked / 64] + LATENCY + checked % 64) begin
          late++;
          if (late < 10)
            $display("bin %0d of block %0d: left %0d cycles after the first sample, expected %0d",
                     checked % 64, checked / 64, cycle - block_start[checked / 64], LATENCY + checked % 64);
        end
        // case inequality, so an unknown output bit is an error
        if (out_first !== ((checked % 64) == 0) || out_bin !== bin[5:0] || out_inverse !== inverse[0] ||
            out_re !== re[19:0] || out_im !== im[19:0] || bin[31:6] != 0 || inverse[31:1] != 0 ||
            re[31:20] != 0 || im[31:20] != 0) begin
          errors++;
          if (errors < 10)
            $display("bin %0d of block %0d: got %0d %0d %0d, expected %0d %0d %0d", checked % 64,
                     checked / 64, out_bin, out_re, out_im, bin, $signed(re[19:0]), $signed(im[19:0]));
        end
      end
      checked++;
    end
  end

endmodule
