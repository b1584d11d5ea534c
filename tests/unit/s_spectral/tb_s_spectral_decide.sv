// ============================================================================
// tb_s_spectral_decide.sv : decisions of whole gates against the model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_s_spectral_decide;

  `include "tb_report.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic         start = 1'b0, bank = 1'b0, header_bank = 1'b0;
  logic [5:0]   length_m1 = '0;
  logic [67:0]  peaks = '0;
  logic [351:0] settings = '0;
  logic [7:0]   h_read_address, v_read_address;
  logic [35:0]  h_read_data, v_read_data;
  logic [6:0]   header_read_address;
  logic [33:0]  header_read_data;
  logic         busy, done, first_trip, seen_later;
  logic [1:0]   window_code, seen_clutter;
  logic [63:0]  notch_1, notch_2, band_1, band_2;
  logic [23:0]  energy_q16, lag_q16;

  rsp_s_spectral_decide dut (.*);

  // ==========================================================================
  // Intake stores: gate buffers and header store, 2-cycle reads
  // ==========================================================================

  logic [35:0] h_buffer [256];
  logic [35:0] v_buffer [256];
  logic [33:0] header_store [128];
  logic [35:0] h_read_1, v_read_1;
  logic [33:0] header_read_1;

  always_ff @(posedge clk) begin
    h_read_1         <= h_buffer[h_read_address];
    v_read_1         <= v_buffer[v_read_address];
    header_read_1    <= header_store[header_read_address];
    h_read_data      <= h_read_1;
    v_read_data      <= v_read_1;
    header_read_data <= header_read_1;
  end

  // ==========================================================================
  // Phase lengths: steps 1-3, 4, 5, 6, 7 and 8-9, ended by the pulses below
  // ==========================================================================

  int phase_start, phase, phase_longest [6];

  always @(posedge clk) begin
    if (start) begin
      phase_start = 0;
      phase       = 0;
    end else if (busy || done) begin
      phase_start++;
      if (dut.front_done || dut.clean_start || dut.clean_done || done) begin
        if (phase < 6 && phase_start > phase_longest[phase]) phase_longest[phase] = phase_start;
        phase++;
        phase_start = 0;
      end
    end
  end

  // ==========================================================================
  // Committed case files
  // ==========================================================================

  logic [63:0] values [$];

  task automatic read_hex(input string path);
    int          fd;
    string       line;
    logic [63:0] value;
    values.delete();
    fd = open_input(path);
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) != 1) $fatal(1, "FAIL %s: %s", path, line);
      values.push_back(value);
    end
    $fclose(fd);
    if (values.size() == 0) $fatal(1, "FAIL %s is empty", path);
  endtask

  string       folder, names, cases [$];
  logic [63:0] samples [$], headers [$], words [$];
  logic [63:0] word;
  int          gates_run = 0, cycles, longest = 0, aborted;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/spectral";
    if (!$value$plusargs("names=%s", names)) names = "clutter50,case3,dr5,short16,noise";
    begin
      int from;
      from = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names.substr(i, i) == ",") begin
          cases.push_back(names.substr(from, i - 1));
          from = i + 1;
        end
    end
    // a start in reset is not taken
    repeat (2) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (2) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    check(!busy && !done, "start taken in reset");
    aborted = 0;

    foreach (cases[c]) begin
      int    fd, pulses, gates;
      string line, band_name;
      real   nyquist;
      fd = open_input({folder, "/", cases[c], "_info.txt"});
      void'($fgets(line, fd));
      void'($fgets(line, fd));
      if ($sscanf(line, "band %s pulses %d gates %d nyquist %f", band_name, pulses, gates, nyquist) != 4)
        $fatal(1, "FAIL %s info: %s", cases[c], line);
      $fclose(fd);
      read_hex({folder, "/", cases[c], "_samples.hex"});
      samples = values;
      read_hex({folder, "/", cases[c], "_headers.hex"});
      headers = values;
      read_hex({folder, "/", cases[c], "_settings.hex"});
      words = values;
      if (samples.size() != gates * 4 * pulses || headers.size() != pulses || words.size() != 32)
        $fatal(1, "FAIL %s: file sizes", cases[c]);
      for (int i = 0; i < 11; i++) begin
        word = words[i];
        settings[32 * i +: 32] = word[31:0];
      end
      for (int n = 0; n < 64; n++) begin
        word = n < pulses ? headers[n] : 64'd0;
        header_store[n] = {2'b11, 16'd0, word[15:0]};
      end
      fd = open_input({folder, "/", cases[c], "_decisions.txt"});

      for (int g = 0; g < gates; g++) begin
        logic [16:0] peak [4];
        int          gate, window, transforms, executed, iterations, want_seen_later, trip, first;
        logic [1:0]  want_seen;
        logic [63:0] want_notch [2], want_band [2], kept;
        int          first_flag [2];

        // samples and peaks as the intake keeps them
        for (int s = 0; s < 4; s++) begin
          peak[s] = '0;
          for (int n = 0; n < 64; n++) begin
            logic [35:0] sample;
            word   = n < pulses ? samples[(g * 4 + s) * pulses + n] : {$urandom, $urandom};
            sample = word[35:0];
            if (n < pulses)
              for (int part = 0; part < 2; part++) begin
                logic signed [17:0] value;
                logic [16:0]        magnitude;
                value     = part == 0 ? sample[35:18] : sample[17:0];
                magnitude = value[17] ? 17'(-value) : value[16:0];
                if (magnitude > peak[s]) peak[s] = magnitude;
              end
            if (s[0]) v_buffer[{1'b0, s[1], 6'(n)}] = sample;
            else      h_buffer[{1'b0, s[1], 6'(n)}] = sample;
          end
        end

        do void'($fgets(line, fd)); while (line.substr(0, 1) == "//");
        if ($sscanf(line, "gate %d window %d transforms %d executed %d iterations %d seen %b seen_b %d", gate, window,
                    transforms, executed, iterations, want_seen, want_seen_later) != 7)
          $fatal(1, "FAIL %s gate line: %s", cases[c], line);
        for (int t = 0; t < 2; t++) begin
          void'($fgets(line, fd));
          if ($sscanf(line, "gate %d trip %d first %d notch %h band %h kept %h", gate, trip, first, want_notch[t],
                      want_band[t], kept) != 6 || trip != t)
            $fatal(1, "FAIL %s trip line: %s", cases[c], line);
          first_flag[t] = first;
        end

        // the first gate is cut by a reset once, which must leave the unit idle
        if (aborted == 0) begin
          @(posedge clk);
          start     <= 1'b1;
          length_m1 <= 6'(pulses - 1);
          peaks     <= {peak[3], peak[2], peak[1], peak[0]};
          @(posedge clk);
          start <= 1'b0;
          repeat (1500) @(posedge clk);
          rst <= 1'b1;
          @(posedge clk);
          rst <= 1'b0;
          @(posedge clk);
          check(!busy && !done, "busy after a reset in a gate");
          aborted = 1;
        end
        @(posedge clk);
        start     <= 1'b1;
        length_m1 <= 6'(pulses - 1);
        peaks     <= {peak[3], peak[2], peak[1], peak[0]};
        @(posedge clk);
        start  <= 1'b0;
        cycles = 0;
        while (!done) begin
          @(posedge clk);
          if (++cycles > 20000) $fatal(1, "FAIL %s gate %0d: no done", cases[c], g);
        end
        if (cycles > longest) longest = cycles;

        check(window_code == 2'(window), $sformatf("%s gate %0d window %0d, expected %0d", cases[c], g,
                                                   window_code, window));
        check(seen_clutter == {want_seen[0], want_seen[1]} && seen_later == want_seen_later[0],
              $sformatf("%s gate %0d seen %b %b, expected %b %0d", cases[c], g, seen_clutter, seen_later,
                        {want_seen[0], want_seen[1]}, want_seen_later));
        check(first_trip == (first_flag[1] == 1), $sformatf("%s gate %0d first trip %0d", cases[c], g, first_trip));
        check(notch_1 == want_notch[0] && notch_2 == want_notch[1],
              $sformatf("%s gate %0d notches %h %h, expected %h %h", cases[c], g, notch_1, notch_2, want_notch[0],
                        want_notch[1]));
        check(band_1 == want_band[0] && band_2 == want_band[1],
              $sformatf("%s gate %0d bands %h %h, expected %h %h", cases[c], g, band_1, band_2, want_band[0],
                        want_band[1]));
        gates_run++;
      end
      $fclose(fd);
    end
    $display("%0d gates, longest %0d cycles from start to done", gates_run, longest);
    $display("longest phases: steps 1-3 %0d, 4 %0d, 5 %0d, 6 %0d, 7 %0d, 8-9 %0d", phase_longest[0],
             phase_longest[1], phase_longest[2], phase_longest[3], phase_longest[4], phase_longest[5]);
    finish_report();
  end

endmodule
