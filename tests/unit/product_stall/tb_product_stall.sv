// ============================================================================
// tb_product_stall.sv : short dwells against a stalled product FIFO
// ============================================================================

`timescale 1ns / 1ps

module tb_product_stall;

  `include "chain_harness.svh"

  // ==========================================================================
  // Register slice and product formatter
  // ==========================================================================

  logic          record_valid, record_ready, record_trip, record_last;
  logic [10:0]   record_gate;
  logic [127:0]  record_field;
  logic          format_valid, format_commit;
  bit            stall = 1'b0;

  fifo_skid #(.WIDTH(141)) product_slice (
    .clk       (clk),
    .rst       (rst_backend),
    .flush     (1'b0),
    .in_valid  (pr_valid),
    .in_ready  (pr_ready),
    .in_data   ({pr_trip, pr_gate, pr_last, pr_field}),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  ({record_trip, record_gate, record_last, record_field})
  );

  // The stall stands for a product FIFO that stays full: no word is taken,
  // so the packet checker sees no word and no commit while it lasts.
  fmt_product formatter (
    .clk, .rst(rst_backend), .enable(1'b1),
    .pr_valid(record_valid), .pr_ready(record_ready), .pr_trip(record_trip), .pr_gate(record_gate),
    .pr_last(record_last), .pr_field(record_field),
    .dwell_valid, .dwell_number, .dwell_azimuth, .dwell_elevation, .dwell_flags, .dwell_room,
    .wr_valid(format_valid), .wr_ready(wr_ready && !stall), .wr_data, .wr_commit(format_commit),
    .wr_info, .wr_info_ready
  );

  assign wr_valid  = format_valid && !stall;
  assign wr_commit = format_commit;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  localparam int MAX_DWELLS = 128;

  typedef struct {
    logic [15:0] azimuth;
    logic [15:0] elevation;
    int          gates;
    int          start;
  } source_t;

  source_t source[int];
  int      source_count = 0;

  task automatic load_vectors();
    int          fd, count, number, gates, start;
    string       line;
    logic [15:0] azimuth, elevation;

    if (!$value$plusargs("vectors=%s", path)) path = "build/productstall/vectors";
    read_chain_vectors(path);

    fd = open_input({path, "/dwells.txt"});
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %d %d", number, azimuth, elevation, gates, start);
      if (count != 5) begin
        check(1'b0, $sformatf("dwell line unparsed: %s", line));
        continue;
      end
      source[number] = '{azimuth: azimuth, elevation: elevation, gates: gates, start: start};
      source_count++;
    end
    $fclose(fd);
    check(stream.size() > 0 && expected.size() > 0 && source_count > 0 && source_count <= MAX_DWELLS,
          $sformatf("vectors present: %0d words, %0d dwells", stream.size(), source_count));
  endtask

  // ==========================================================================
  // Stall of the product FIFO
  // ==========================================================================

  real stall_start_us = 500.0, stall_us = 2000.0;
  int  stall_words = 0, outstanding_peak = 0, peak_cycle = 0, stall_cycle = 0;
  int  lost_before_stall = -1;
  int  descriptors_in_stall = 0, markers_in_stall = 0;

  task automatic run_stall();
    void'($value$plusargs("stall_start_us=%f", stall_start_us));
    void'($value$plusargs("stall_us=%f", stall_us));
    #(stall_start_us * 1us);
    @(posedge clk);
    #1;
    lost_before_stall = int'(status[4][15:0]);
    stall_cycle       = cycle;
    stall             = 1'b1;
    #(stall_us * 1us);
    @(posedge clk);
    #1;
    stall = 1'b0;
  endtask

  always @(negedge clk) if (stall && format_valid) stall_words++;

  // ==========================================================================
  // Corner-turn stream: descriptors and dwell-end markers
  // ==========================================================================

  int          markers = 0, lasts = 0, received = 0;
  bit          cut [MAX_DWELLS];
  bit          verbose = $test$plusargs("verbose");

  always @(negedge clk) begin
    if (!rst_backend && dwell_valid) begin
      dwell_t d;
      d = '{number: dwell_number, azimuth: dwell_azimuth, elevation: dwell_elevation, flags: dwell_flags,
            gates: int'(dwell_gate_count_m1) + 1, whole: 1'b0};
      if (dwells.size() < MAX_DWELLS) dwells.push_back(d);
      if (stall) descriptors_in_stall++;
      if (verbose)
        $display("descriptor %0d (%h, flags %h) at %0.2f us, %0d dwells open", dwells.size() - 1, dwell_number,
                 dwell_flags, $realtime / 1000.0, dwells.size() - lasts);
    end
    if (!rst_backend && ct_valid && ct_ready) begin
      if (ct_kind == 2'd2) begin
        check(dwells.size() > markers,
              $sformatf("cycle %0d: dwell-end marker %0d ahead of its descriptor", cycle, markers));
        if (markers < MAX_DWELLS) begin
          cut[markers] = ct_data[0];
          if (markers < dwells.size()) dwells[markers].whole = !ct_data[0];
        end
        if (stall) markers_in_stall++;
        markers++;
      end
    end
  end

  // ==========================================================================
  // Records into the formatter, dwells counted by pr_last
  // ==========================================================================

  record_t got [MAX_DWELLS][$];

  always @(negedge clk) begin
    if (!rst_backend && record_valid && record_ready) begin
      record_t r;
      int d;
      d = lasts;
      r = '{dwell: d, gate: int'(record_gate), trip: int'(record_trip), last: int'(record_last),
            field: record_field};
      received++;
      if (d >= dwells.size() || d >= MAX_DWELLS) begin
        check(1'b0, $sformatf("cycle %0d: record gate %0d trip %0d of dwell %0d before its descriptor",
                              cycle, record_gate, record_trip, d));
      end else begin
        got[d].push_back(r);
        sent[record_trip].push_back(r);
      end
      if (record_last) lasts++;
    end
    if (!rst_backend && dwells.size() - lasts > outstanding_peak) begin
      outstanding_peak = dwells.size() - lasts;
      peak_cycle       = cycle;
    end
  end

  // ==========================================================================
  // Checks per dwell
  // ==========================================================================

  // Descriptors against the stream: number and angles of a dwell that was
  // sent, numbers rising, and the gap flag exactly when a dwell was lost or
  // cut since the one before.
  task automatic check_descriptors();
    logic [15:0] previous;
    bit          have_previous;
    have_previous = 1'b0;
    for (int k = 0; k < dwells.size(); k++) begin
      dwell_t d;
      bit     gap;
      d = dwells[k];
      check(d.flags[7] == 1'b0 && d.flags[5:1] == 5'd0,
            $sformatf("descriptor %0d (%h): flags %h", k, d.number, d.flags));
      if (d.flags[6]) begin
        check(k < markers && cut[k], $sformatf("descriptor %0d: lost before its headers, not cut", k));
        continue;
      end
      if (!source.exists(int'(d.number))) begin
        check(1'b0, $sformatf("descriptor %0d: dwell %h was never sent", k, d.number));
        continue;
      end
      check(d.azimuth == source[d.number].azimuth && d.elevation == source[d.number].elevation &&
            d.gates == source[d.number].gates,
            $sformatf("descriptor %0d (%h): angles %h %h, %0d gates, sent %h %h, %0d gates", k, d.number,
                      d.azimuth, d.elevation, d.gates, source[d.number].azimuth, source[d.number].elevation,
                      source[d.number].gates));
      if (have_previous)
        check(d.number > previous, $sformatf("descriptor %0d: dwell %h after %h", k, d.number, previous));
      if (k > 0) begin
        gap = cut[k-1] || (!dwells[k-1].flags[6] && d.number != dwells[k-1].number + 16'd1);
        check(d.flags[0] == gap,
              $sformatf("descriptor %0d (%h) after %h, cut %0d: gap flag %0d", k, d.number, dwells[k-1].number,
                        cut[k-1], d.flags[0]));
      end
      previous      = d.number;
      have_previous = 1'b1;
    end
  endtask

  // Records of each dwell in pairs by gate. A pair with fields is the
  // model's, and only the last pair may be the zero pair that ends a dwell
  // whose last gate was not read whole or was dropped by the core.
  int missing_whole = 0, zero_ends = 0, whole_count = 0;

  task automatic check_records(input int recovered_cycle);
    for (int d = 0; d < markers && d < dwells.size(); d++) begin
      logic [15:0] number;
      int          n, pairs, kept, previous_gate;
      bit          known, zero_end, shape;
      number = dwells[d].number;
      n      = got[d].size();
      pairs  = n / 2;
      known  = !dwells[d].flags[6] && expected.exists(int'(number));
      whole_count += dwells[d].whole;

      shape = n >= 2 && n % 2 == 0;
      for (int k = 0; k < n; k++)
        shape &= got[d][k].trip == k % 2 && got[d][k].last == int'(k == n - 1) &&
                 got[d][k].gate == got[d][k - k % 2].gate;
      check(shape, $sformatf("dwell %0d (%h): %0d records, not pairs of one gate ending with pr_last", d,
                             number, n));
      if (!shape) continue;

      zero_end = got[d][n-2].field == '0 && got[d][n-1].field == '0;
      zero_ends += zero_end;
      kept = zero_end ? pairs - 1 : pairs;
      previous_gate = -1;
      for (int p = 0; p < pairs; p++) begin
        int gate;
        gate = got[d][2*p].gate;
        check(gate > previous_gate && gate <= dwells[d].gates - int'(p < kept),
              $sformatf("dwell %0d (%h): pair %0d at gate %0d after gate %0d, %0d gates", d, number, p, gate,
                        previous_gate, dwells[d].gates));
        previous_gate = gate;
        if (p >= kept) continue;
        if (!known) begin
          check(1'b0, $sformatf("dwell %0d (%h): records with fields, no expected records", d, number));
          break;
        end
        for (int t = 0; t < 2; t++)
          check(gate < dwells[d].gates && got[d][2*p+t].field == expected[number][2*gate+t].field,
                $sformatf("dwell %0d (%h) gate %0d trip %0d: got %h, expected %h", d, number, gate, t,
                          got[d][2*p+t].field, gate < dwells[d].gates ? expected[number][2*gate+t].field : '0));
      end

      if (dwells[d].whole) begin
        check(zero_end ? previous_gate == dwells[d].gates : previous_gate == dwells[d].gates - 1,
              $sformatf("whole dwell %0d (%h): last pair at gate %0d, zero %0d", d, number, previous_gate,
                        zero_end));
        missing_whole += 2 * (dwells[d].gates - kept);
      end

      // after the stall every dwell is read whole and keeps every record
      if (known && source[number].start >= recovered_cycle)
        check(dwells[d].whole && kept == dwells[d].gates,
              $sformatf("dwell %0d (%h) after the stall: cut %0d, %0d of %0d gates kept", d, number,
                        !dwells[d].whole, kept, dwells[d].gates));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int recovered_cycle, after_stall, last_start;
    real recovery_us = 400.0;

    failure_limit = 40;
    void'($value$plusargs("failure_limit=%d", failure_limit));
    load_vectors();
    void'($value$plusargs("recovery_us=%f", recovery_us));
    release_resets();

    fork
      run_stall();
    join_none
    play_stream();

    // drain: the corner turn idle, every dwell ended on the product stream
    for (int waited = 0; waited < 200000; waited++) begin
      @(posedge clk);
      if (!stall && cycle - last_transfer > 30000 && lasts >= markers && sent[0].size() == 0 &&
          sent[1].size() == 0)
        break;
    end
    repeat (2000) @(posedge clk);

    // sample cycles from the reset, 100 per us
    recovered_cycle = int'((stall_start_us + stall_us + recovery_us) * 100.0);
    after_stall = 0;
    last_start = 0;
    foreach (source[number]) begin
      after_stall += source[number].start >= recovered_cycle;
      if (source[number].start > last_start) last_start = source[number].start;
    end
    check(!stall && lost_before_stall == 0 && after_stall >= 3,
          $sformatf("stall over before the stream ends: %0d records lost ahead of it, %0d dwells after it",
                    lost_before_stall, after_stall));
    check(stall_words > 0, "formatter held by the stall with a word to write");

    check(markers == dwells.size() && lasts == markers,
          $sformatf("%0d descriptors, %0d dwell-end markers, %0d records with pr_last", dwells.size(), markers,
                    lasts));
    check(status[4][31:16] == 16'(markers), $sformatf("status 4: %0d dwell-end markers", status[4][31:16]));
    check(status[3] == 32'(received), $sformatf("%0d records sent by the core, %0d into the formatter",
                                                status[3], received));
    check_descriptors();
    check_records(recovered_cycle);
    check(int'(status[4][15:0]) >= missing_whole,
          $sformatf("%0d records dropped by the core, %0d missing from whole dwells", status[4][15:0],
                    missing_whole));

    // every dwell sent is either read whole or counted as an overrun
    check(status_overflow_pulses == 0 && status_partial_pulses == 0 &&
          status_dwells_written == 16'(source_count),
          $sformatf("corner turn: %0d overflow pulses, %0d partial pulses, %0d of %0d dwells written",
                    status_overflow_pulses, status_partial_pulses, status_dwells_written, source_count));
    check(int'(status_overruns) + whole_count == source_count,
          $sformatf("%0d overruns and %0d dwells read whole, %0d sent", status_overruns, whole_count,
                    source_count));
    check(sent[0].size() == 0 && sent[1].size() == 0,
          $sformatf("records never sent in a packet: %0d of trip 1, %0d of trip 2", sent[0].size(),
                    sent[1].size()));

    $display("stall %0.1f us from %0.1f us: %0d descriptors and %0d dwell-end markers in it", stall_us,
             stall_start_us, descriptors_in_stall, markers_in_stall);
    $display("peak of %0d dwells described and not ended into the formatter, %0.1f us into the stall",
             outstanding_peak, real'(peak_cycle - stall_cycle) / 90.0);
    $display("%0d dwells sent, %0d read, %0d whole, %0d overruns, %0d records dropped by the core, %0d zero ends",
             source_count, markers, whole_count, status_overruns, status[4][15:0], zero_ends);
    $display("%0d records, %0d packets, %0d cycles", received, packets, cycle);
    finish_report();
  end

  initial begin
    real time_limit_us = 10000.0;
    void'($value$plusargs("time_limit_us=%f", time_limit_us));
    #(time_limit_us * 1us);
    check(1'b0, $sformatf("time-out, %0d dwell-end markers, %0d records with pr_last", markers, lasts));
    finish_report();
  end

endmodule
