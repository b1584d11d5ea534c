// ============================================================================
// tb_s_decision.sv : decision unit on interleaved gate programmes
// ============================================================================

`timescale 1ns / 1ps

module tb_s_decision;

  `include "tb_report.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  localparam int CONTEXTS   = 7;
  localparam int TASK_LIMIT = 700;
  localparam int STALL      = 5000;
  localparam int FINAL      = 4;
  localparam int VIEWS      = 13;
  localparam int NOISE_BIT  = 11;

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic         power_valid = 1'b0;
  logic [10:0]  power_address = '0;
  logic [41:0]  power_data = '0;
  logic         task_valid = 1'b0, task_ready;
  logic [2:0]   task_context = '0, task_kind = '0;
  logic [351:0] task_settings = '0;
  logic [7:0]   task_exponent = '0, task_exponent_2 = '0;
  logic [23:0]  task_energy_q16 = '0;
  logic         task_trip = 1'b0;
  logic         done;
  logic [2:0]   done_context;
  logic [2:0]   view_context = '0;
  logic [1:0]   view_window;
  logic         view_trip_a;
  logic [63:0]  view_early, view_notch_1, view_notch_2, view_band_1, view_band_2;
  logic [63:0]  view_region_a, view_region_b, view_keep_1, view_keep_2;
  logic [47:0]  view_noise_h, view_noise_v;

  rsp_s_decision dut (
    .clk, .rst,
    .power_valid, .power_address, .power_data,
    .task_valid, .task_ready, .task_context, .task_kind, .task_settings, .task_exponent, .task_exponent_2,
    .task_energy_q16, .task_trip, .done, .done_context,
    .view_context, .view_window, .view_trip_a, .view_early, .view_notch_1, .view_notch_2, .view_band_1,
    .view_band_2, .view_region_a, .view_region_b, .view_keep_1, .view_keep_2, .view_noise_h, .view_noise_v
  );

  // ==========================================================================
  // Programmes
  // ==========================================================================

  class op_c;
    bit          is_task;
    int          row;
    logic [41:0] power [64];
    int          kind;
    logic [7:0]  exponent, exponent_2;
    logic [23:0] energy;
    bit          trip;
    int          defined;
    logic [63:0] view [VIEWS];
  endclass

  class gate_c;
    int           number;
    int           pulses;
    string        name;
    logic [351:0] settings;
    op_c          ops [$];
  endclass

  gate_c gates [$];
  string view_names [VIEWS] = '{"window", "trip_a", "early", "notch_1", "notch_2", "band_1", "band_2",
                                "region_a", "region_b", "keep_1", "keep_2", "noise_h", "noise_v"};
  string kind_names [5] = '{"PROBE", "TRIP_A", "TRIP_B", "BAND_A", "FINAL"};

  function automatic void bad_line(input string what);
    $display("FAIL bad vector line: %s", what);
    checks_failed++;
    $fatal(1, "unreadable vectors");
  endfunction

  task automatic load(input string path);
    int          fd, code;
    string       word, rest;
    gate_c       gate;
    logic [63:0] value;
    fd = open_input(path);
    forever begin
      code = $fscanf(fd, "%s", word);
      if (code != 1) bad_line("end of file before the end line");
      if (word.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
      end else if (word == "end") begin
        $fclose(fd);
        return;
      end else if (word == "gate") begin
        gate = new();
        if ($fscanf(fd, "%d %d %s", gate.number, gate.pulses, gate.name) != 3) bad_line("gate");
      end else if (word == "settings") begin
        for (int i = 0; i < 11; i++) begin
          if ($fscanf(fd, "%h", value) != 1) bad_line("settings");
          gate.settings[32*i +: 32] = value[31:0];
        end
      end else if (word == "power") begin
        op_c op = new();
        op.is_task = 1'b0;
        if ($fscanf(fd, "%d", op.row) != 1) bad_line("power row");
        for (int k = 0; k < 64; k++) begin
          if ($fscanf(fd, "%h", value) != 1) bad_line("power value");
          op.power[k] = value[41:0];
        end
        gate.ops.push_back(op);
      end else if (word == "task") begin
        op_c op = new();
        logic [63:0] fields [6];
        op.is_task = 1'b1;
        for (int i = 0; i < 6; i++) if ($fscanf(fd, "%h", fields[i]) != 1) bad_line("task fields");
        op.kind       = int'(fields[0]);
        op.exponent   = fields[1][7:0];
        op.exponent_2 = fields[2][7:0];
        op.energy     = fields[3][23:0];
        op.trip       = fields[4][0];
        op.defined    = int'(fields[5]);
        for (int i = 0; i < VIEWS; i++) if ($fscanf(fd, "%h", op.view[i]) != 1) bad_line("task view");
        gate.ops.push_back(op);
      end else if (word == "close") begin
        gates.push_back(gate);
      end else begin
        bad_line(word);
      end
    end
  endtask

  // ==========================================================================
  // Context state
  // ==========================================================================

  gate_c  held [CONTEXTS];
  int     next_op [CONTEXTS];
  int     last_task [CONTEXTS];
  bit     busy [CONTEXTS];
  bit     in_task [CONTEXTS];
  bit     peeking [CONTEXTS];
  int     loaded = 0, finished = 0, tasks_done = 0, views_checked = 0, seed = 1;
  int     switches = 0, previous_context = -1, most_held = 0, task_limit = TASK_LIMIT;
  int     longest [5] = '{0, 0, 0, 0, 0};
  int     task_count [5] = '{0, 0, 0, 0, 0};
  longint cycle = 0;
  bit     viewing = 1'b0, task_running = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic op_c pending(input int c);
    if (held[c] == null || busy[c] || peeking[c] || next_op[c] >= held[c].ops.size()) return null;
    return held[c].ops[next_op[c]];
  endfunction

  function automatic void advance(input int c);
    next_op[c]++;
    busy[c] = 1'b0;
    in_task[c] = 1'b0;
    if (next_op[c] == held[c].ops.size()) begin
      held[c] = null;
      finished++;
    end
  endfunction

  // view of a context against the expected fields after its task, noise only
  // right after FINAL, because N2 is that of the last FINAL task
  task automatic compare_view(input int c, input op_c op, input bit with_noise, input string where);
    logic [63:0] seen [VIEWS];
    seen = '{64'(view_window), 64'(view_trip_a), view_early, view_notch_1, view_notch_2, view_band_1,
             view_band_2, view_region_a, view_region_b, view_keep_1, view_keep_2, 64'(view_noise_h),
             64'(view_noise_v)};
    for (int i = 0; i < VIEWS; i++) begin
      int field_bit;
      field_bit = i < NOISE_BIT ? i : NOISE_BIT;
      if (!op.defined[field_bit]) continue;
      if (field_bit == NOISE_BIT && !with_noise) continue;
      check(seen[i] === op.view[i],
            $sformatf("gate %0d (%s) context %0d %s: view_%s %h, expected %h", held[c].number, held[c].name, c,
                      where, view_names[i], seen[i], op.view[i]));
    end
    views_checked++;
  endtask

  task automatic scramble_task();
    task_context    = 3'($urandom);
    task_kind       = 3'($urandom);
    task_settings   = {11{$urandom}};
    task_exponent   = 8'($urandom);
    task_exponent_2 = 8'($urandom);
    task_energy_q16 = 24'($urandom);
    task_trip       = 1'($urandom);
  endtask

  // ==========================================================================
  // Gates into free contexts
  // ==========================================================================

  task automatic allocate();
    while (loaded < gates.size()) begin
      int free [$];
      @(posedge clk);
      #1;
      for (int c = 0; c < CONTEXTS; c++) if (held[c] == null) free.push_back(c);
      if (CONTEXTS - free.size() > most_held) most_held = CONTEXTS - free.size();
      if (free.size() == 0 || $urandom % 4 != 0) continue;
      begin
        int c;
        c = free[$urandom % free.size()];
        held[c] = gates[loaded++];
        next_op[c] = 0;
        last_task[c] = -1;
        busy[c] = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Power rows, written as the lane writes them: bit-reversed bin order
  // ==========================================================================

  function automatic logic [5:0] reversed(input int k);
    logic [5:0] value;
    value = 6'(k);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  task automatic write_rows();
    forever begin
      int   ready [$];
      int   c;
      op_c  op;
      @(posedge clk);
      #1;
      power_valid   = 1'b0;
      power_address = 11'($urandom);
      power_data    = {$urandom, $urandom};
      for (int i = 0; i < CONTEXTS; i++) begin
        op = pending(i);
        if (op != null && !op.is_task) ready.push_back(i);
      end
      if (ready.size() == 0 || $urandom % 3 == 0) continue;
      c = ready[$urandom % ready.size()];
      op = pending(c);
      busy[c] = 1'b1;
      for (int k = 0; k < 64; k++) begin
        power_valid   = 1'b1;
        power_address = {3'(c), 2'(op.row), reversed(k)};
        power_data    = op.power[reversed(k)];
        @(posedge clk);
        #1;
      end
      power_valid = 1'b0;
      advance(c);
    end
  endtask

  // ==========================================================================
  // Tasks in programme order per context, contexts interleaved
  // ==========================================================================

  task automatic issue_tasks();
    forever begin
      int     ready [$];
      int     c, waited;
      op_c    op;
      longint taken;
      @(posedge clk);
      #1;
      for (int i = 0; i < CONTEXTS; i++) begin
        op = pending(i);
        if (op != null && op.is_task) ready.push_back(i);
      end
      if (ready.size() == 0 || $urandom % 4 == 0) continue;
      c = ready[$urandom % ready.size()];
      op = pending(c);
      busy[c] = 1'b1;
      in_task[c] = 1'b1;

      // inputs valid until taken, then scrambled
      task_valid      = 1'b1;
      task_context    = 3'(c);
      task_kind       = 3'(op.kind);
      task_settings   = held[c].settings;
      task_exponent   = op.exponent;
      task_exponent_2 = op.exponent_2;
      task_energy_q16 = op.energy;
      task_trip       = op.kind == FINAL ? op.trip : 1'($urandom);
      waited = 0;
      forever begin
        @(negedge clk);
        if (task_ready) break;
        waited++;
        if (waited > STALL) begin
          check(0, $sformatf("gate %0d context %0d: %s not taken in %0d cycles", held[c].number, c,
                             kind_names[op.kind], STALL));
          $fatal(1, "FAIL decision unit stalled");
        end
      end
      taken = cycle;
      task_running = 1'b1;
      if (previous_context >= 0 && previous_context != c) switches++;
      previous_context = c;
      @(posedge clk);
      #1;
      task_valid = 1'b0;
      scramble_task();

      // done
      forever begin
        @(negedge clk);
        if (done) break;
        if (cycle - taken > STALL) begin
          check(0, $sformatf("gate %0d context %0d: %s without done after %0d cycles", held[c].number, c,
                             kind_names[op.kind], STALL));
          $fatal(1, "FAIL decision unit stalled");
        end
      end
      begin
        int length;
        length = int'(cycle - taken);
        task_count[op.kind]++;
        if (length > longest[op.kind]) longest[op.kind] = length;
        check(done_context == 3'(c), $sformatf("gate %0d: %s done for context %0d, issued for %0d",
                                               held[c].number, kind_names[op.kind], done_context, c));
      end

      // decisions of the context, one cycle after view_context
      @(posedge clk);
      task_running = 1'b0;
      wait (!viewing);
      viewing = 1'b1;
      if (!$urandom_range(0, 1)) @(posedge clk);
      #1 view_context = 3'(c);
      @(posedge clk);
      @(negedge clk);
      compare_view(c, op, 1'b1, $sformatf("after %s", kind_names[op.kind]));
      viewing = 1'b0;
      last_task[c] = next_op[c];
      tasks_done++;
      advance(c);
    end
  endtask

  // ==========================================================================
  // Other contexts viewed while a task runs
  // ==========================================================================

  task automatic view_others();
    forever begin
      int candidates [$];
      int c;
      @(posedge clk);
      #1;
      if (!task_running || viewing || $urandom % 8 != 0) continue;
      for (int i = 0; i < CONTEXTS; i++)
        if (held[i] != null && last_task[i] >= 0 && !in_task[i]) candidates.push_back(i);
      if (candidates.size() == 0) continue;
      c = candidates[$urandom % candidates.size()];
      viewing = 1'b1;
      peeking[c] = 1'b1;
      view_context = 3'(c);
      @(posedge clk);
      @(negedge clk);
      compare_view(c, held[c].ops[last_task[c]], 1'b0, "beside another task");
      peeking[c] = 1'b0;
      viewing = 1'b0;
    end
  endtask

  // ==========================================================================
  // Done only for a task in flight
  // ==========================================================================

  always @(negedge clk) if (!rst && done && !task_running)
    check(0, $sformatf("done at cycle %0d with no task in flight", cycle));

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "FAIL no +vectors=");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("task_limit=%d", task_limit));
    if (task_limit > TASK_LIMIT) $fatal(1, "FAIL +task_limit above %0d", TASK_LIMIT);
    void'($urandom(seed));
    load({path, "/decision.txt"});
    $display("decision: %0d gates", gates.size());
    if (gates.size() == 0) bad_line("no gates");
    for (int c = 0; c < CONTEXTS; c++) begin
      held[c] = null;
      last_task[c] = -1;
      in_task[c] = 1'b0;
      peeking[c] = 1'b0;
    end
    scramble_task();
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    fork
      allocate();
      write_rows();
      issue_tasks();
      view_others();
    join_none
    wait (finished == gates.size());
    repeat (4) @(posedge clk);
    for (int k = 0; k < 5; k++) begin
      $display("decision: %-6s %4d tasks, longest %0d cycles", kind_names[k], task_count[k], longest[k]);
      check(longest[k] <= task_limit, $sformatf("%s took %0d cycles, limit %0d", kind_names[k], longest[k],
                                                task_limit));
    end
    $display("decision: %0d tasks, %0d views checked, %0d context changes between tasks, up to %0d gates held",
             tasks_done, views_checked, switches, most_held);
    if (checks_failed == 0 && checks_passed > 0)
      $display("PASS decision: %0d gates, %0d tasks bit for bit, every task within %0d cycles", gates.size(),
               tasks_done, TASK_LIMIT);
    finish_report();
  end

endmodule
