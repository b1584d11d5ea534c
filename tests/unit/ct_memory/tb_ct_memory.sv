// ============================================================================
// tb_ct_memory.sv : corner turn through the SRAM model, with resets
// ============================================================================

`timescale 1ns / 1ps

module tb_ct_memory;

  `include "tb_report.svh"
  `include "ct_harness.svh"

  ct_memory dut (.*);
  sram_board board (.*);

  // ==========================================================================
  // Back-end reader
  // ==========================================================================

  function automatic void check_dwell(input bit ended_early);
    int id;
    check(descriptors_since_marker == 1,
          $sformatf("%0d dwell descriptors ahead of a dwell-end marker", descriptors_since_marker));
    descriptors_since_marker = 0;
    id = identify_dwell(ended_early);
    if (id != 0) compare_dwell(id, ended_early);
  endfunction

  // Core stand-in for the rate test: two gate banks, each gate held for a
  // slot of 2,240 cycles from the cycle after it is complete, slots back to
  // back, as the core specification states.
  bit     slot_consumer = 1'b0;
  int     bank_samples = 0, banks_full = 0, slot_left = 0, samples_per_gate = 256;

  function automatic bit slot_ready();
    return banks_full < 2;
  endfunction

  always @(posedge backend_clk) begin
    if (slot_consumer) begin
      if (ct_valid && ct_ready && ct_kind == 2'd1) begin
        bank_samples++;
        if (bank_samples == samples_per_gate) begin
          bank_samples = 0;
          banks_full++;
        end
      end
      if (slot_left > 0) begin
        slot_left--;
        if (slot_left == 0) banks_full--;
      end else if (banks_full > 0 && slot_left == 0) begin
        slot_left = 2240;
      end
      ct_ready <= slot_ready();
    end else begin
      ct_ready <= ($urandom % 100) >= stall_percent;
    end
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  bit full_size;
  int id_a, id_b, id_c, id_d, id_e, id_f;
  int number = 0;

  task automatic backend_reset_after(input int cycles);
    fork
      begin
        repeat (cycles) @(posedge sample_clk);
        mark_active_disturbed();
        @(posedge backend_clk);
        rst_backend <= 1'b1;
        repeat (30) @(posedge backend_clk);
        rst_backend <= 1'b0;
        // Words that cross just after the release belong to a cut dwell
        repeat (5) @(posedge backend_clk);
        mark_active_disturbed();
      end
    join_none
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge backend_clk);
  endtask

  function automatic void expect_received(input int id, input string label);
    check(dwells[id].received == 1 || dwells[id].disturbed,
          $sformatf("%s: dwell %0d received %0d times", label, id, dwells[id].received));
  endfunction

  // Each complete dwell of a list is read whole once, or lost to an
  // overrun; the overruns counted must match
  task automatic expect_read_or_lost(input int ids[$], input int overruns_before, input string label);
    int whole = 0;
    foreach (ids[k]) begin
      whole += dwells[ids[k]].received;
      check(dwells[ids[k]].received <= 1, $sformatf("%s: dwell %0d read %0d times", label, ids[k],
                                                     dwells[ids[k]].received));
    end
    foreach (ids[k])
      $display("%s: dwell %0d read whole %0d, ended early %0d", label, ids[k], dwells[ids[k]].received,
               dwells[ids[k]].ended_early);
    check(whole + (status_overruns - overruns_before) == ids.size(),
          $sformatf("%s: %0d of %0d dwells read whole, %0d overruns counted", label, whole, ids.size(),
                    status_overruns - overruns_before));
  endtask

  initial begin
    full_size = $test$plusargs("full");
    release_resets();

    if ($test$plusargs("rate")) begin
      // Highest gate rate, four dwells of 64 gates and 64 pulses
      overrun_possible = BACKEND_PERIOD_NS >= 11.2;
      gap_expected  = -1;
      slot_consumer = 1'b1;
      back_to_back  = 1'b1;
      send_dwell(64, 64, 10, number++, id_a);
      send_dwell(64, 64, 10, number++, id_b);
      send_dwell(64, 64, 10, number++, id_c);
      send_dwell(64, 64, 10, number++, id_d);
      send_dwell(16, 16, 10, number++, id_e);
      drain(200000);
      send_dwell(16, 16, 10, number++, id_f);
      drain(20000);
      if (BACKEND_PERIOD_NS < 11.2) begin
        check(status_overruns == 0, $sformatf("%0d overruns with back-end clock %0.3f ns",
                                              status_overruns, BACKEND_PERIOD_NS));
        expect_received(id_a, "rate dwell 1");
        expect_received(id_b, "rate dwell 2");
        expect_received(id_c, "rate dwell 3");
        expect_received(id_d, "rate dwell 4");
        expect_received(id_e, "rate dwell 5");
      end else begin
        check(status_overruns != 0, $sformatf("no overrun with back-end clock %0.3f ns", BACKEND_PERIOD_NS));
        expect_read_or_lost('{id_a, id_b, id_c, id_d, id_e}, 0, "5% slow");
        check(dwells[id_f].received == 1, "last dwell not read whole");
      end
      $display("back-end clock %0.3f ns: %0d overruns, %0d overflow pulses, %0d partial pulses, %0d dwells written, %0d read",
               BACKEND_PERIOD_NS, status_overruns, status_overflow_pulses, status_partial_pulses,
               status_dwells_written, status_dwells_read);
    end else if (full_size) begin
      // Two consecutive full dwells, then a third to hand the second over
      send_dwell(2048, 64, 10, number++, id_a);
      send_dwell(2048, 64, 10, number++, id_b);
      send_dwell(16, 16, 10, number++, id_c);
      // Reading one full dwell takes 524,288 samples, at least as many cycles
      for (int k = 0; k < 100 && dwells[id_b].received == 0; k++) drain(20000);
      expect_received(id_a, "full dwell 1");
      expect_received(id_b, "full dwell 2");
      check(!dwells[id_a].disturbed && !dwells[id_b].disturbed, "full dwells disturbed");
    end else begin
      // Settings change at each boundary: gate count, length and D
      send_dwell(16, 16, 10, number++, id_a);
      send_dwell(24, 20, 10, number++, id_b);
      send_dwell(12, 16, 31, number++, id_c);
      stall_percent = 30;
      send_dwell(40, 24, 10, number++, id_d);
      stall_percent = 0;
      send_dwell(16, 16, 10, number++, id_e);
      drain(20000);
      expect_received(id_a, "settings dwell 1");
      expect_received(id_b, "settings dwell 2");
      expect_received(id_c, "settings dwell 3");
      expect_received(id_d, "settings dwell 4 with stalls");
      expect_received(id_e, "settings dwell 5, the last one sent");
      check(dwells[id_a].received + dwells[id_b].received + dwells[id_c].received +
            dwells[id_d].received == 4, "settings dwells lost");

      // Sample reset in mid-pulse: the cut dwell is dropped or invalid and
      // the next dwell, numbered from zero again, is exact.
      send_dwell(16, 16, 10, number++, id_a, 7, 5);
      gap_expected = 1;
      number = 0;
      send_dwell(16, 16, 10, number++, id_b);
      send_dwell(16, 16, 10, number++, id_c);
      drain(20000);
      expect_received(id_b, "first dwell after sample reset");
      // The cut dwell is dropped whole and the next descriptor reports the gap
      check(dwells[id_a].received == 0 && dwells[id_a].ended_early == 0,
            $sformatf("dwell cut by the sample reset read %0d times, %0d ended early",
                      dwells[id_a].received, dwells[id_a].ended_early));
      check(!dwells[id_b].disturbed && dwells[id_b].received == 1,
            "first dwell after sample reset not exact");

      // Back-end reset in mid-pulse; the gap bit after it is not checked
      gap_expected = -1;
      backend_reset_after(16 * 40 * 8 + 5 * 40 + 17);
      send_dwell(16, 16, 10, number++, id_a);
      send_dwell(16, 16, 10, number++, id_b);
      send_dwell(16, 16, 10, number++, id_c);
      send_dwell(16, 16, 10, number++, id_d);
      drain(20000);
      check(dwells[id_a].disturbed, "back-end reset missed dwell a");
      check(dwells[id_c].received == 1 && !dwells[id_c].disturbed,
            "second dwell after back-end reset not exact");

      // Reader stalled past several dwells: the writer claims halves that
      // are full or being read, and every dwell is read whole or counted
      begin
        int overruns_before;
        overruns_before  = status_overruns;
        overrun_possible = 1'b1;
        gap_expected     = -1;
        stall_percent = 100;
        send_dwell(16, 16, 10, number++, id_a);
        send_dwell(16, 16, 10, number++, id_b);
        send_dwell(16, 16, 10, number++, id_c);
        send_dwell(16, 16, 10, number++, id_d);
        stall_percent = 0;
        send_dwell(16, 16, 10, number++, id_e);
        drain(20000);
        // The reader takes the latest full half, so an older one waits for
        // the next claim; one more dwell settles every earlier one
        send_dwell(16, 16, 10, number++, id_f);
        drain(20000);
        check(status_overruns != overruns_before, "no overrun counted while the reader was stalled");
        expect_read_or_lost('{id_a, id_b, id_c, id_d, id_e}, overruns_before, "stalled reader");
        check(dwells[id_f].received == 1, "last dwell after the stall not read whole");
      end
    end

    check(tapped > 0 && tap_errors == 0, $sformatf("%0d tapped samples, %0d wrong", tapped, tap_errors));
    check(descriptors >= dwells_checked, $sformatf("%0d descriptors for %0d dwells", descriptors, dwells_checked));
    check_sram_board();
    $display("%0d dwells checked bit for bit, %0d marked invalid", dwells_checked, dwells_invalid);
    finish_report();
  end

endmodule
