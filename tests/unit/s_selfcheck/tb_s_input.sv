// ============================================================================
// tb_s_input.sv : intake slot timing at the maximum gate rate
// ============================================================================

`timescale 1ns / 1ps

module tb_s_input;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        ct_valid = 1'b0, ct_ready;
  logic [1:0]  ct_kind = '0, ct_stream = '0;
  logic [10:0] ct_gate = '0;
  logic [5:0]  ct_pulse = '0;
  logic [35:0] ct_data = '0;
  logic [7:0]  h_read_address = '0, v_read_address = '0;
  logic [35:0] h_read_data, v_read_data;
  logic [6:0]  header_read_address = '0;
  logic [33:0] header_read_data;
  logic        slot_start, slot_bank, slot_header_bank, slot_last_gate;
  logic [10:0] slot_gate;
  logic [5:0]  slot_dwell_length_m1;
  logic [15:0] slot_dwell_number;
  logic [67:0] slot_peaks;
  logic        dwell_end, dwell_invalid, intake_stall;
  logic        slot_opening;
  // End records of cut dwells are taken at once
  logic        end_valid, end_needed, end_room = 1'b1;
  logic [10:0] end_gate;
  logic [5:0]  end_position;

  rsp_s_input dut (.*);

  // samples arrive every PERIOD_PPM / 1e6 * 9 cycles on average
  int unsigned period_ppm;
  int          gates;
  int          dwells;
  longint      cycle = 0;
  longint      budget = 0;
  longint      min_spacing = 1000000;
  longint      last_start = -1;
  int          starts = 0, stalls = 0, bad_spacing = 0, wrong_gate = 0, expected_gate = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Inputs change 1 ns after the rising edge and outputs are read at the
  // falling edge. Verilator runs a non-blocking assignment in an initial block
  // as a blocking one, so a drive at the edge itself reaches the DUT a cycle early.
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  always @(negedge clk) if (!rst) begin
    if (intake_stall) stalls++;
    if (slot_start) begin
      if (last_start >= 0 && cycle - last_start < 2240) bad_spacing++;
      if (last_start >= 0 && cycle - last_start < min_spacing) min_spacing = cycle - last_start;
      if (slot_gate != 11'(expected_gate)) wrong_gate++;
      expected_gate = (expected_gate + 1) % gates;
      last_start = cycle;
      starts++;
    end
  end

  task automatic send(input logic [1:0] kind, input int gate, input int stream, input int pulse,
                      input logic [35:0] data);
    ct_valid  = 1'b1;
    ct_kind   = kind;
    ct_gate   = 11'(gate);
    ct_stream = 2'(stream);
    ct_pulse  = 6'(pulse);
    ct_data   = data;
    do @(negedge clk); while (!ct_ready);
    step();
    ct_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("ppm=%d", period_ppm)) period_ppm = 1000000;
    if (!$value$plusargs("gates=%d", gates)) gates = 40;
    if (!$value$plusargs("dwells=%d", dwells)) dwells = 3;
    step(5);
    rst = 1'b0;
    step();
    for (int d = 0; d < dwells; d++) begin
      for (int p = 0; p < 64; p++) begin
        send(2'd0, 0, 0, p, {16'(d), 6'(p), 6'd63, 5'd10, 3'd0});
        send(2'd0, 0, 1, p, {11'(gates - 1), 20'd100000, 5'b11000});
        send(2'd0, 0, 2, p, {16'(p * 977), 16'(p * 31), 4'd0});
        send(2'd0, 0, 3, p, 36'd0);
      end
      for (int g = 0; g < gates; g++)
        for (int s = 0; s < 4; s++)
          for (int p = 0; p < 64; p++) begin
            // pace the reader: 9 cycles per word scaled by the clock ratio
            budget += 64'(9) * period_ppm - 1000000;
            while (budget >= 1000000) begin
              budget -= 1000000;
              step();
            end
            send(2'd1, g, s == 0 ? 0 : s == 1 ? 2 : s == 2 ? 1 : 3, p, {18'(g), 18'(p)});
          end
      send(2'd2, 0, 0, 0, 36'd0);
    end
    repeat (5000) @(posedge clk);
    $display("ppm %0d: %0d slots for %0d gates, %0d stall cycles, %0d short spacings, %0d wrong gates",
             period_ppm, starts, gates * dwells, stalls, bad_spacing, wrong_gate);
    if (starts != gates * dwells || bad_spacing != 0 || wrong_gate != 0) $fatal(1, "FAIL intake");
    if ($test$plusargs("expect_stall") != (stalls != 0)) $fatal(1, "FAIL intake stall expectation");
    $display("PASS intake ppm %0d stalls %0d, shortest slot spacing %0d", period_ppm, stalls, min_spacing);
    $finish;
  end

endmodule
