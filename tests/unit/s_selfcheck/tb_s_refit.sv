// ============================================================================
// tb_s_refit.sv : refit engine against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_s_refit;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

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

  string path;
  int    stimulus, expected;
  int    pairs = 0, errors = 0, spectra_checked = 0, forced = 0;
  int    cycles, slot_cycles = -1;

  task automatic check(input string what, input longint got, input longint want);
    if (got != want) begin
      errors++;
      if (errors < 20) $display("pair %0d %s: got %0h, expected %0h", pairs, what, got, want);
    end
  endtask

  initial begin
    int     passes, shift, velocity, weather_bit, settle_bit, centre, variance;
    longint mask, noise_h, noise_v, h, v;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=");
    stimulus = $fopen({path, "/refit_in.txt"}, "r");
    expected = $fopen({path, "/refit_out.txt"}, "r");
    if (stimulus == 0 || expected == 0) $fatal(1, "cannot open vectors in %s", path);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    while ($fscanf(stimulus, "%h %h %h", passes, shift, velocity) == 3) begin
      max_passes      <= 4'(passes);
      settle_shift    <= 4'(shift);
      settle_velocity <= 16'(velocity);
      if (passes == 12 && shift == 15 && velocity == 0) forced++;

      // load both spectra
      for (int x = 0; x < 2; x++) begin
        void'($fscanf(stimulus, "%h %h %h %h", weather_bit, mask, noise_h, noise_v));
        weather[x] <= weather_bit[0];
        if (x == 0) begin
          notch_a <= mask; noise_h_a <= noise_h[47:0]; noise_v_a <= noise_v[47:0];
        end else begin
          notch_b <= mask; noise_h_b <= noise_h[47:0]; noise_v_b <= noise_v[47:0];
        end
        for (int k = 0; k < 64; k++) begin
          void'($fscanf(stimulus, "%h %h", h, v));
          load_valid   <= 1'b1;
          load_address <= {1'(x), 6'(k)};
          load_h       <= h[47:0];
          load_v       <= v[47:0];
          @(posedge clk);
        end
        load_valid <= 1'b0;
      end

      // run; the engine time is fixed
      start <= 1'b1;
      @(posedge clk);
      start  <= 1'b0;
      cycles = 1;
      while (!done) begin
        @(posedge clk);
        cycles++;
      end
      if (slot_cycles < 0) slot_cycles = cycles;
      else if (cycles != slot_cycles) check("engine cycles", cycles, slot_cycles);

      // compare
      for (int x = 0; x < 2; x++) begin
        void'($fscanf(expected, "%h %h %h %h", passes, settle_bit, centre, variance));
        check($sformatf("spectrum %0d passes", x), x ? passes_b : passes_a, passes);
        check($sformatf("spectrum %0d settled", x), settled[x], settle_bit);
        check($sformatf("spectrum %0d centre", x), x ? centre_b : centre_a, centre);
        check($sformatf("spectrum %0d variance", x), x ? variance_b : variance_a, variance);
        for (int k = 0; k < 64; k++) begin
          void'($fscanf(expected, "%h %h", h, v));
          read_address <= {1'(x), 6'(k)};
          repeat (3) @(posedge clk);
          check($sformatf("spectrum %0d bin %0d H", x, k), read_h, h);
          check($sformatf("spectrum %0d bin %0d V", x, k), read_v, v);
        end
        spectra_checked++;
      end
      pairs++;
    end

    if (pairs == 0) $fatal(1, "FAIL: no refit vectors");
    if (slot_cycles > 2240) $fatal(1, "FAIL: %0d cycles exceed the slot of 2,240", slot_cycles);
    if (forced == 0) $fatal(1, "FAIL: no pair forced to 12 passes");
    if (errors != 0) $fatal(1, "FAIL: %0d mismatches in %0d pairs", errors, pairs);
    $display("PASS refit: %0d spectra, %0d pairs forced to 12 passes, %0d cycles from start to done",
             spectra_checked, forced, slot_cycles);
    $finish;
  end

endmodule
