// ============================================================================
// tb_front_end.sv : sample domain against the model's chain cases
// ============================================================================

`timescale 1ns / 1ps

module tb_front_end;

  import rsp_pkg::*;

  `include "tb_report.svh"
  `include "tb_vectors.svh"

  localparam int DELAY_LINE = 9601;

  logic sample_clk = 1'b0, rst_sample = 1'b1;
  always #5 sample_clk = ~sample_clk;

  logic [13:0]      adc_h_sample = '0, adc_v_sample = '0, adc_b_sample = '0;
  logic             adc_h_good = 1'b1, adc_v_good = 1'b1, adc_b_good = 1'b1;
  logic             pulse_trigger = 1'b0, dwell_start = 1'b0;
  sample_settings_t settings = '0;
  logic [15:0]      azimuth = '0, elevation = '0;
  logic             coef_write = 1'b0, coef_filter = 1'b0;
  logic [7:0]       coef_address = '0;
  logic [17:0]      coef_data = '0;
  logic             rc_valid;
  logic [37:0]      rc_word;
  logic [31:0]      status_increment;
  logic [15:0]      status_burst_phase, status_burst_freq;
  logic             status_burst_valid, status_pulse_cut;

  rsp_front_end dut (.*);

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string   case_dir;
  vector_t adc_h[$], adc_v[$], adc_b[$], control[$], settings_list[$], pedestal[$], words[$];

  // Cycle in which each expected word leaves
  longint  word_cycle[$];

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/fe/d10_afc";
    read_vectors({case_dir, "/adc_h.hex"}, adc_h);
    read_vectors({case_dir, "/adc_v.hex"}, adc_v);
    read_vectors({case_dir, "/adc_b.hex"}, adc_b);
    read_vectors({case_dir, "/control.hex"}, control);
    read_vectors({case_dir, "/settings.hex"}, settings_list);
    read_vectors({case_dir, "/pedestal.hex"}, pedestal);
    read_vectors({case_dir, "/rc_words.hex"}, words);
    if ($test$plusargs("corrupt_expected")) words[words.size() / 2][5] ^= 1'b1;
  endtask

  // Output times from the trigger, range zero and the dwell's settings
  task automatic plan_word_times();
    sample_settings_t in_force;
    bit started = 1'b0;
    int dwell = 0;
    for (longint t = 0; t < control.size(); t++) begin
      if (control[t][0] && control[t][1]) begin
        in_force = sample_settings_t'(settings_list[dwell][139:0]);
        dwell++;
        started = 1'b1;
      end
      if (control[t][0] && started) begin
        longint r = in_force.range_zero, d = in_force.decimation;
        for (int w = 0; w < 4; w++) word_cycle.push_back(t + r + 4 * d + DELAY_LINE - 4 + w);
        for (int g = 0; g <= in_force.gate_count_m1; g++)
          for (int w = 0; w < 4; w++) word_cycle.push_back(t + r + 4 * d * (g + 1) + DELAY_LINE + w);
      end
    end
  endtask

  // ==========================================================================
  // Drive and compare
  // ==========================================================================

  longint cycle = -10;
  int     words_seen = 0, value_errors = 0, time_errors = 0;
  int     settings_index = 0, pulse_index = 0;

  // Outputs of cycle c are read at its falling edge, and the inputs of cycle
  // c + 1 are driven 1 ns after the rising edge that starts it. Driven at the
  // edge itself, Verilator 5.046 let the design's input registers take them
  // in the same edge, which made every latency read one cycle short.
  task automatic compare_outputs();
    if (cycle >= 0 && rc_valid) begin
      if (words_seen < words.size()) begin
        if (rc_word != words[words_seen][37:0]) begin
          value_errors++;
          check(1'b0, $sformatf("word %0d at cycle %0d: 0x%010h, want 0x%010h (%s)", words_seen, cycle,
                                rc_word, words[words_seen][37:0],
                                words[words_seen][36] ? "header" : "gate"));
        end
        if (words_seen < word_cycle.size() && cycle != word_cycle[words_seen]) begin
          time_errors++;
          if (time_errors <= 5)
            check(1'b0, $sformatf("word %0d left at cycle %0d, want %0d", words_seen, cycle,
                                  word_cycle[words_seen]));
        end
      end
      words_seen++;
    end
  endtask

  // Matched-filter load before the first dwell start. Both banks start at
  // zero, and until a dwell start every write goes to both banks, two cycles
  // apart. The low-pass banks copy their table in the first 64 cycles after
  // configuration, so the writes wait for that. A second reset follows,
  // which keeps the banks, and the zero history matches the model's start.
  bit   load_bank_one;
  vector_t lowpass_table[$], matched_table[$];

  task automatic write_coefficient(input bit filter, input int address, input logic [17:0] value);
    @(posedge sample_clk);
    coef_write   <= 1'b1;
    coef_filter  <= filter;
    coef_address <= 8'(address);
    coef_data    <= value;
    @(posedge sample_clk);
    coef_write   <= 1'b0;
    @(posedge sample_clk);
  endtask

  task automatic preload_matched();
    sample_settings_t first = sample_settings_t'(settings_list[0][139:0]);
    read_vectors($sformatf("rtl/tables/fe_mf_d%0d.hex", first.decimation), matched_table);
    repeat (10) @(posedge sample_clk);
    rst_sample <= 1'b0;
    repeat (80) @(posedge sample_clk);
    for (int k = 0; k < first.mf_half_taps; k++) write_coefficient(1'b1, k, matched_table[k][17:0]);
    repeat (5) @(posedge sample_clk);
    rst_sample <= 1'b1;
  endtask

  longint reset_at;
  int     words_before_reset = 0, words_in_reset = 0;

  // Scheduled coefficient writes, {cycle, filter, address, data}
  vector_t coef_writes[$];
  int      writes_done = 0;

  task automatic run_cycles(input longint last);
    while (cycle < last) begin
      @(negedge sample_clk);
      compare_outputs();
      @(posedge sample_clk);
      #1;
      cycle++;
      rst_sample <= cycle < 0;
      coef_write <= 1'b0;
      if (writes_done < coef_writes.size() && coef_writes[writes_done][58:27] == cycle) begin
        coef_write   <= 1'b1;
        coef_filter  <= coef_writes[writes_done][26];
        coef_address <= coef_writes[writes_done][25:18];
        coef_data    <= coef_writes[writes_done][17:0];
        writes_done++;
      end
      if (cycle >= 0 && cycle < adc_h.size()) begin
        adc_h_sample  <= adc_h[cycle][13:0];
        adc_v_sample  <= adc_v[cycle][13:0];
        adc_b_sample  <= adc_b[cycle][13:0];
        pulse_trigger <= control[cycle][0];
        dwell_start   <= control[cycle][1];
        if (control[cycle][0] && control[cycle][1]) begin
          settings <= sample_settings_t'(settings_list[settings_index][139:0]);
          settings_index++;
        end
        if (control[cycle][0]) begin
          {azimuth, elevation} <= pedestal[pulse_index][31:0];
          pulse_index++;
        end
      end else begin
        pulse_trigger <= 1'b0;
        dwell_start   <= 1'b0;
      end
    end
  endtask

  initial begin
    load_case();
    plan_word_times();
    check(word_cycle.size() == words.size(),
          $sformatf("%0d words planned from the triggers, %0d in the file", word_cycle.size(), words.size()));

    // Bank 1 case: every dwell runs on coefficients written by the port
    load_bank_one = $test$plusargs("bank_one");
    if (!$test$plusargs("no_preload")) preload_matched();
    if (load_bank_one) foreach (settings_list[k]) settings_list[k][8] = 1'b1;
    if ($test$plusargs("coef_writes")) read_vectors({case_dir, "/coef_writes.hex"}, coef_writes);

    // Optional reset of the sample domain in mid-pulse: the words before it
    // must be a prefix of the case, none may leave during it, and the case
    // then runs again in full from the end of the reset.
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (reset_at >= 0) begin
      run_cycles(reset_at);
      check(words_seen > 0 && words_seen < words.size(),
            $sformatf("reset at cycle %0d falls outside the word stream (%0d words out)", reset_at, words_seen));
      $display("reset at cycle %0d after %0d words", reset_at, words_seen);
      words_before_reset = words_seen;
      // The edge of k = 0 ends the last cycle before the reset and that of
      // k = 1 the first reset cycle, whose output register may still hold a
      // word. From k = 2 on no word may leave.
      for (int k = 0; k < 31; k++) begin
        @(posedge sample_clk);
        if (k < 2) begin
          compare_outputs();
          cycle++;
        end
        else if (rc_valid) words_in_reset++;
        rst_sample    <= 1'b1;
        pulse_trigger <= 1'b0;
        dwell_start   <= 1'b0;
      end
      check(words_in_reset == 0, $sformatf("%0d words left during the reset", words_in_reset));
      check(value_errors == 0 && time_errors == 0, "words before the reset differ");
      cycle = -1;
      words_seen = 0;
      settings_index = 0;
      pulse_index = 0;
    end
    run_cycles(longint'(adc_h.size()) + 200);

    check(words_seen == words.size(), $sformatf("%0d words left the front end, want %0d",
                                                words_seen, words.size()));
    check(value_errors == 0, $sformatf("%0d words differ from the model", value_errors));
    check(time_errors == 0, $sformatf("%0d words left at the wrong cycle", time_errors));
    check(writes_done == coef_writes.size(),
          $sformatf("%0d of %0d coefficient writes made", writes_done, coef_writes.size()));
    check(settings_index == settings_list.size() && pulse_index == pedestal.size(),
          "control file and settings or pedestal files disagree");
    $display("%s%s: %0d words compared", case_dir, load_bank_one ? " on bank 1" : "", words_seen);
    finish_report();
  end

endmodule
