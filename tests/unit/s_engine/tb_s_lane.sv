// ============================================================================
// tb_s_lane.sv : engine lane against programme vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_s_lane;

  `include "tb_report.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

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
  logic [2:0]  issue_tag = '0;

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
  logic [2:0]  final_tag;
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

  // the lane's own constant, read through the hierarchy
  int write_delay = 0;
  localparam int DONE_LIMIT  = 8;

  // ==========================================================================
  // Block store and difference table, two-cycle reads
  // ==========================================================================

  logic [84:0] store [11][5][64];
  logic [15:0] differences [5][64];
  logic [84:0] a_stage, b_stage, p_stage;
  logic [15:0] difference_stage;

  function automatic logic [84:0] junk();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic logic [84:0] stored(input logic [3:0] bank, input logic [8:0] address);
    if (bank > 4'd10 || address[8:6] > 3'd4) return junk();
    return store[bank][address[8:6]][address[5:0]];
  endfunction

  always_ff @(posedge clk) begin
    a_stage     <= a_read_valid ? stored(a_read_bank, a_read_address) : junk();
    b_stage     <= b_read_valid ? stored(b_read_bank, b_read_address) : junk();
    p_stage     <= p_read_valid ? stored(p_read_bank, p_read_address) : junk();
    a_read_data <= a_stage;
    b_read_data <= b_stage;
    p_read_data <= p_stage;
    difference_stage <= difference_address[8:6] > 3'd4 ? 16'($urandom)
                                                        : differences[difference_address[8:6]][difference_address[5:0]];
    difference_data  <= difference_stage;
    if (w_write_valid && w_write_bank <= 4'd10 && w_write_address[8:6] <= 3'd4)
      store[w_write_bank][w_write_address[8:6]][w_write_address[5:0]] <= w_write_data;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  class LanePass;
    int          step, number;
    logic [1:0]  kind, power_row;
    logic        inverse, trip, a_live, a_zero, b_zero, write_on, power_on, dot_on, final_on, final_trip;
    logic [3:0]  a_bank, b_bank, write_bank, dot_bank;
    logic [5:0]  a_shift, b_shift, dot_shift;
    logic [63:0] a_mask, out_mask, final_keep;
    logic [6:0]  a_align, b_align;
    logic [47:0] final_noise_h, final_noise_v, dot_h, dot_v;
    logic [4:0]  length;
    logic [84:0] a [64], b [64], p [64], out [64];
    logic [41:0] power [64];
    logic [47:0] load_h [64], load_v [64];
    // run
    int          context_id, tag;
    longint      taken;
    int          reads_a, reads_b, reads_p, powers, finals, loads;
    bit          waited;
    logic [63:0] power_seen, final_seen, load_seen;
  endclass

  class Gate;
    int          number, tag, length_m1, next;
    logic [15:0] difference [64];
    LanePass     passes [$];
  endclass

  Gate gates [$];
  int  total_passes = 0;

  function automatic string repeated(input bit seen);
    string text = seen ? " (repeated)" : "";
    return text;
  endfunction

  function automatic string where(input LanePass entry);
    return $sformatf("pass %0d (step %0d, kind %0d, context %0d)", entry.number, entry.step, entry.kind,
                     entry.context_id);
  endfunction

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
  // Issue: up to five gates in flight, one context each
  // ==========================================================================

  longint  cycle = 0;
  LanePass flight [$];
  LanePass presented;
  Gate     active [5];
  bit      busy [5];
  int      next_gate = 0, finished_gates = 0, issued = 0, back_to_back = 0;
  int      gap_percent = 20, seed = 1, hold = 0;
  longint  last_taken = -1000, longest_period = 0;

  function automatic bit uses_a(input LanePass entry);
    return entry.kind != 2'd1;
  endfunction

  function automatic bit uses_b(input LanePass entry);
    return entry.kind != 2'd0;
  endfunction

  // Tags of gates in flight differ, as the slot count makes them differ.
  function automatic int free_tag();
    bit taken [8];
    int tag;
    foreach (active[c]) if (active[c] != null) taken[active[c].tag] = 1'b1;
    do tag = $urandom % 8; while (taken[tag]);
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
    issue_tag            = 3'(gate.tag);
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
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "FAIL no +vectors=");
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int b = 0; b < 11; b++)
      for (int c = 0; c < 5; c++)
        for (int k = 0; k < 64; k++) store[b][c][k] = junk();
    load_vectors({path, "/lane.txt"});
    write_delay = dut.WRITE_DELAY;
    if (write_delay > 112 || write_delay < 1) $fatal(1, "FAIL WRITE_DELAY %0d outside 1 to 112", write_delay);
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
      for (int c = 0; c < 5; c++)
        if (active[c] == null && next_gate < gates.size()) begin
          active[c] = gates[next_gate];
          next_gate++;
          active[c].next = 0;
          active[c].tag  = free_tag();
          for (int n = 0; n < 64; n++) differences[c][n] = active[c].difference[n];
        end
      for (int c = 0; c < 5; c++)
        if (active[c] != null && !busy[c] && active[c].next == active[c].passes.size()) begin
          active[c] = null;
          finished_gates++;
        end
      if (hold > 0) hold--;
      else if (presented == null && ($urandom % 100) < gap_percent) hold = 1 + $urandom % 100;
      else if (presented == null) begin
        candidates.delete();
        for (int c = 0; c < 5; c++)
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

  // first operand read after the taking cycle, 0 or 1, per port
  int read_offset [2] = '{-1, -1};

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int bit_reverse(input int index);
    int result = 0;
    for (int i = 0; i < 6; i++) result |= ((index >> i) & 1) << (5 - i);
    return result;
  endfunction

  // the pass whose operand window holds this cycle
  function automatic LanePass operand_pass(input int offset);
    LanePass found = null;
    foreach (flight[i])
      if (flight[i].taken + offset <= cycle) found = flight[i];
    return found;
  endfunction

  task automatic check_operand_read(input int which, input logic [3:0] bank, input logic [8:0] address);
    LanePass entry;
    int      index, offset;
    bit      used;
    string   port, note;
    port   = which == 0 ? "a" : "b";
    offset = read_offset[which];
    if (offset < 0) begin
      entry = operand_pass(0);
      if (entry == null) begin
        check(0, $sformatf("%s read at cycle %0d with no pass in flight", port, cycle));
        return;
      end
      offset = int'(cycle - entry.taken);
      read_offset[which] = offset;
      check(offset <= 1, $sformatf("%s reads start %0d cycles after the pass was taken", port, offset));
    end
    entry = operand_pass(offset);
    if (entry == null) begin
      check(0, $sformatf("%s read at cycle %0d outside every pass window", port, cycle));
      return;
    end
    index = int'(cycle - entry.taken) - offset;
    used  = which == 0 ? uses_a(entry) : uses_b(entry);
    note  = used ? "" : "none, ";
    check(used && index < 64 && bank == (which == 0 ? entry.a_bank : entry.b_bank) &&
          address == {3'(entry.context_id), 6'(index)},
          $sformatf("%s: %s read at cycle %0d bank %0d address %0h, expected %sbank %0d word %0d", where(entry),
                    port, cycle, bank, address, note, which == 0 ? entry.a_bank : entry.b_bank,
                    index));
    if (which == 0) entry.reads_a++;
    else entry.reads_b++;
  endtask

  always @(negedge clk) if (!rst) begin
    LanePass expected_write;

    // taking
    if (issue_valid && !issue_ready && presented != null) presented.waited = 1'b1;
    if (issue_valid && issue_ready) begin
      if (presented == null || presented.taken >= 0) begin
        check(0, "issue taken twice");
      end else begin
        presented.taken = cycle;
        presented.power_seen = '0;
        presented.final_seen = '0;
        presented.load_seen  = '0;
        // a pass held back by issue_ready enters in the cycle after the last read
        if (presented.waited) begin
          back_to_back++;
          if (cycle - last_taken > longest_period) longest_period = cycle - last_taken;
          check(cycle - last_taken <= 65, $sformatf("%s: taken %0d cycles after the pass before, held back",
                                                    where(presented), cycle - last_taken));
        end
        last_taken = cycle;
        flight.push_back(presented);
        issued++;
      end
    end

    // operand reads in natural order, one window a pass
    if (a_read_valid) check_operand_read(0, a_read_bank, a_read_address);
    if (b_read_valid) check_operand_read(1, b_read_bank, b_read_address);
    if (p_read_valid) begin
      automatic LanePass entry = null;
      foreach (flight[i])
        if (entry == null && flight[i].dot_on && flight[i].context_id == int'(p_read_address[8:6])) entry = flight[i];
      if (entry == null) check(0, $sformatf("p read at cycle %0d with no dot product in flight", cycle));
      else begin
        check(p_read_bank == entry.dot_bank, $sformatf("%s: p read of bank %0d", where(entry), p_read_bank));
        entry.reads_p++;
      end
    end

    // writes: bin k' at WRITE_DELAY + k'
    expected_write = null;
    foreach (flight[i])
      if (flight[i].write_on && cycle >= flight[i].taken + write_delay && cycle < flight[i].taken + write_delay + 64)
        expected_write = flight[i];
    if (expected_write == null) begin
      if (w_write_valid)
        check(0, $sformatf("write at cycle %0d outside every pass window: bank %0d address %0h", cycle,
                           w_write_bank, w_write_address));
    end else begin
      int slot, bin;
      slot = int'(cycle - expected_write.taken) - write_delay;
      bin  = bit_reverse(slot);
      check(w_write_valid && w_write_bank == expected_write.write_bank &&
            w_write_address == {3'(expected_write.context_id), 6'(bin)} && w_write_data == expected_write.out[bin],
            $sformatf("%s: output %0d (bin %0d) at cycle %0d: valid %0d bank %0d address %0h data %h, expected bank %0d data %h",
                      where(expected_write), slot, bin, cycle, w_write_valid, w_write_bank, w_write_address,
                      w_write_data, expected_write.write_bank, expected_write.out[bin]));
    end

    // power rows
    if (power_valid) begin
      automatic LanePass entry = null;
      int      bin;
      foreach (flight[i]) if (flight[i].context_id == int'(power_address[10:8])) entry = flight[i];
      bin = int'(power_address[5:0]);
      if (entry == null || !entry.power_on) check(0, $sformatf("power word at cycle %0d outside a power pass", cycle));
      else begin
        check(!entry.power_seen[bin] && power_address[7:6] == entry.power_row && power_data == entry.power[bin],
              $sformatf("%s: power bin %0d row %0d = %h, expected row %0d %h%s", where(entry), bin,
                        power_address[7:6], power_data, entry.power_row, entry.power[bin],
                        repeated(entry.power_seen[bin])));
        entry.power_seen[bin] = 1'b1;
        entry.powers++;
      end
    end

    // final spectrum and load
    if (final_valid || load_valid) begin
      automatic LanePass entry = null;
      int      bin;
      bin = int'(final_bin);
      foreach (flight[i])
        if (entry == null && flight[i].final_on && flight[i].tag == int'(final_tag) && flight[i].final_trip == final_trip)
          entry = flight[i];
      if (entry == null)
        check(0, $sformatf("final or load word at cycle %0d, tag %0d trip %0d, outside a final pass", cycle,
                           final_tag, final_trip));
      else begin
        if (final_valid) begin
          check(!entry.final_seen[bin] && final_data == entry.out[bin][79:0],
                $sformatf("%s: final bin %0d = %h, expected %h%s", where(entry), bin, final_data,
                          entry.out[bin][79:0], repeated(entry.final_seen[bin])));
          entry.final_seen[bin] = 1'b1;
          entry.finals++;
        end
        if (load_valid) begin
          check(!entry.load_seen[bin] && load_h == entry.load_h[bin] && load_v == entry.load_v[bin],
                $sformatf("%s: load bin %0d = %h %h, expected %h %h%s", where(entry), bin, load_h, load_v,
                          entry.load_h[bin], entry.load_v[bin], repeated(entry.load_seen[bin])));
          entry.load_seen[bin] = 1'b1;
          entry.loads++;
        end
      end
    end

    // completion
    if (done) begin
      if (flight.size() == 0) check(0, $sformatf("done at cycle %0d with no pass in flight", cycle));
      else begin
        automatic LanePass entry = flight.pop_front();
        longint  late;
        late = cycle - (entry.taken + write_delay + 63);
        check(late >= 1 && late <= DONE_LIMIT,
              $sformatf("%s: done %0d cycles after the last write", where(entry), late));
        check(done_context == 3'(entry.context_id) && done_length == entry.length,
              $sformatf("%s: done context %0d length %0d, expected %0d %0d", where(entry), done_context,
                        done_length, entry.context_id, entry.length));
        if (entry.dot_on)
          check(done_dot_h == entry.dot_h && done_dot_v == entry.dot_v,
                $sformatf("%s: dot %h %h, expected %h %h", where(entry), done_dot_h, done_dot_v, entry.dot_h,
                          entry.dot_v));
        check((entry.reads_a == 0 || entry.reads_a == 64) && (entry.reads_b == 0 || entry.reads_b == 64),
              $sformatf("%s: %0d a reads and %0d b reads", where(entry), entry.reads_a, entry.reads_b));
        check(!entry.dot_on || entry.reads_p > 0, $sformatf("%s: dot product without p reads", where(entry)));
        check(entry.powers == (entry.power_on ? 64 : 0),
              $sformatf("%s: %0d power words", where(entry), entry.powers));
        check(entry.finals == (entry.final_on ? 64 : 0) && entry.loads == (entry.final_on ? 64 : 0),
              $sformatf("%s: %0d final and %0d load words", where(entry), entry.finals, entry.loads));
        busy[entry.context_id] = 1'b0;
      end
    end

    // a pass that never completes
    if (flight.size() != 0 && cycle > flight[0].taken + write_delay + 63 + DONE_LIMIT) begin
      check(0, $sformatf("%s: no done by cycle %0d", where(flight[0]), cycle));
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $fatal(1, "FAIL lane stalled");
    end
  end

endmodule
