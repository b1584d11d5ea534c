// ============================================================================
// tb_ct_claim.sv : corner-turn half ownership at the writer's claim
// ============================================================================

`timescale 1ns / 1ps

module tb_ct_claim;

  `include "tb_report.svh"
  `include "ct_harness.svh"

  ct_memory dut (.*);
  sram_board board (.*);

  // ==========================================================================
  // Back-end reader
  // ==========================================================================

  int         ended_before_headers = 0;
  string      case_label = "start";
  int         read_order [$];
  logic [7:0] read_flags [int];

  function automatic void check_dwell(input bit ended_early);
    int id;
    bit described;
    described = descriptors_since_marker == 1;
    check(described,
          $sformatf("%s: %0d dwell descriptors ahead of a dwell-end marker (bit 0 %0d, %0d transfers) at %0t",
                    case_label, descriptors_since_marker, ended_early, collected.size(), $realtime));
    descriptors_since_marker = 0;
    // A claim can end a dwell before its first header is read
    if (ended_early && collected.size() <= 1 && described) ended_before_headers++;
    id = identify_dwell(ended_early);
    if (id == 0) return;
    compare_dwell(id, ended_early);
    if (!ended_early) begin
      read_order.push_back(id);
      read_flags[id] = last_flags;
    end
  endfunction

  always @(posedge backend_clk)
    ct_ready <= ($urandom % 100) >= stall_percent;

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  localparam int GATES = 8, PULSES = 16, DECIMATION = 10;

  int number = 0;

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge backend_clk);
    $display("%0t: %0d dwells written, %0d read, %0d overruns, %0d partial pulses, %0d overflow pulses",
             $realtime, status_dwells_written, status_dwells_read, status_overruns, status_partial_pulses,
             status_overflow_pulses);
  endtask

  function automatic int position(input int id);
    foreach (read_order[k]) if (read_order[k] == id) return k;
    return -1;
  endfunction

  // Claim during read: the reader holds dwell P stalled while Q completes
  // in the other half, and resumes a given number of sample cycles before
  // pulse 0 of R claims P's half, so reads are in flight at the claim. P
  // is read whole or ends early with one overrun, and nothing of R's half
  // reaches the stream in P's place.
  task automatic claim_during_read(input int lead, input int stall, input string label);
    int p, q, r, early;
    int overruns_before = status_overruns;
    int anonymous_before = ended_before_headers;
    case_label = label;
    stall_percent = 100;
    send_dwell(GATES, PULSES, DECIMATION, number++, p);
    send_dwell(GATES, PULSES, DECIMATION, number++, q);
    stall_percent = stall;
    repeat (lead) @(posedge sample_clk);
    send_dwell(GATES, PULSES, DECIMATION, number++, r);
    stall_percent = 0;
    drain(4000);
    early = dwells[p].ended_early + ended_before_headers - anonymous_before;
    check(dwells[p].received + early == 1,
          $sformatf("%s: dwell P read whole %0d, ended early %0d", label, dwells[p].received, early));
    check(status_overruns - overruns_before == early,
          $sformatf("%s: %0d overruns counted, P ended early %0d times", label,
                    status_overruns - overruns_before, early));
    check(dwells[q].received == 1 && dwells[q].ended_early == 0,
          $sformatf("%s: dwell Q in the other half read whole %0d, ended early %0d", label,
                    dwells[q].received, dwells[q].ended_early));
    check(dwells[r].received == 1, $sformatf("%s: dwell R read whole %0d times", label, dwells[r].received));
    check(position(q) >= 0 && position(q) < position(r), $sformatf("%s: Q not read ahead of R", label));
    if (dwells[p].ended_early != 0 && read_flags.exists(q))
      check(read_flags[q][0], $sformatf("%s: Q after P ended early carries no gap flag", label));
    $display("%s: P %s, %0d overruns, dwells read %p", label, early ? "ended early" : "read whole",
             status_overruns - overruns_before, read_order);
  endtask

  // Take at completion: X completes with the reader idle and pulse 0 of Y
  // follows at once, claiming the other half. X is taken in the cycle after
  // it completes and read exactly, with no overrun.
  task automatic take_at_completion(input string label);
    int x, y;
    int overruns_before = status_overruns;
    case_label = label;
    stall_percent = 0;
    send_dwell(GATES, PULSES, DECIMATION, number++, x);
    send_dwell(GATES, PULSES, DECIMATION, number++, y);
    drain(4000);
    check(dwells[x].received == 1 && dwells[y].received == 1,
          $sformatf("%s: X read whole %0d, Y %0d", label, dwells[x].received, dwells[y].received));
    check(status_overruns == overruns_before,
          $sformatf("%s: %0d overruns with the reader idle", label, status_overruns - overruns_before));
    if (read_flags.exists(y))
      check(!read_flags[y][0], $sformatf("%s: gap flag with no dwell lost", label));
  endtask

  // Two full halves: the reader is stalled from before P until R completes,
  // so R's claim ends P early and both halves are then full, Q older than R.
  // The reader must take R, the half completed last, and S's claim loses Q.
  task automatic two_full_halves(input string label);
    int p, q, r, s, early;
    int overruns_before = status_overruns;
    int anonymous_before = ended_before_headers;
    case_label = label;
    stall_percent = 100;
    send_dwell(GATES, PULSES, DECIMATION, number++, p);
    send_dwell(GATES, PULSES, DECIMATION, number++, q);
    send_dwell(GATES, PULSES, DECIMATION, number++, r);
    repeat (200) @(posedge sample_clk);
    stall_percent = 0;
    drain(2000);
    send_dwell(GATES, PULSES, DECIMATION, number++, s);
    drain(4000);
    early = dwells[p].ended_early + ended_before_headers - anonymous_before;
    $display("%s: P %0d Q %0d R %0d S %0d, dwells read %p, %0d overruns", label, p, q, r, s, read_order,
             status_overruns - overruns_before);
    check(dwells[p].received == 0 && early == 1,
          $sformatf("%s: P read whole %0d, ended early %0d, want ended early once", label,
                    dwells[p].received, early));
    check(dwells[q].received == 0,
          $sformatf("%s: older full half Q read whole %0d times, the reader must take R", label,
                    dwells[q].received));
    check(dwells[r].received == 1 && dwells[s].received == 1,
          $sformatf("%s: R read whole %0d, S %0d", label, dwells[r].received, dwells[s].received));
    check(position(r) >= 0 && position(r) < position(s), $sformatf("%s: R not read ahead of S", label));
    check(status_overruns - overruns_before == 2,
          $sformatf("%s: %0d overruns counted, want 2 (P ended, Q lost)", label,
                    status_overruns - overruns_before));
    if (read_flags.exists(r))
      check(read_flags[r][0], $sformatf("%s: R carries no gap flag after P ended early", label));
    if (read_flags.exists(s))
      check(read_flags[s][0], $sformatf("%s: S carries no gap flag after Q was lost", label));
  endtask

  initial begin
    // Pulses back to back, gap bit checked per case
    back_to_back = 1'b1;
    gap_expected = -1;
    release_resets();
    overrun_possible = 1'b1;

    take_at_completion("take at completion");

    foreach (LEADS[k])
      claim_during_read(LEADS[k], k % 3 == 2 ? 30 : 0, $sformatf("claim during read, lead %0d", LEADS[k]));

    two_full_halves("two full halves");
    take_at_completion("take at completion after the overruns");

    check(tapped > 0 && tap_errors == 0, $sformatf("%0d tapped samples, %0d wrong", tapped, tap_errors));
    check_sram_board();
    $display("%0d dwells checked bit for bit, %0d ended early, %0d overruns", dwells_checked, dwells_invalid,
             status_overruns);
    finish_report();
  end

  // Sample cycles from the reader's resumption to R's pulse 0, from reads
  // in the claim cycle to a dwell read out before the claim
  localparam int LEADS [12] = '{1, 2, 3, 5, 8, 13, 40, 100, 250, 450, 650, 900};

  initial begin
    #40ms;
    $display("FAIL time limit");
    checks_failed++;
    finish_report();
  end

endmodule
