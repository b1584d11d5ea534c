// ============================================================================
// tb_s_spectral_clean.sv : cross-trip cleaning against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_s_spectral_clean;

  `include "tb_report.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic               start = 1'b0, to_trip_2 = 1'b0, done, out_valid;
  logic [5:0]         length_m1 = '0;
  logic [63:0]        mask = '0;
  logic signed [7:0]  spectrum_exponent = '0, series_exponent = '0, out_exponent;
  logic [5:0]         spectrum_address, series_address, difference_address, out_bin;
  logic [79:0]        spectrum_data;
  logic [71:0]        series_data;
  logic [15:0]        difference_data;
  logic signed [19:0] out_h_re, out_h_im, out_v_re, out_v_im;

  rsp_s_spectral_clean dut (.*);

  // ==========================================================================
  // Stores of the caller: spectrum and series one cycle, differences two
  // ==========================================================================

  logic [79:0] spectrum_store [64];
  logic [71:0] series_store [64];
  logic [15:0] difference_store [64];
  logic [15:0] difference_1;

  always_ff @(posedge clk) begin
    spectrum_data   <= spectrum_store[spectrum_address];
    series_data     <= series_store[series_address];
    difference_1    <= difference_store[difference_address];
    difference_data <= difference_1;
  end

  logic [79:0] result [64];
  int          outputs;

  always @(posedge clk) if (out_valid) begin
    result[out_bin] = {out_h_re, out_h_im, out_v_re, out_v_im};
    outputs++;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  string path, line, head;
  int    fd, cases = 0, cycles, longest = 0;

  function automatic logic [79:0] read_word(input string tag, input int width);
    string       text, got;
    logic [31:0] value [4];
    logic [79:0] word;
    if ($fgets(text, fd) <= 0 || $sscanf(text, "%s %h %h %h %h", got, value[0], value[1], value[2], value[3]) != 5
        || got != tag)
      $fatal(1, "FAIL expected a '%s' line, read: %s", tag, text);
    word = '0;
    for (int i = 0; i < 4; i++)
      if (width == 18) word[18 * (3 - i) +: 18] = 18'(value[i]);
      else             word[20 * (3 - i) +: 20] = 20'(value[i]);
    return word;
  endfunction

  initial begin
    logic [63:0] field [7];
    logic [79:0] want [64];
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "FAIL no +vectors=");
    fd = open_input({path, "/clean.txt"});
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      if (line == "end\n") break;
      head = line;
      if ($sscanf(line, "c %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5]) != 6)
        $fatal(1, "FAIL bad case line: %s", line);
      for (int n = 0; n < 64; n++) spectrum_store[n] = read_word("y", 20);
      for (int n = 0; n < 64; n++) series_store[n] = 72'(read_word("z", 18));
      for (int n = 0; n < 64; n++) begin
        logic [15:0] code;
        if ($fgets(line, fd) <= 0 || $sscanf(line, "d %h", code) != 1) $fatal(1, "FAIL bad difference: %s", line);
        difference_store[n] = code;
      end
      for (int n = 0; n < 64; n++) want[n] = read_word("o", 20);

      outputs = 0;
      to_trip_2         <= field[0][0];
      length_m1         <= 6'(field[1]);
      mask              <= field[2];
      spectrum_exponent <= 8'(field[3]);
      series_exponent   <= 8'(field[4]);
      start             <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      cycles = 0;
      while (!done) begin
        @(posedge clk);
        if (++cycles > 3000) $fatal(1, "FAIL no done: %s", head);
      end
      if (cycles > longest) longest = cycles;
      check(outputs == 64 && out_exponent == 8'(field[5]),
            $sformatf("case %0d outputs %0d exponent %0d: %s", cases, outputs, out_exponent, head));
      for (int k = 0; k < 64; k++)
        check(result[k] == want[k], $sformatf("case %0d bin %0d: %h, expected %h: %s", cases, k, result[k],
                                              want[k], head));
      cases++;
    end
    if (line != "end\n") $fatal(1, "FAIL no end line");
    $display("%0d cleanings, longest %0d cycles", cases, longest);
    finish_report();
  end

endmodule
