// ============================================================================
// tb_s_vector.sv : engine vector unit against programme vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_s_vector;

  `include "tb_report.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  localparam int CONTEXTS = 7;

  // ==========================================================================
  // Vector unit ports
  // ==========================================================================

  logic        issue_valid = 1'b0, issue_ready;
  logic [2:0]  issue_context = '0;
  logic [1:0]  issue_kind = '0, issue_window = '0;
  logic        issue_trip = 1'b0, issue_gate_bank = 1'b0;
  logic [5:0]  issue_length_m1 = '0;
  logic [4:0]  issue_window_shift = '0;
  logic [3:0]  issue_a_bank = '0, issue_b_bank = '0, issue_write_bank = '0;
  logic [5:0]  issue_a_shift = '0, issue_b_shift = '0;
  logic        issue_a_zero = 1'b0, issue_b_zero = 1'b0, issue_subtract = 1'b0, issue_dot_on = 1'b0;
  logic [17:0] issue_scale_h = '0, issue_scale_v = '0;
  logic [6:0]  issue_row_align_h = '0, issue_row_align_v = '0, issue_a_align = '0, issue_b_align = '0;
  logic [63:0] issue_mask = '0;

  logic        a_read_valid, b_read_valid, w_write_valid;
  logic [3:0]  a_read_bank, b_read_bank, w_write_bank;
  logic [8:0]  a_read_address, b_read_address, w_write_address;
  logic [84:0] a_read_data, b_read_data, w_write_data;
  logic [7:0]  h_read_address, v_read_address;
  logic [35:0] h_read_data, v_read_data;
  logic        done;
  logic [2:0]  done_context;
  logic [4:0]  done_length;
  logic [47:0] done_dot_h, done_dot_v;
  logic [23:0] done_energy_q16, done_lag_q16;

  rsp_s_vector dut (
    .clk, .rst,
    .issue_valid, .issue_ready,
    .issue_context, .issue_kind, .issue_trip, .issue_gate_bank, .issue_window, .issue_length_m1,
    .issue_window_shift, .issue_a_bank, .issue_a_shift, .issue_a_zero, .issue_b_bank, .issue_b_shift,
    .issue_scale_h, .issue_scale_v, .issue_row_align_h, .issue_row_align_v, .issue_b_zero,
    .issue_a_align, .issue_b_align, .issue_subtract, .issue_mask, .issue_dot_on, .issue_write_bank,
    .a_read_valid, .a_read_bank, .a_read_address, .a_read_data,
    .b_read_valid, .b_read_bank, .b_read_address, .b_read_data,
    .w_write_valid, .w_write_bank, .w_write_address, .w_write_data,
    .h_read_address, .h_read_data, .v_read_address, .v_read_data,
    .done, .done_context, .done_length, .done_dot_h, .done_dot_v, .done_energy_q16, .done_lag_q16
  );

  localparam int READ_LAG     = 1;
  localparam int BUFFER_LAG   = 8;
  localparam int WRITE_DELAY  = 28;
  localparam int DONE_DELAY   = 96;
  localparam int PASS_PERIOD  = 65;

  `include "engine_store.svh"

  // ==========================================================================
  // Gate buffer, two-cycle reads
  // ==========================================================================

  logic [35:0] h_buffer [256], v_buffer [256];
  logic [35:0] h_stage, v_stage;

  always_ff @(posedge clk) begin
    h_stage     <= h_buffer[h_read_address];
    v_stage     <= v_buffer[v_read_address];
    h_read_data <= h_stage;
    v_read_data <= v_stage;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  localparam string KIND_NAME [4] = '{"WINDOW", "UPDATE", "COPY", "PEAK"};

  class VectorPass extends EnginePass;
    logic [1:0]  window;
    logic        trip, a_zero, b_zero, subtract, dot_on;
    logic [4:0]  window_shift;
    logic [5:0]  a_shift, b_shift;
    logic [17:0] scale_h, scale_v;
    logic [6:0]  row_align_h, row_align_v, a_align, b_align;
    logic [63:0] mask;
    logic [23:0] energy, lag;
    logic [84:0] a [64], b [64];
    logic [35:0] buffer [64][4];
    // run
    int          gate_bank;
    bit          skips_a, skips_b;

    virtual function string where();
      return $sformatf("pass %0d (step %0d, %s, context %0d)", number, step, KIND_NAME[kind], context_id);
    endfunction

    virtual function bit forms_dot();
      return kind == 2'd2 || (kind == 2'd1 && dot_on);
    endfunction
  endclass

  class Gate;
    int        number, tag, length_m1, next;
    VectorPass passes [$];
  endclass

  Gate gates [$];
  int  total_passes = 0;

  task automatic load_vectors(input string path);
    int          fd, count;
    string       line;
    logic [63:0] v [26];
    logic [84:0] word_a, word_b, word_out;
    logic [63:0] word_h1, word_v1, word_h2, word_v2;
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
        gates.push_back(gate);
      end else if (line.substr(0, 6) == "vector ") begin
        VectorPass entry = new;
        count = $sscanf(line, "vector %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        entry.step, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11],
                        v[12], v[13], v[14], v[15], v[16], v[17], v[18], v[19], v[20], v[21], v[22], v[23],
                        v[24]);
        if (count != 26 || gate == null) $fatal(1, "FAIL bad vector line: %s", line);
        {entry.kind, entry.trip, entry.window, entry.window_shift} = {v[0][1:0], v[1][0], v[2][1:0], v[3][4:0]};
        {entry.a_bank, entry.a_shift, entry.a_zero, entry.b_bank, entry.b_shift} =
          {v[4][3:0], v[5][5:0], v[6][0], v[7][3:0], v[8][5:0]};
        {entry.scale_h, entry.scale_v, entry.row_align_h, entry.row_align_v, entry.b_zero} =
          {v[9][17:0], v[10][17:0], v[11][6:0], v[12][6:0], v[13][0]};
        {entry.a_align, entry.b_align, entry.subtract, entry.mask, entry.dot_on, entry.write_bank} =
          {v[14][6:0], v[15][6:0], v[16][0], v[17], v[18][0], v[19][3:0]};
        {entry.length, entry.dot_h, entry.dot_v, entry.energy, entry.lag} =
          {v[20][4:0], v[21][47:0], v[22][47:0], v[23][23:0], v[24][23:0]};
        for (int k = 0; k < 64; k++) begin
          if ($fgets(line, fd) <= 0 ||
              $sscanf(line, "w %h %h %h %h %h %h %h", word_a, word_b, word_out, word_h1, word_v1, word_h2,
                      word_v2) != 7)
            $fatal(1, "FAIL bad word line: %s", line);
          entry.a[k]         = word_a;
          entry.b[k]         = word_b;
          entry.out[k]       = word_out;
          entry.buffer[k][0] = word_h1[35:0];
          entry.buffer[k][1] = word_v1[35:0];
          entry.buffer[k][2] = word_h2[35:0];
          entry.buffer[k][3] = word_v2[35:0];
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

  VectorPass flight [$];
  VectorPass presented;
  Gate       active [CONTEXTS];
  longint    longest_pass = 0;
  int        kinds [4];

  function automatic bit uses_a(input VectorPass entry);
    return entry.kind != 2'd0;
  endfunction

  function automatic bit uses_b(input VectorPass entry);
    return entry.kind == 2'd1;
  endfunction

  function automatic bit writes(input VectorPass entry);
    return entry.kind != 2'd3;
  endfunction

  // gate buffer bank free of every window pass in flight, -1 when none is
  function automatic int free_gate_bank();
    bit used [2];
    foreach (flight[i]) if (flight[i].kind == 2'd0) used[flight[i].gate_bank] = 1'b1;
    if (presented != null && presented.kind == 2'd0) used[presented.gate_bank] = 1'b1;
    for (int bank = 0; bank < 2; bank++) if (!used[(bank + cycle) % 2]) return int'((bank + cycle) % 2);
    return -1;
  endfunction

  task automatic present(input VectorPass entry, input int context_id, input Gate gate);
    entry.context_id = context_id;
    for (int k = 0; k < 64; k++) begin
      if (uses_a(entry)) store[entry.a_bank][context_id][k] = entry.a[k];
      if (uses_b(entry)) store[entry.b_bank][context_id][k] = entry.b[k];
      if (entry.kind == 2'd0) begin
        h_buffer[{1'(entry.gate_bank), entry.trip, 6'(k)}] = entry.buffer[k][2 * entry.trip];
        v_buffer[{1'(entry.gate_bank), entry.trip, 6'(k)}] = entry.buffer[k][2 * entry.trip + 1];
      end
    end
    issue_context      = 3'(context_id);
    issue_kind         = entry.kind;
    issue_trip         = entry.trip;
    issue_gate_bank    = 1'(entry.gate_bank);
    issue_window       = entry.window;
    issue_length_m1    = 6'(gate.length_m1);
    issue_window_shift = entry.window_shift;
    issue_a_bank       = entry.a_bank;
    issue_a_shift      = entry.a_shift;
    issue_a_zero       = entry.a_zero;
    issue_b_bank       = entry.b_bank;
    issue_b_shift      = entry.b_shift;
    issue_scale_h      = entry.scale_h;
    issue_scale_v      = entry.scale_v;
    issue_row_align_h  = entry.row_align_h;
    issue_row_align_v  = entry.row_align_v;
    issue_b_zero       = entry.b_zero;
    issue_a_align      = entry.a_align;
    issue_b_align      = entry.b_align;
    issue_subtract     = entry.subtract;
    issue_mask         = entry.mask;
    issue_dot_on       = entry.dot_on;
    issue_write_bank   = entry.write_bank;
    issue_valid        = 1'b1;
  endtask

  // Fields are scrambled between passes, so a unit that samples them
  // outside the taking cycle fails.
  task automatic scramble();
    issue_valid        = 1'b0;
    issue_context      = 3'($urandom);
    issue_kind         = 2'($urandom);
    issue_window       = 2'($urandom);
    issue_length_m1    = 6'($urandom);
    issue_window_shift = 5'($urandom);
    issue_a_shift      = 6'($urandom);
    issue_b_shift      = 6'($urandom);
    issue_scale_h      = 18'($urandom);
    issue_scale_v      = 18'($urandom);
    issue_row_align_h  = 7'($urandom);
    issue_a_align      = 7'($urandom);
    issue_mask         = {$urandom, $urandom};
    issue_write_bank   = 4'($urandom);
  endtask

  initial begin
    string path;
    int    candidates [$];
    open_run(path);
    for (int n = 0; n < 256; n++) begin
      h_buffer[n] = 36'(junk());
      v_buffer[n] = 36'(junk());
    end
    load_vectors({path, "/vector.txt"});
    $display("vector: %0d gates, %0d passes", gates.size(), total_passes);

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
        end
      for (int c = 0; c < CONTEXTS; c++)
        if (active[c] != null && !busy[c] && active[c].next == active[c].passes.size()) begin
          active[c] = null;
          finished_gates++;
        end
      if (hold > 0) hold--;
      else if (presented == null && ($urandom % 100) < gap_percent) hold = 1 + $urandom % 100;
      else if (presented == null) begin
        int bank;
        bank = free_gate_bank();
        candidates.delete();
        for (int c = 0; c < CONTEXTS; c++)
          if (active[c] != null && !busy[c] && active[c].next < active[c].passes.size() &&
              (active[c].passes[active[c].next].kind != 2'd0 || bank >= 0))
            candidates.push_back(c);
        if (candidates.size() != 0) begin
          int c;
          c = candidates[$urandom % candidates.size()];
          presented = active[c].passes[active[c].next++];
          presented.taken = -1;
          presented.gate_bank = bank < 0 ? 0 : bank;
          busy[c] = 1'b1;
          present(presented, c, active[c]);
        end
      end
      if (cycle > 64'd4000000) $fatal(1, "FAIL timeout at cycle %0d, %0d of %0d gates", cycle, finished_gates,
                                      gates.size());
    end
    repeat (20) @(posedge clk);
    check(flight.size() == 0, "passes left in flight at the end");
    $display("vector: %0d passes issued (%0d WINDOW, %0d UPDATE, %0d COPY, %0d PEAK), %0d held back",
             issued, kinds[0], kinds[1], kinds[2], kinds[3], back_to_back);
    $display("vector: longest period held back %0d, write delay %0d, longest pass %0d cycles", longest_period,
             WRITE_DELAY, longest_pass);
    if (checks_failed == 0 && checks_passed > 0)
      $display("PASS vector: %0d passes of %0d gates, every word, timing and result", issued, gates.size());
    finish_report();
  end

  // ==========================================================================
  // Monitors, sampled at the falling edge
  // ==========================================================================

  always @(negedge clk) if (!rst) begin
    VectorPass operand, buffered, write_pass;
    longint    age;
    int        word;

    // taking
    if (take(presented)) begin
      flight.push_back(presented);
      kinds[presented.kind]++;
    end

    // the pass in each window of this cycle
    operand    = null;
    buffered   = null;
    write_pass = null;
    foreach (flight[i]) begin
      age = cycle - flight[i].taken;
      if (age >= READ_LAG && age < READ_LAG + 64) operand = flight[i];
      if (flight[i].kind == 2'd0 && age >= BUFFER_LAG && age < BUFFER_LAG + 64) buffered = flight[i];
      if (writes(flight[i]) && age >= WRITE_DELAY && age < WRITE_DELAY + 64) write_pass = flight[i];
    end

    // operands: word n at n + 1; a zero operand of UPDATE may go unread
    if (operand != null) begin
      word = int'(cycle - operand.taken) - READ_LAG;
      if (word == 0) begin
        operand.skips_a = operand.kind == 2'd1 && operand.a_zero && !a_read_valid;
        operand.skips_b = operand.kind == 2'd1 && operand.b_zero && !b_read_valid;
      end
    end
    check_read("a", a_read_valid, a_read_bank, a_read_address,
               operand != null && uses_a(operand) && !operand.skips_a, operand, word);
    check_read("b", b_read_valid, b_read_bank, b_read_address,
               operand != null && uses_b(operand) && !operand.skips_b, operand, word);

    // gate buffer: sample n at n + 8
    if (buffered != null) begin
      word = int'(cycle - buffered.taken) - BUFFER_LAG;
      check(h_read_address == {1'(buffered.gate_bank), buffered.trip, 6'(word)} &&
            v_read_address == {1'(buffered.gate_bank), buffered.trip, 6'(word)},
            $sformatf("%s: gate buffer addresses %0h %0h at sample %0d", buffered.where(), h_read_address,
                      v_read_address, word));
    end

    // writes: word n at WRITE_DELAY + n
    if (write_pass != null) word = int'(cycle - write_pass.taken) - WRITE_DELAY;
    check_write(write_pass != null, write_pass, "word", word);

    // completion
    if (check_done(flight.size() != 0 ? flight[0] : null, DONE_DELAY)) begin
      VectorPass entry;
      entry = flight.pop_front();
      if (cycle - entry.taken > longest_pass) longest_pass = cycle - entry.taken;
      check(done_energy_q16 == (entry.kind == 2'd0 ? entry.energy : '0) &&
            done_lag_q16 == (entry.kind == 2'd0 ? entry.lag : '0),
            $sformatf("%s: window sums %0d %0d, expected %0d %0d", entry.where(), done_energy_q16, done_lag_q16,
                      entry.kind == 2'd0 ? entry.energy : '0, entry.kind == 2'd0 ? entry.lag : '0));
      busy[entry.context_id] = 1'b0;
    end
    if (flight.size() != 0) check_stall(flight[0], DONE_DELAY, "vector unit");
  end

endmodule
