// ============================================================================
// tb_s_lane.sv : engine lane against programme vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_s_lane;

  `include "tb_report.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  localparam int CONTEXTS = 7;

  // ==========================================================================
  // Lane ports
  // ==========================================================================

  logic        issue_valid = 1'b0, issue_ready;
  logic [2:0]  issue_context = '0;
  logic [1:0]  issue_kind = '0;
  logic        issue_inverse = 1'b0, issue_trip = 1'b0;
  logic [5:0]  issue_length_m1 = '0;
  logic [3:0]  issue_a_bank = '0, issue_b_bank = '0, issue_write_bank = '0, issue_dot_bank = '0;
  logic [5:0]  issue_a_shift = '0, issue_b_shift = '0, issue_dot_shift = '0;
  logic [63:0] issue_a_mask = '0, issue_out_mask = '0, issue_final_keep = '0;
  logic        issue_a_live = 1'b0, issue_a_zero = 1'b0, issue_b_zero = 1'b0;
  logic [6:0]  issue_a_align = '0, issue_b_align = '0;
  logic        issue_write_on = 1'b0, issue_power_on = 1'b0, issue_dot_on = 1'b0, issue_final_on = 1'b0;
  logic [1:0]  issue_power_row = '0;
  logic        issue_final_trip = 1'b0;
  logic [47:0] issue_final_noise_h = '0, issue_final_noise_v = '0;
  logic [3:0]  issue_tag = '0;

  logic        a_read_valid, b_read_valid, p_read_valid, w_write_valid;
  logic [3:0]  a_read_bank, b_read_bank, p_read_bank, w_write_bank;
  logic [8:0]  a_read_address, b_read_address, p_read_address, w_write_address;
  logic [84:0] a_read_data, b_read_data, p_read_data, w_write_data;
  logic [8:0]  difference_address;
  logic [15:0] difference_data;
  logic        power_valid;
  logic [10:0] power_address;
  logic [41:0] power_data;
  logic        final_valid, final_trip, load_valid;
  logic [3:0]  final_tag;
  logic [5:0]  final_bin;
  logic [79:0] final_data;
  logic [47:0] load_h, load_v;
  logic        done;
  logic [2:0]  done_context;
  logic [4:0]  done_length;
  logic [47:0] done_dot_h, done_dot_v;

  rsp_s_lane dut (
    .clk, .rst,
    .issue_valid, .issue_ready,
    .issue_context, .issue_kind, .issue_inverse, .issue_trip, .issue_length_m1,
    .issue_a_bank, .issue_a_shift, .issue_a_mask, .issue_a_live, .issue_a_zero,
    .issue_b_bank, .issue_b_shift, .issue_b_zero, .issue_a_align, .issue_b_align, .issue_out_mask,
    .issue_write_on, .issue_write_bank, .issue_power_on, .issue_power_row,
    .issue_dot_on, .issue_dot_bank, .issue_dot_shift,
    .issue_final_on, .issue_final_trip, .issue_final_keep, .issue_final_noise_h, .issue_final_noise_v,
    .issue_tag,
    .a_read_valid, .a_read_bank, .a_read_address, .a_read_data,
    .b_read_valid, .b_read_bank, .b_read_address, .b_read_data,
    .p_read_valid, .p_read_bank, .p_read_address, .p_read_data,
    .w_write_valid, .w_write_bank, .w_write_address, .w_write_data,
    .difference_address, .difference_data,
    .power_valid, .power_address, .power_data,
    .final_valid, .final_tag, .final_trip, .final_bin, .final_data,
    .load_valid, .load_h, .load_v,
    .done, .done_context, .done_length, .done_dot_h, .done_dot_v
  );

  localparam int SPECIFIED_DELAY = 109;
  localparam int DOT_LEAD        = 8;
  localparam int RESULT_LAG      = 5;
  localparam int DONE_LAG        = 6;
  localparam int PASS_PERIOD     = 64;

  // the lane's own constant, read through the hierarchy
  int write_delay = 0;

  `include "engine_store.svh"

  // ==========================================================================
  // Dot operand and difference table, two-cycle reads
  // ==========================================================================

  logic [84:0] p_stage;
  logic [15:0] differences [CONTEXTS][64];
  logic [15:0] difference_stage;

  always_ff @(posedge clk) begin
    p_stage          <= p_read_valid ? stored(p_read_bank, p_read_address) : junk();
    p_read_data      <= p_stage;
    difference_stage <= difference_address[8:6] >= 3'(CONTEXTS) ? 16'($urandom)
                                                        : differences[difference_address[8:6]][difference_address[5:0]];
    difference_data  <= difference_stage;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  class LanePass extends EnginePass;
    logic [1:0]  power_row;
    logic        inverse, trip, a_live, a_zero, b_zero, write_on, power_on, dot_on, final_on, final_trip;
    logic [3:0]  dot_bank;
    logic [5:0]  a_shift, b_shift, dot_shift;
    logic [63:0] a_mask, out_mask, final_keep;
    logic [6:0]  a_align, b_align;
    logic [47:0] final_noise_h, final_noise_v;
    logic [84:0] a [64], b [64], p [64];
    logic [41:0] power [64];
    logic [47:0] load_h [64], load_v [64];
    // run
    int          tag;

    virtual function string where();
      return $sformatf("pass %0d (step %0d, kind %0d, context %0d)", number, step, kind, context_id);
    endfunction

    virtual function bit forms_dot();
      return dot_on;
    endfunction
  endclass

  class Gate;
    int          number, tag, length_m1, next;
    logic [15:0] difference [64];
    LanePass     passes [$];
  endclass

  Gate gates [$];
  int  total_passes = 0;

  task automatic load_vectors(input string path);
    int          fd, count;
    string       line;
    logic [63:0] v [30];
    logic [84:0] word_a, word_b, word_p, word_out;
    logic [63:0] word_power, word_h, word_v;
    Gate         gate;
    fd = open_input(path);
    while ($fgets(line, fd) > 0) begin
      if (line == "end\n") begin
        $fclose(fd);
        return;
      end
      if (line.substr(0, 4) == "gate ") begin
        gate = new;
        if ($sscanf(line, "gate %d %h %h", gate.number, gate.tag, gate.length_m1) != 3)
          $fatal(1, "FAIL bad gate line: %s", line);
        for (int n = 0; n < 64; n++) begin
          if ($fgets(line, fd) <= 0 || $sscanf(line, "d %h", v[0]) != 1)
            $fatal(1, "FAIL bad difference line: %s", line);
          gate.difference[n] = v[0][15:0];
        end
        gates.push_back(gate);
      end else if (line.substr(0, 4) == "lane ") begin
        LanePass entry = new;
        count = $sscanf(line, "lane %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        entry.step, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11],
                        v[12], v[13], v[14], v[15], v[16], v[17], v[18], v[19], v[20], v[21], v[22], v[23],
                        v[24], v[25], v[26], v[27], v[28]);
        if (count != 30 || gate == null) $fatal(1, "FAIL bad lane line: %s", line);
        {entry.kind, entry.inverse, entry.trip, entry.a_bank, entry.a_shift} = {v[0][1:0], v[1][0], v[2][0],
                                                                                 v[3][3:0], v[4][5:0]};
        {entry.a_mask, entry.a_live, entry.a_zero, entry.b_bank, entry.b_shift, entry.b_zero} =
          {v[5], v[6][0], v[7][0], v[8][3:0], v[9][5:0], v[10][0]};
        {entry.a_align, entry.b_align, entry.out_mask, entry.write_on, entry.write_bank} =
          {v[11][6:0], v[12][6:0], v[13], v[14][0], v[15][3:0]};
        {entry.power_on, entry.power_row, entry.dot_on, entry.dot_bank, entry.dot_shift} =
          {v[16][0], v[17][1:0], v[18][0], v[19][3:0], v[20][5:0]};
        {entry.final_on, entry.final_trip, entry.final_keep} = {v[21][0], v[22][0], v[23]};
        {entry.final_noise_h, entry.final_noise_v} = {v[24][47:0], v[25][47:0]};
        {entry.length, entry.dot_h, entry.dot_v} = {v[26][4:0], v[27][47:0], v[28][47:0]};
        for (int k = 0; k < 64; k++) begin
          if ($fgets(line, fd) <= 0 ||
              $sscanf(line, "w %h %h %h %h %h %h %h", word_a, word_b, word_p, word_out, word_power, word_h,
                      word_v) != 7)
            $fatal(1, "FAIL bad word line: %s", line);
          entry.a[k] = word_a;
          entry.b[k] = word_b;
          entry.p[k] = word_p;
          entry.out[k] = word_out;
          entry.power[k] = word_power[41:0];
          entry.load_h[k] = word_h[47:0];
          entry.load_v[k] = word_v[47:0];
        end
        entry.number = total_passes++;
        gate.passes.push_back(entry);
      end else begin
        $fatal(1, "FAIL unexpected line: %s", line);
      end
    end
    $fatal(1, "FAIL no end line in %s", path);
  endtask

  // ==========================================================================
  // Issue: up to seven gates in flight, one context each
  // ==========================================================================

  LanePass flight [$];
  LanePass presented;
  Gate     active [CONTEXTS];

  function automatic bit uses_a(input LanePass entry);
    return entry.kind != 2'd1;
  endfunction

  function automatic bit uses_b(input LanePass entry);
    return entry.kind != 2'd0;
  endfunction

  // Tags of gates in flight differ, as the slot count makes them differ.
  function automatic int free_tag();
    bit taken [16];
    int tag;
    foreach (active[c]) if (active[c] != null) taken[active[c].tag] = 1'b1;
    do tag = $urandom % 16; while (taken[tag]);
    return tag;
  endfunction

  task automatic present(input LanePass entry, input int context_id, input Gate gate);
    entry.context_id = context_id;
    entry.tag        = gate.tag;
    for (int k = 0; k < 64; k++) begin
      if (uses_a(entry)) store[entry.a_bank][context_id][k] = entry.a[k];
      if (uses_b(entry)) store[entry.b_bank][context_id][k] = entry.b[k];
      if (entry.dot_on)  store[entry.dot_bank][context_id][k] = entry.p[k];
    end
    issue_context        = 3'(context_id);
    issue_kind           = entry.kind;
    issue_inverse        = entry.inverse;
    issue_trip           = entry.trip;
    issue_length_m1      = 6'(gate.length_m1);
    issue_a_bank         = entry.a_bank;
    issue_a_shift        = entry.a_shift;
    issue_a_mask         = entry.a_mask;
    issue_a_live         = entry.a_live;
    issue_a_zero         = entry.a_zero;
    issue_b_bank         = entry.b_bank;
    issue_b_shift        = entry.b_shift;
    issue_b_zero         = entry.b_zero;
    issue_a_align        = entry.a_align;
    issue_b_align        = entry.b_align;
    issue_out_mask       = entry.out_mask;
    issue_write_on       = entry.write_on;
    issue_write_bank     = entry.write_bank;
    issue_power_on       = entry.power_on;
    issue_power_row      = entry.power_row;
    issue_dot_on         = entry.dot_on;
    issue_dot_bank       = entry.dot_bank;
    issue_dot_shift      = entry.dot_shift;
    issue_final_on       = entry.final_on;
    issue_final_trip     = entry.final_trip;
    issue_final_keep     = entry.final_keep;
    issue_final_noise_h  = entry.final_noise_h;
    issue_final_noise_v  = entry.final_noise_v;
    issue_tag            = 4'(gate.tag);
    issue_valid          = 1'b1;
  endtask

  // Fields other than the pass's own are scrambled between passes, so a
  // lane that samples them outside the taking cycle fails.
  task automatic scramble();
    issue_valid          = 1'b0;
    issue_context        = 3'($urandom);
    issue_kind           = 2'($urandom);
    issue_a_shift        = 6'($urandom);
    issue_b_shift        = 6'($urandom);
    issue_a_mask         = {$urandom, $urandom};
    issue_out_mask       = {$urandom, $urandom};
    issue_a_align        = 7'($urandom);
    issue_b_align        = 7'($urandom);
    issue_write_bank     = 4'($urandom);
    issue_final_noise_h  = 48'({$urandom, $urandom});
  endtask

  initial begin
    string path;
    int    candidates [$];
    open_run(path);
    load_vectors({path, "/lane.txt"});
    write_delay = dut.WRITE_DELAY;
    if (write_delay != SPECIFIED_DELAY)
      $fatal(1, "FAIL WRITE_DELAY %0d, specified %0d", write_delay, SPECIFIED_DELAY);
    $display("lane: %0d gates, %0d passes, WRITE_DELAY %0d", gates.size(), total_passes, write_delay);

    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    repeat (2) @(posedge clk);

    while (finished_gates < gates.size()) begin
      @(posedge clk);
      #1;
      if (presented != null && presented.taken >= 0) begin
        presented = null;
        scramble();
      end
      // a free context takes the next gate
      for (int c = 0; c < CONTEXTS; c++)
        if (active[c] == null && next_gate < gates.size()) begin
          active[c] = gates[next_gate];
          next_gate++;
          active[c].next = 0;
          active[c].tag  = free_tag();
          for (int n = 0; n < 64; n++) differences[c][n] = active[c].difference[n];
        end
      for (int c = 0; c < CONTEXTS; c++)
        if (active[c] != null && !busy[c] && active[c].next == active[c].passes.size()) begin
          active[c] = null;
          finished_gates++;
        end
      if (hold > 0) hold--;
      else if (presented == null && ($urandom % 100) < gap_percent) hold = 1 + $urandom % 100;
      else if (presented == null) begin
        candidates.delete();
        for (int c = 0; c < CONTEXTS; c++)
          if (active[c] != null && !busy[c] && active[c].next < active[c].passes.size()) candidates.push_back(c);
        if (candidates.size() != 0) begin
          int c;
          c = candidates[$urandom % candidates.size()];
          presented = active[c].passes[active[c].next++];
          presented.taken = -1;
          busy[c] = 1'b1;
          present(presented, c, active[c]);
        end
      end
      if (cycle > 64'd4000000) $fatal(1, "FAIL timeout at cycle %0d, %0d of %0d gates", cycle, finished_gates,
                                      gates.size());
    end
    repeat (20) @(posedge clk);
    check(flight.size() == 0, "passes left in flight at the end");
    $display("lane: %0d passes issued, %0d back to back, longest period held back %0d cycles", issued,
             back_to_back, longest_period);
    if (checks_failed == 0 && checks_passed > 0)
      $display("PASS lane: %0d passes of %0d gates, every word, timing and result", issued, gates.size());
    finish_report();
  end

  // ==========================================================================
  // Monitors, sampled at the falling edge
  // ==========================================================================

  function automatic int bit_reverse(input int index);
    int result = 0;
    for (int i = 0; i < 6; i++) result |= ((index >> i) & 1) << (5 - i);
    return result;
  endfunction

  always @(negedge clk) if (!rst) begin
    LanePass operand, dot_pass, write_pass, result_pass;
    longint  age;
    int      bin;
    bit      expected;

    // taking
    if (take(presented)) flight.push_back(presented);

    // the pass in each window of this cycle
    operand     = null;
    dot_pass    = null;
    write_pass  = null;
    result_pass = null;
    foreach (flight[i]) begin
      age = cycle - flight[i].taken;
      if (age < 64) operand = flight[i];
      if (flight[i].dot_on && age >= write_delay - DOT_LEAD && age < write_delay - DOT_LEAD + 64)
        dot_pass = flight[i];
      if (age >= write_delay && age < write_delay + 64) write_pass = flight[i];
      if (age >= write_delay + RESULT_LAG && age < write_delay + RESULT_LAG + 64) result_pass = flight[i];
    end

    // operands and differences: word n at n
    if (operand != null) age = cycle - operand.taken;
    check_read("a", a_read_valid, a_read_bank, a_read_address, operand != null && uses_a(operand), operand,
               int'(age));
    check_read("b", b_read_valid, b_read_bank, b_read_address, operand != null && uses_b(operand), operand,
               int'(age));
    if (operand != null && operand.kind != 2'd0)
      check(difference_address == {3'(operand.context_id), 6'(age)},
            $sformatf("%s: difference address %0h at pulse %0d", operand.where(), difference_address, age));

    // dot operand: word of output position k' at WRITE_DELAY - 8 + k'
    expected = dot_pass != null;
    if (expected) bin = bit_reverse(int'(cycle - dot_pass.taken) - write_delay + DOT_LEAD);
    if (expected || p_read_valid)
      check(p_read_valid == expected && (!expected || (p_read_bank == dot_pass.dot_bank &&
                                                       p_read_address == {3'(dot_pass.context_id), 6'(bin)})),
            $sformatf("cycle %0d: p read %0d bank %0d address %0h, expected %s", cycle, p_read_valid, p_read_bank,
                      p_read_address, expected ? $sformatf("%s bin %0d", dot_pass.where(), bin) : "none"));

    // writes: bin k' at WRITE_DELAY + k'
    if (write_pass != null) bin = bit_reverse(int'(cycle - write_pass.taken) - write_delay);
    check_write(write_pass != null && write_pass.write_on, write_pass, "bin", bin);

    // power, final and load words at WRITE_DELAY + 5 + k'
    if (result_pass != null) bin = bit_reverse(int'(cycle - result_pass.taken) - write_delay - RESULT_LAG);
    expected = result_pass != null && result_pass.power_on;
    if (expected || power_valid)
      check(power_valid == expected &&
            (!expected || (power_address == {3'(result_pass.context_id), result_pass.power_row, 6'(bin)} &&
                           power_data == result_pass.power[bin])),
            $sformatf("cycle %0d: power %0d address %0h data %h, expected %s", cycle, power_valid, power_address,
                      power_data, expected ? $sformatf("%s bin %0d row %0d %h", result_pass.where(), bin,
                                                       result_pass.power_row, result_pass.power[bin]) : "none"));
    expected = result_pass != null && result_pass.final_on;
    if (expected || final_valid)
      check(final_valid == expected && (!expected || (final_tag == 4'(result_pass.tag) &&
                                                      final_trip == result_pass.final_trip &&
                                                      final_bin == 6'(bin) &&
                                                      final_data == result_pass.out[bin][79:0])),
            $sformatf("cycle %0d: final %0d tag %0d trip %0d bin %0d data %h, expected %s", cycle, final_valid,
                      final_tag, final_trip, final_bin, final_data,
                      expected ? $sformatf("%s tag %0d trip %0d bin %0d %h", result_pass.where(), result_pass.tag,
                                           result_pass.final_trip, bin, result_pass.out[bin][79:0]) : "none"));
    if (expected || load_valid)
      check(load_valid == expected && (!expected || (load_h == result_pass.load_h[bin] &&
                                                     load_v == result_pass.load_v[bin])),
            $sformatf("cycle %0d: load %0d %h %h, expected %s", cycle, load_valid, load_h, load_v,
                      expected ? $sformatf("%s bin %0d %h %h", result_pass.where(), bin, result_pass.load_h[bin],
                                           result_pass.load_v[bin]) : "none"));

    // completion 6 cycles after the last write
    if (check_done(flight.size() != 0 ? flight[0] : null, write_delay + 63 + DONE_LAG)) begin
      LanePass entry;
      entry = flight.pop_front();
      busy[entry.context_id] = 1'b0;
    end
    if (flight.size() != 0) check_stall(flight[0], write_delay + 63 + DONE_LAG, "lane");
  end

endmodule
