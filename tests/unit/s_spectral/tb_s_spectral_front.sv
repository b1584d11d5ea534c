// ============================================================================
// tb_s_spectral_front.sv : spectral front stage against model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_s_spectral_front;

  `include "tb_report.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic               start = 1'b0, bank = 1'b0;
  logic [5:0]         length_m1 = '0;
  logic [67:0]        peaks = '0;
  logic [59:0]        settings = '0;
  logic [7:0]         h_read_address, v_read_address;
  logic [35:0]        h_read_data, v_read_data;
  logic               spectrum_valid, spectrum_final, spectrum_trip;
  logic [5:0]         spectrum_bin;
  logic signed [19:0] spectrum_h_re, spectrum_h_im, spectrum_v_re, spectrum_v_im;
  logic [6:0]         block_read_address = '0;
  logic [6:0]         series_read_address;

  assign series_read_address = block_read_address;
  logic [71:0]        series_read_data;
  logic [79:0]        spectrum_read_data;
  logic [41:0]        power_read_data;
  logic               busy, done, first_trip;
  logic [1:0]         window_code, seen_clutter, strong_clutter, possible_clutter;
  logic [5:0]         probe_shift_1, probe_shift_2, spectrum_shift_1, spectrum_shift_2;
  logic [4:0]         series_shift_1, series_shift_2;
  logic [23:0]        energy_q16, lag_q16;
  logic [55:0]        probe_noise_1, probe_noise_2;

  rsp_s_spectral_front dut (.*);

  // ==========================================================================
  // Gate buffers, {bank, trip, pulse}, 2-cycle read
  // ==========================================================================

  logic [35:0] h_buffer [256];
  logic [35:0] v_buffer [256];
  logic [35:0] h_read_1, v_read_1;

  always_ff @(posedge clk) begin
    h_read_1    <= h_buffer[h_read_address];
    v_read_1    <= v_buffer[v_read_address];
    h_read_data <= h_read_1;
    v_read_data <= v_read_1;
  end

  // ==========================================================================
  // Probe capture from the observation port
  // ==========================================================================

  logic [79:0] probe_seen [128];
  int          probe_count, final_count;

  always @(posedge clk) begin
    if (spectrum_valid && !spectrum_final) begin
      probe_seen[{spectrum_trip, spectrum_bin}] = {spectrum_h_re, spectrum_h_im, spectrum_v_re, spectrum_v_im};
      probe_count++;
    end
    if (spectrum_valid && spectrum_final) final_count++;
  end

  // ==========================================================================
  // Vector reading
  // ==========================================================================

  int fd;

  function automatic string next_line();
    string line;
    forever begin
      if ($fgets(line, fd) <= 0) return "";
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      return line;
    end
  endfunction

  function automatic logic [79:0] block_word(input string tag, input int width);
    string       line, got_tag;
    logic [31:0] value [4];
    logic [79:0] word;
    line = next_line();
    if ($sscanf(line, "%s %h %h %h %h", got_tag, value[0], value[1], value[2], value[3]) != 5 || got_tag != tag)
      $fatal(1, "FAIL expected a '%s' line, read: %s", tag, line);
    word = '0;
    for (int i = 0; i < 4; i++) begin
      logic [31:0] mask, field;
      mask  = (32'd1 << width) - 1;
      field = value[i] & mask;
      if (field[width-1]) field |= ~mask;
      word[20*(3-i) +: 20] = field[19:0];
    end
    return word;
  endfunction

  function automatic logic [79:0] sign_extend_series(input logic [71:0] series);
    logic [79:0] word;
    for (int i = 0; i < 4; i++) word[20*(3-i) +: 20] = 20'(signed'(series[18*(3-i) +: 18]));
    return word;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  string path, case_name, line, tag;
  int    list, pulses, gates, gate, slot_cycles, worst_cycles = 0;
  int    words_read, cases_run = 0;
  logic [31:0] word [11];
  logic [7:0]  want_shift [4];
  int    want_window, want_first, want_seen, want_strong, want_possible;
  logic [23:0] want_energy, want_lag;
  logic [55:0] want_noise [2];
  logic [79:0] want_probe [128], want_final [128], want_series [128];
  logic [43:0] want_power [128];

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "FAIL no +vectors=");
    list = open_input({path, "/cases.txt"});
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    while ($fgets(case_name, list) > 0) begin
      if (case_name.len() >= 2 && case_name.substr(0, 1) == "//") continue;
      case_name = case_name.substr(0, case_name.len() - 2);
      fd = open_input({path, "/", case_name, ".txt"});
      line = next_line();
      if ($sscanf(line, "case %d %d", pulses, gates) != 2) $fatal(1, "FAIL %s: no case line", case_name);
      line = next_line();
      words_read = $sscanf(line, "settings %h %h %h %h %h %h %h %h %h %h %h", word[0], word[1], word[2],
                           word[3], word[4], word[5], word[6], word[7], word[8], word[9], word[10]);
      if (words_read != 11) $fatal(1, "FAIL %s: settings line", case_name);
      settings = 60'({word[1], word[0]});
      cases_run++;

      for (int g = 0; g < gates; g++) begin
        logic [16:0] peak [4];
        line = next_line();
        if ($sscanf(line, "gate %d %h %h %h %h %d %d %d %d %d %h %h %h %h", gate, want_shift[0], want_shift[1],
                    want_shift[2], want_shift[3],
                    want_window, want_first, want_seen, want_strong, want_possible, want_energy, want_lag,
                    want_noise[0], want_noise[1]) != 14)
          $fatal(1, "FAIL %s: gate line %0d: %s", case_name, g, line);

        // samples into the bank of this gate, peaks as the intake keeps them
        bank = g[0];
        for (int s = 0; s < 4; s++) begin
          peak[s] = '0;
          for (int n = 0; n < 64; n++) begin
            logic [35:0] sample;
            sample = {$urandom, $urandom};
            if (n < pulses) begin
              line = next_line();
              if ($sscanf(line, "x %h", sample) != 1) $fatal(1, "FAIL %s: sample line: %s", case_name, line);
              for (int part = 0; part < 2; part++) begin
                logic signed [17:0] value;
                logic [16:0]        magnitude;
                value     = part == 0 ? sample[35:18] : sample[17:0];
                magnitude = value[17] ? 17'(-value) : value[16:0];
                if (magnitude > peak[s]) peak[s] = magnitude;
              end
            end
            // pulses beyond the dwell hold stale words, which the window must drop
            if (s[0]) v_buffer[{bank, s[1], 6'(n)}] = sample;
            else      h_buffer[{bank, s[1], 6'(n)}] = sample;
          end
        end
        for (int i = 0; i < 128; i++) want_probe[i]  = block_word("p", 20);
        for (int i = 0; i < 128; i++) want_final[i]  = block_word("z", 20);
        for (int i = 0; i < 128; i++) want_series[i] = block_word("s", 18);
        for (int i = 0; i < 128; i++) begin
          logic [63:0] value;
          line = next_line();
          if ($sscanf(line, "w %h", value) != 1) $fatal(1, "FAIL %s: power line: %s", case_name, line);
          want_power[i] = 44'(value);
        end

        // run the gate
        probe_count = 0;
        final_count = 0;
        @(posedge clk);
        start     <= 1'b1;
        length_m1 <= 6'(pulses - 1);
        peaks     <= {peak[3], peak[2], peak[1], peak[0]};
        @(posedge clk);
        start     <= 1'b0;
        slot_cycles = 0;
        while (!done) begin
          @(posedge clk);
          slot_cycles++;
          if (slot_cycles > 4000) $fatal(1, "FAIL %s gate %0d: no done", case_name, g);
        end
        if (slot_cycles > worst_cycles) worst_cycles = slot_cycles;

        // decisions
        check(probe_shift_1 == 6'(want_shift[0]) && probe_shift_2 == 6'(want_shift[1]) &&
              spectrum_shift_1 == 6'(want_shift[2]) && spectrum_shift_2 == 6'(want_shift[3]),
              $sformatf("%s gate %0d block shifts %0d %0d %0d %0d", case_name, g, probe_shift_1, probe_shift_2,
                        spectrum_shift_1, spectrum_shift_2));
        check(window_code == 2'(want_window), $sformatf("%s gate %0d window %0d, expected %0d", case_name, g,
                                                       window_code, want_window));
        check(first_trip == want_first[0], $sformatf("%s gate %0d first trip %0d, expected %0d", case_name, g,
                                                    first_trip, want_first));
        check(seen_clutter == 2'(want_seen) && strong_clutter == 2'(want_strong) &&
              possible_clutter == 2'(want_possible),
              $sformatf("%s gate %0d tests seen %b strong %b possible %b, expected %b %b %b", case_name, g,
                        seen_clutter, strong_clutter, possible_clutter, 2'(want_seen), 2'(want_strong),
                        2'(want_possible)));
        check(energy_q16 == want_energy && lag_q16 == want_lag,
              $sformatf("%s gate %0d window sums %0h %0h, expected %0h %0h", case_name, g, energy_q16, lag_q16,
                        want_energy, want_lag));
        check(probe_noise_1 == want_noise[0] && probe_noise_2 == want_noise[1],
              $sformatf("%s gate %0d probe noise %0h %0h, expected %0h %0h", case_name, g, probe_noise_1,
                        probe_noise_2, want_noise[0], want_noise[1]));
        check(probe_count == 128 && final_count == (want_window == 2 ? 0 : 128),
              $sformatf("%s gate %0d transform outputs %0d %0d", case_name, g, probe_count, final_count));

        // probe spectra, then the stores read back
        for (int i = 0; i < 128; i++)
          check(probe_seen[i] == want_probe[i], $sformatf("%s gate %0d probe trip %0d bin %0d: %h, expected %h",
                                                          case_name, g, i / 64 + 1, i % 64, probe_seen[i],
                                                          want_probe[i]));
        for (int i = 0; i < 128; i++) begin
          block_read_address <= 7'(i);
          @(posedge clk);
          @(posedge clk);
          #1;
          check(spectrum_read_data == want_final[i],
                $sformatf("%s gate %0d spectrum trip %0d bin %0d: %h, expected %h", case_name, g, i / 64 + 1,
                          i % 64, spectrum_read_data, want_final[i]));
          check(sign_extend_series(series_read_data) == want_series[i],
                $sformatf("%s gate %0d series trip %0d pulse %0d: %h, expected %h", case_name, g, i / 64 + 1,
                          i % 64, sign_extend_series(series_read_data), want_series[i]));
          check(44'(power_read_data) == want_power[i],
                $sformatf("%s gate %0d power trip %0d bin %0d: %h, expected %h", case_name, g, i / 64 + 1,
                          i % 64, power_read_data, want_power[i]));
        end
      end
      line = next_line();
      if (line != "end\n") $fatal(1, "FAIL %s: no end line", case_name);
      $fclose(fd);
    end
    if (cases_run == 0) $fatal(1, "FAIL no case in the list");
    $display("%0d cases, longest gate %0d cycles from start to done", cases_run, worst_cycles);
    finish_report();
  end

endmodule
