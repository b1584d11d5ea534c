// ============================================================================
// tb_core_chain.sv : corner turn, core and formatter under overruns
// ============================================================================

`timescale 1ns / 1ps

module tb_core_chain;

  `include "chain_harness.svh"

  // ==========================================================================
  // Product formatter
  // ==========================================================================

  fmt_product formatter (
    .clk, .rst(rst_backend), .enable(1'b1),
    .pr_valid, .pr_ready, .pr_trip, .pr_gate, .pr_last, .pr_field,
    .dwell_valid, .dwell_number, .dwell_azimuth, .dwell_elevation, .dwell_flags, .dwell_room,
    .wr_valid, .wr_ready, .wr_data, .wr_commit, .wr_info, .wr_info_ready
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  localparam int MAX_DWELLS = 64;

  task automatic load_vectors();
    if (!$value$plusargs("vectors=%s", path)) path = "build/corefaults/chain";
    read_chain_vectors(path);
    check(stream.size() > 0 && expected.size() > 0, "vectors present");
  endtask

  // ==========================================================================
  // Corner-turn stream: descriptors and dwell-end markers
  // ==========================================================================

  int          markers = 0, cut_markers = 0, whole_after_cut = 0;
  logic [15:0] header_number [MAX_DWELLS];
  bit          previous_cut = 1'b0;

  always @(negedge clk) begin
    if (!rst_backend && dwell_valid) begin
      dwell_t d;
      check(dwells.size() == markers,
            $sformatf("cycle %0d: descriptor %0d after %0d dwell-end markers", cycle, dwells.size(), markers));
      if (previous_cut)
        check(dwell_flags[0], $sformatf("descriptor %0d (dwell %h) after an overrun without the gap flag: %h",
                                        dwells.size(), dwell_number, dwell_flags));
      d = '{number: dwell_number, azimuth: dwell_azimuth, elevation: dwell_elevation, flags: dwell_flags,
            gates: int'(dwell_gate_count_m1) + 1, whole: 1'b0};
      if (dwells.size() < MAX_DWELLS) dwells.push_back(d);
    end
    if (!rst_backend && ct_valid && ct_ready) begin
      if (ct_kind == 2'd0 && ct_pulse == 6'd0 && ct_stream == 2'd0 && markers < MAX_DWELLS)
        header_number[markers] = ct_data[35:20];
      if (ct_kind == 2'd2) begin
        check(dwells.size() == markers + 1,
              $sformatf("cycle %0d: dwell-end marker %0d with %0d descriptors", cycle, markers, dwells.size()));
        if (markers < dwells.size()) begin
          dwells[markers].whole = !ct_data[0];
          if (!ct_data[0] && previous_cut) whole_after_cut++;
          if (!dwells[markers].flags[6])
            check(header_number[markers] == dwells[markers].number,
                  $sformatf("dwell %0d: headers of dwell %h, descriptor %h", markers, header_number[markers],
                            dwells[markers].number));
        end
        cut_markers += ct_data[0];
        previous_cut = ct_data[0];
        markers++;
      end
    end
  end

  // ==========================================================================
  // Product stream: dwells counted by pr_last
  // ==========================================================================

  int      lasts = 0, received = 0;
  record_t got [MAX_DWELLS][$];
  int      last_gate [MAX_DWELLS][2];

  initial foreach (last_gate[d]) last_gate[d] = '{-1, -1};

  always @(negedge clk) begin
    if (!rst_backend && pr_valid && pr_ready) begin
      record_t r;
      int d;
      d = lasts;
      r = '{dwell: d, gate: int'(pr_gate), trip: int'(pr_trip), last: int'(pr_last), field: pr_field};
      received++;
      if (d >= dwells.size()) begin
        check(1'b0, $sformatf("cycle %0d: record gate %0d trip %0d of dwell %0d before its descriptor",
                              cycle, pr_gate, pr_trip, d));
      end else begin
        check(int'(pr_gate) < dwells[d].gates && int'(pr_gate) > last_gate[d][pr_trip],
              $sformatf("dwell %0d: record gate %0d trip %0d after gate %0d, %0d gates", d, pr_gate, pr_trip,
                        last_gate[d][pr_trip], dwells[d].gates));
        if (pr_last) check(pr_trip == 1'b1, $sformatf("dwell %0d: pr_last on a trip-1 record", d));
        last_gate[d][pr_trip] = int'(pr_gate);
        got[d].push_back(r);
        sent[pr_trip].push_back(r);
      end
      if (pr_last) lasts++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    failure_limit = 400;
    load_vectors();
    release_resets();

    play_stream();

    // drain: the corner turn idle, every dwell ended on the product stream
    for (int waited = 0; waited < 200000; waited++) begin
      @(posedge clk);
      if (cycle - last_transfer > 30000 && lasts >= markers && sent[0].size() == 0 && sent[1].size() == 0)
        break;
    end
    repeat (2000) @(posedge clk);

    check(lasts == markers, $sformatf("%0d dwell-end markers, %0d records with pr_last", markers, lasts));
    for (int d = 0; d < markers && d < dwells.size(); d++) begin
      logic [15:0] number;
      int          n;
      number = dwells[d].number;
      if (!dwells[d].whole) begin
        check(got[d].size() > 0, $sformatf("cut dwell %0d (%h): no record, so no pr_last", d, number));
        continue;
      end
      if (!expected.exists(int'(number))) begin
        check(1'b0, $sformatf("dwell %0d: no expected records for dwell %h", d, number));
        continue;
      end
      n = got[d].size() < expected[number].size() ? got[d].size() : expected[number].size();
      check(got[d].size() == expected[number].size(),
            $sformatf("dwell %0d (%h): %0d of %0d records", d, number, got[d].size(), expected[number].size()));
      for (int k = 0; k < n; k++)
        check(got[d][k].gate == expected[number][k].gate && got[d][k].trip == expected[number][k].trip &&
              got[d][k].last == expected[number][k].last && got[d][k].field == expected[number][k].field,
              $sformatf("dwell %0d (%h) record %0d: got gate %0d trip %0d last %0d %h, expected gate %0d trip %0d last %0d %h",
                        d, number, k, got[d][k].gate, got[d][k].trip, got[d][k].last, got[d][k].field,
                        expected[number][k].gate, expected[number][k].trip, expected[number][k].last,
                        expected[number][k].field));
    end
    check(sent[0].size() == 0 && sent[1].size() == 0,
          $sformatf("records never sent in a packet: %0d of trip 1, %0d of trip 2", sent[0].size(),
                    sent[1].size()));
    check(status[4][15:0] == 16'd0, $sformatf("%0d records dropped by the core", status[4][15:0]));
    check(status[4][31:16] == 16'(markers), $sformatf("status 4: %0d dwell-end markers", status[4][31:16]));

    // the run must have cut dwells in the middle and read whole ones after them
    check(cut_markers >= 5 && whole_after_cut >= 2,
          $sformatf("%0d dwells ended early, %0d read whole after one", cut_markers, whole_after_cut));
    $display("%0d dwells read, %0d ended early, %0d overruns, %0d records, %0d packets, %0d cycles", markers,
             cut_markers, status_overruns, received, packets, cycle);
    finish_report();
  end

  initial begin
    #40ms;
    check(1'b0, $sformatf("time-out, %0d dwell-end markers, %0d records with pr_last", markers, lasts));
    finish_report();
  end

endmodule
