// ============================================================================
// tb_s_spectral_decisions.sv : notch width and serial divide against the model
// ============================================================================

`timescale 1ns / 1ps

module tb_s_spectral_decisions;

  `include "tb_report.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic        notch_start = 1'b0, notch_done;
  logic [41:0] peak = '0;
  logic [55:0] noise = '0;
  logic [1:0]  window = '0;
  logic [7:0]  clutter_sigma = '0, notch_floor = '0;
  logic [3:0]  notch_min = '0, notch_max = '0, half;

  rsp_s_spectral_notch notch (
    .clk, .rst, .start(notch_start), .peak, .noise, .window, .clutter_sigma, .notch_floor, .notch_min,
    .notch_max, .done(notch_done), .half
  );

  logic        divide_start = 1'b0, divide_done;
  logic [65:0] numerator = '0;
  logic [47:0] denominator = '0;
  logic [23:0] quotient;

  rsp_s_spectral_divide #(.NW(66), .DW(48), .QW(24)) divide (
    .clk, .rst, .start(divide_start), .numerator, .denominator, .done(divide_done), .quotient
  );

  // ==========================================================================
  // Cases
  // ==========================================================================

  string path, line;
  int    fd, cycles, notches = 0, divides = 0;

  initial begin
    logic [63:0] value [8];
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "FAIL no +vectors=");
    fd = open_input({path, "/decisions.txt"});
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      if (line == "end\n") break;
      if (line.substr(0, 0) == "n") begin
        if ($sscanf(line, "n %h %h %h %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4],
                    value[5], value[6], value[7]) != 8) $fatal(1, "FAIL bad line: %s", line);
        peak          <= 42'(value[0]);
        noise         <= 56'(value[1]);
        window        <= 2'(value[2]);
        clutter_sigma <= 8'(value[3]);
        notch_floor   <= 8'(value[4]);
        notch_min     <= 4'(value[5]);
        notch_max     <= 4'(value[6]);
        notch_start   <= 1'b1;
        @(posedge clk);
        notch_start <= 1'b0;
        cycles = 0;
        while (!notch_done) begin
          @(posedge clk);
          if (++cycles > 500) $fatal(1, "FAIL notch never done: %s", line);
        end
        check(half == 4'(value[7]), $sformatf("notch %s got %0h", line, half));
        notches++;
      end else if (line.substr(0, 0) == "d") begin
        if ($sscanf(line, "d %h %h %h", numerator, value[1], value[2]) != 3) $fatal(1, "FAIL bad line: %s", line);
        denominator  <= 48'(value[1]);
        divide_start <= 1'b1;
        @(posedge clk);
        divide_start <= 1'b0;
        cycles = 0;
        while (!divide_done) begin
          @(posedge clk);
          if (++cycles > 100) $fatal(1, "FAIL divide never done: %s", line);
        end
        check(quotient == 24'(value[2]), $sformatf("divide %s got %0h", line, quotient));
        divides++;
      end else begin
        $fatal(1, "FAIL unknown line: %s", line);
      end
    end
    if (line != "end\n") $fatal(1, "FAIL no end line");
    $display("%0d notch widths, %0d divides", notches, divides);
    finish_report();
  end

endmodule
