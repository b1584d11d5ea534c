// ============================================================================
// tb_s_engine.sv : spectral engine top at the full gate rate
// ============================================================================

`timescale 1ns / 1ps

module tb_s_engine;

  `include "tb_report.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  localparam int SLOT          = 2240;
  localparam int LATENCY_SLOTS = 8;
  localparam int HANDOFF_CYCLE = 2136;
  // done must come in a cycle before the hand-off of slot s + 6
  localparam int DEADLINE      = (LATENCY_SLOTS - 1) * SLOT + HANDOFF_CYCLE;
  localparam int TAGS          = 16;
  localparam int DECISIONS     = 16;
  localparam int FIRST_START   = 40;

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic         start = 1'b0, bank = 1'b0, header_bank = 1'b0;
  logic [3:0]   tag = '0;
  logic [5:0]   length_m1 = '0;
  logic [67:0]  peaks = '0;
  logic [351:0] settings = '0;
  logic [7:0]   h_read_address, v_read_address;
  logic [35:0]  h_read_data, v_read_data;
  logic [6:0]   header_read_address;
  logic [33:0]  header_read_data;
  logic         final_valid, final_trip, load_valid;
  logic [3:0]   final_tag;
  logic [5:0]   final_bin;
  logic [79:0]  final_data;
  logic [47:0]  load_h, load_v;
  logic         done, overrun;
  logic [3:0]   done_tag;
  logic [1:0]   window_code;
  logic         first_trip;
  logic [63:0]  notch_1, notch_2, band_1, band_2, region_1, region_2;
  logic [47:0]  noise_h_1, noise_v_1, noise_h_2, noise_v_2;
  logic [7:0]   exponent_1, exponent_2;
  logic [23:0]  energy_q16, lag_q16;

  rsp_s_spectral dut (
    .clk, .rst,
    .start, .tag, .bank, .header_bank, .length_m1, .peaks, .settings,
    .h_read_address, .h_read_data, .v_read_address, .v_read_data, .header_read_address, .header_read_data,
    .final_valid, .final_tag, .final_trip, .final_bin, .final_data, .load_valid, .load_h, .load_v,
    .done, .done_tag, .overrun, .window_code, .first_trip, .notch_1, .notch_2, .band_1, .band_2,
    .region_1, .region_2, .noise_h_1, .noise_v_1, .noise_h_2, .noise_v_2, .exponent_1, .exponent_2,
    .energy_q16, .lag_q16
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  class dwell_c;
    int          number, pulses, header_bank, gates, last_gate;
    logic [33:0] header [64];
  endclass

  class gate_c;
    int           number, dwell, pulses;
    logic [3:0]   tag;
    logic         bank, header_bank;
    logic [5:0]   length_m1;
    logic [67:0]  peaks;
    logic [351:0] settings;
    string        name;
    logic [35:0]  buffer [256];
    logic [63:0]  decide [DECISIONS];
    logic [79:0]  final_word [2][64];
    logic [47:0]  load [2][2][64];
    longint       started = -1, finished = -1, last_word = -1;
    bit           seen_final [2][64];
    bit           seen_load [2][64];
    int           finals = 0, loads = 0;
    int           wrong_final [2] = '{0, 0};
    int           wrong_load [2] = '{0, 0};
    bit           late = 1'b0;
  endclass

  dwell_c dwells [$];
  gate_c  gates [$];
  string  decision_names [DECISIONS] = '{"window_code", "first_trip", "notch_1", "notch_2", "band_1", "band_2",
                                        "region_1", "region_2", "noise_h_1", "noise_v_1", "noise_h_2",
                                        "noise_v_2", "exponent_1", "exponent_2", "energy_q16", "lag_q16"};

  function automatic void bad_line(input string what);
    $display("FAIL bad vector line: %s", what);
    checks_failed++;
    $fatal(1, "unreadable vectors");
  endfunction

  task automatic load_vectors(input string path, input int limit);
    int           fd;
    string        word, rest;
    logic [127:0] value;
    gate_c        gate;
    dwell_c       dwell;
    fd = open_input(path);
    forever begin
      if ($fscanf(fd, "%s", word) != 1) bad_line("end of file before the end line");
      if (word.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
      end else if (word == "end") begin
        $fclose(fd);
        return;
      end else if (word == "dwell") begin
        dwell = new();
        dwell.last_gate = -1;
        if ($fscanf(fd, "%d %d %d %d", dwell.number, dwell.pulses, dwell.header_bank, dwell.gates) != 4)
          bad_line("dwell");
        if ($fscanf(fd, "%s", word) != 1 || word != "header") bad_line("header");
        for (int n = 0; n < dwell.pulses; n++) begin
          if ($fscanf(fd, "%h", value) != 1) bad_line("header word");
          dwell.header[n] = value[33:0];
        end
        dwells.push_back(dwell);
      end else if (word == "gate") begin
        gate = new();
        if ($fscanf(fd, "%d %d %h %h %h %h %h %s", gate.number, gate.dwell, gate.tag, gate.bank, gate.header_bank,
                    gate.length_m1, gate.peaks, gate.name) != 8)
          bad_line("gate");
        gate.pulses = int'(gate.length_m1) + 1;
      end else if (word == "settings") begin
        for (int i = 0; i < 11; i++) begin
          if ($fscanf(fd, "%h", value) != 1) bad_line("settings");
          gate.settings[32*i +: 32] = value[31:0];
        end
      end else if (word == "buffer") begin
        for (int i = 0; i < 4 * gate.pulses; i++) begin
          if ($fscanf(fd, "%h", value) != 1) bad_line("buffer word");
          gate.buffer[i] = value[35:0];
        end
      end else if (word == "decide") begin
        for (int i = 0; i < DECISIONS; i++) begin
          if ($fscanf(fd, "%h", value) != 1) bad_line("decision");
          gate.decide[i] = value[63:0];
        end
      end else if (word == "final") begin
        int          trip, k;
        logic [47:0] load_h_value, load_v_value;
        if ($fscanf(fd, "%d %h %h %h %h", trip, k, value, load_h_value, load_v_value) != 5) bad_line("final");
        gate.final_word[trip][k] = value[79:0];
        gate.load[trip][0][k] = load_h_value;
        gate.load[trip][1][k] = load_v_value;
      end else if (word == "close") begin
        if (limit <= 0 || gates.size() < limit) begin
          gates.push_back(gate);
          dwells[gate.dwell].last_gate = gate.number;
        end
      end else begin
        bad_line(word);
      end
    end
  endtask

  // ==========================================================================
  // Intake model: gate buffers {bank, trip, pulse} and header store
  // {bank, pulse}, both read two cycles after the address
  // ==========================================================================

  logic [35:0] h_memory [256];
  logic [35:0] v_memory [256];
  logic [33:0] header_memory [128];
  logic [35:0] h_read_1, v_read_1;
  logic [33:0] header_read_1;
  longint      cycle = 0;

  // A bank is rewritten by the gate after next from the last cycle of the
  // slot on: its first corner-turn word (H1, pulse 0) at the edge that ends
  // the slot, as the intake can, and every other word one cycle later, so a
  // read after the slot returns the next gate's data. A header bank is
  // rewritten by the dwell after next two cycles after the slot of the
  // dwell's last gate (header word 2 of pulse 0 at the earliest).
  typedef enum int {FIRST_WORD, OTHER_WORDS, HEADERS} rewrite_t;

  typedef struct {
    longint   at;
    rewrite_t what;
    int       source;
    int       target_bank;
  } rewrite_event_t;

  rewrite_event_t rewrites [$];

  function automatic logic [35:0] poison();
    return {4'($urandom), $urandom};
  endfunction

  function automatic void write_gate(input int number, input int target_bank, input bit only_first);
    gate_c gate;
    int    pulses;
    gate = null;
    if (number < gates.size()) gate = gates[number];
    pulses = 64;
    if (gate != null) pulses = gate.pulses;
    for (int trip = 0; trip < 2; trip++) begin
      for (int n = 0; n < pulses; n++) begin
        logic [7:0] address;
        address = {1'(target_bank), 1'(trip), 6'(n)};
        if (only_first && (trip != 0 || n != 0)) continue;
        if (gate == null) h_memory[address] = poison();
        else h_memory[address] = gate.buffer[trip * pulses + n];
        if (only_first) continue;
        if (gate == null) v_memory[address] = poison();
        else v_memory[address] = gate.buffer[(2 + trip) * pulses + n];
      end
    end
  endfunction

  function automatic void write_headers(input int number, input int target_bank);
    dwell_c dwell;
    dwell = null;
    if (number < dwells.size()) dwell = dwells[number];
    if (dwell != null && dwell.last_gate < 0) dwell = null;
    for (int n = 0; n < 64; n++) begin
      if (dwell == null) header_memory[{1'(target_bank), 6'(n)}] = 34'(poison());
      else if (n < dwell.pulses) header_memory[{1'(target_bank), 6'(n)}] = dwell.header[n];
    end
  endfunction

  always @(posedge clk) begin
    while (rewrites.size() != 0 && rewrites[0].at <= cycle) begin
      rewrite_event_t event_now;
      event_now = rewrites.pop_front();
      if (event_now.at != cycle) check(0, "bench rewrite out of order");
      case (event_now.what)
        FIRST_WORD:  write_gate(event_now.source, event_now.target_bank, 1'b1);
        OTHER_WORDS: write_gate(event_now.source, event_now.target_bank, 1'b0);
        default:     write_headers(event_now.source, event_now.target_bank);
      endcase
    end
    h_read_1         <= h_memory[h_read_address];
    v_read_1         <= v_memory[v_read_address];
    header_read_1    <= header_memory[header_read_address];
    h_read_data      <= h_read_1;
    v_read_data      <= v_read_1;
    header_read_data <= header_read_1;
    cycle            <= cycle + 1;
  end

  // ==========================================================================
  // Starts, one slot apart: tag = slot count mod 16, bank toggling per gate
  // ==========================================================================

  int     in_flight [TAGS];
  int     most_in_flight = 0, completed = 0, gate_limit = 0, seed = 1;
  longint worst_latency = 0, latency_sum = 0;
  int     worst_gate = -1;

  task automatic run_starts();
    for (int g = 0; g < gates.size(); g++) begin
      gate_c gate;
      gate = gates[g];
      while (cycle < FIRST_START + longint'(g) * SLOT) begin
        @(posedge clk);
        #1;
      end
      start       = 1'b1;
      tag         = gate.tag;
      bank        = gate.bank;
      header_bank = gate.header_bank;
      length_m1   = gate.length_m1;
      peaks       = gate.peaks;
      settings    = gate.settings;
      gate.started = cycle;
      check(in_flight[gate.tag] < 0, $sformatf("gate %0d: tag %0d still in flight with gate %0d at its start",
                                               g, gate.tag, in_flight[gate.tag]));
      in_flight[gate.tag] = g;
      rewrites.push_back('{cycle + SLOT - 1, FIRST_WORD, g + 2, int'(gate.bank)});
      rewrites.push_back('{cycle + SLOT, OTHER_WORDS, g + 2, int'(gate.bank)});
      if (dwells[gate.dwell].last_gate == g)
        rewrites.push_back('{cycle + SLOT + 1, HEADERS, gate.dwell + 2, int'(gate.header_bank)});
      @(posedge clk);
      #1 start = 1'b0;
    end
  endtask

  // ==========================================================================
  // Outputs, sampled at the falling edge
  // ==========================================================================

  function automatic gate_c owner(input logic [3:0] value, input string what);
    if (in_flight[value] < 0) begin
      check(0, $sformatf("%s with tag %0d at cycle %0d, no gate of that tag in flight", what, value, cycle));
      return null;
    end
    return gates[in_flight[value]];
  endfunction

  function automatic void take_final();
    gate_c gate;
    gate = owner(final_tag, "final word");
    if (gate == null) return;
    check(!gate.seen_final[final_trip][final_bin], $sformatf("gate %0d trip %0d bin %0d: final word repeated",
                                                             gate.number, final_trip + 1, final_bin));
    gate.seen_final[final_trip][final_bin] = 1'b1;
    gate.finals++;
    gate.last_word = cycle;
    if (final_data != gate.final_word[final_trip][final_bin]) gate.wrong_final[final_trip]++;
    check(final_data == gate.final_word[final_trip][final_bin],
          $sformatf("gate %0d (%s) trip %0d bin %0d: final_data %h, expected %h", gate.number, gate.name,
                    final_trip + 1, final_bin, final_data, gate.final_word[final_trip][final_bin]));
  endfunction

  function automatic void take_load();
    gate_c gate;
    gate = owner(final_tag, "load word");
    if (gate == null) return;
    check(!gate.seen_load[final_trip][final_bin], $sformatf("gate %0d trip %0d bin %0d: load word repeated",
                                                            gate.number, final_trip + 1, final_bin));
    gate.seen_load[final_trip][final_bin] = 1'b1;
    gate.loads++;
    gate.last_word = cycle;
    if (load_h != gate.load[final_trip][0][final_bin] || load_v != gate.load[final_trip][1][final_bin])
      gate.wrong_load[final_trip]++;
    check(load_h == gate.load[final_trip][0][final_bin] && load_v == gate.load[final_trip][1][final_bin],
          $sformatf("gate %0d (%s) trip %0d bin %0d: load %h %h, expected %h %h", gate.number, gate.name,
                    final_trip + 1, final_bin, load_h, load_v, gate.load[final_trip][0][final_bin],
                    gate.load[final_trip][1][final_bin]));
  endfunction

  function automatic void take_done();
    gate_c       gate;
    logic [63:0] seen [DECISIONS];
    longint      latency;
    string       wrong;
    gate = owner(done_tag, "done");
    if (gate == null) return;
    gate.finished = cycle;
    latency = cycle - gate.started;
    latency_sum += latency;
    if (latency > worst_latency) begin
      worst_latency = latency;
      worst_gate = gate.number;
    end
    check(latency < DEADLINE, $sformatf("gate %0d (%s): done %0d cycles after start, deadline %0d", gate.number,
                                        gate.name, latency, DEADLINE));
    check(gate.finals == 128 && gate.loads == 128,
          $sformatf("gate %0d: done after %0d final and %0d load words of 128", gate.number, gate.finals,
                    gate.loads));
    check(gate.last_word < cycle, $sformatf("gate %0d: done in the cycle of its last word", gate.number));
    seen = '{64'(window_code), 64'(first_trip), notch_1, notch_2, band_1, band_2, region_1, region_2,
             64'(noise_h_1), 64'(noise_v_1), 64'(noise_h_2), 64'(noise_v_2), 64'(exponent_1), 64'(exponent_2),
             64'(energy_q16), 64'(lag_q16)};
    wrong = "";
    for (int i = 0; i < DECISIONS; i++) begin
      check(seen[i] == gate.decide[i], $sformatf("gate %0d (%s) done: %s %h, expected %h", gate.number, gate.name,
                                                 decision_names[i], seen[i], gate.decide[i]));
      if (seen[i] != gate.decide[i]) wrong = {wrong, " ", decision_names[i]};
    end

    // one line per gate with a mismatch, beyond the failure limit
    if (wrong != "" || gate.wrong_final[0] + gate.wrong_final[1] + gate.wrong_load[0] + gate.wrong_load[1] != 0)
      $display("MISMATCH gate %0d (%s): final words wrong %0d %0d, loads wrong %0d %0d (trip 1, trip 2), decisions:%s",
               gate.number, gate.name, gate.wrong_final[0], gate.wrong_final[1], gate.wrong_load[0],
               gate.wrong_load[1], wrong == "" ? " none" : wrong);
    in_flight[done_tag] = -1;
    completed++;
  endfunction

  always @(negedge clk) if (!rst) begin
    int held;
    if (final_valid) take_final();
    if (load_valid) take_load();
    if (done) take_done();
    check(!overrun, $sformatf("overrun at cycle %0d", cycle));
    held = 0;
    for (int t = 0; t < TAGS; t++) begin
      if (in_flight[t] < 0) continue;
      held++;
      if (!gates[in_flight[t]].late && cycle - gates[in_flight[t]].started >= DEADLINE) begin
        gates[in_flight[t]].late = 1'b1;
        check(0, $sformatf("gate %0d (%s): no done by its deadline, %0d cycles after start", in_flight[t],
                           gates[in_flight[t]].name, DEADLINE));
      end
    end
    if (held > most_in_flight) most_in_flight = held;
  end

`ifdef ENGINE_PASSES
  `include "tb_s_engine_passes.svh"
`endif

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string  path;
    longint last_start;
    int     stopped = 0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "FAIL no +vectors=");
    void'($value$plusargs("gates=%d", gate_limit));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_vectors({path, "/engine_top.txt"}, gate_limit);
`ifdef ENGINE_PASSES
    load_passes({path, "/passes.txt"});
`endif
    if (gates.size() == 0) bad_line("no gates");
    if (gate_limit > gates.size()) bad_line($sformatf("+gates=%0d beyond the %0d gates of the vectors", gate_limit,
                                                      gates.size()));
    $display("engine: %0d gates in %0d dwells, a start every %0d cycles", gates.size(),
             dwells[gates[gates.size() - 1].dwell].number + 1, SLOT);
    foreach (in_flight[t]) in_flight[t] = -1;

    // stale contents, then the first two gates and dwells
    for (int a = 0; a < 256; a++) begin
      h_memory[a] = poison();
      v_memory[a] = poison();
    end
    for (int a = 0; a < 128; a++) header_memory[a] = 34'(poison());
    write_gate(0, gates[0].bank, 1'b0);
    if (gates.size() > 1) write_gate(1, gates[1].bank, 1'b0);
    write_headers(0, dwells[0].header_bank);
    if (dwells.size() > 1) write_headers(1, dwells[1].header_bank);

    repeat (8) @(posedge clk);
    #1 rst = 1'b0;
    run_starts();
    last_start = gates[gates.size() - 1].started;
    while (completed < gates.size() && cycle < last_start + DEADLINE + 200) @(posedge clk);
    repeat (20) @(posedge clk);
    foreach (gates[g]) begin
      check(gates[g].finished >= 0, $sformatf("gate %0d (%s): no done", g, gates[g].name));
`ifdef ENGINE_PASSES
      if (gates[g].finished < 0 && stopped < 8) begin
        if (stopped == 0) report_units();
        report_stopped(g);
        stopped++;
      end
`endif
    end
    $display("engine: %0d of %0d gates done, up to %0d in flight", completed, gates.size(), most_in_flight);
    if (completed > 0)
      $display("engine: latency worst %0d cycles (%0.2f slots, gate %0d), mean %0.2f slots, deadline %0d cycles",
               worst_latency, real'(worst_latency) / SLOT, worst_gate, real'(latency_sum) / completed / SLOT,
               DEADLINE);
`ifdef ENGINE_PASSES
    $display("engine: %0d DIFF lines from the passes inside the engine (diagnosis, not counted)", diff_lines);
`endif
    if (checks_failed == 0 && checks_passed > 0)
      $display("PASS engine: %0d gates at the full gate rate, every final and load word and decision bit for bit, done within %0d slots",
               gates.size(), LATENCY_SLOTS);
    finish_report();
  end

endmodule
