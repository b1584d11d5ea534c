// ============================================================================
// tb_core_checks.sv : planted collisions under the core's RAM checks
// ============================================================================

`timescale 1ns / 1ps

module tb_core_checks;

  tb_core_s tb ();

  localparam logic [1:0] UNIT_RATIO = 2'd2;
  localparam logic [5:0] STEP_END   = 6'd38;

  typedef enum {FIRST_READ, NEXT_READ, REPEAT_READ} bin_read_t;
  typedef enum {END_READ, LANE_READ, END_COMMIT} noise_point_t;
  typedef enum {NO_WRITE, LOAD, SPECTRUM, POWER, DECISION, SETTINGS, LANE_DOT, VECTOR_DOT, NOISE, PAIR} write_t;

  string probe;

  // ==========================================================================
  // Planting a write
  // ==========================================================================

  // A write is planted at a falling edge and must reach exactly the next
  // rising edge. Register outputs are written directly. Each write enable
  // is assigned by its own logic in every cycle and drops at that edge,
  // and the addresses and data beside it are read only with it. A released
  // force would hold a register for a second edge, as IEEE 1800 requires
  // and this simulator does, so only nets driven by a continuous
  // assignment are forced.
  write_t      watched = NO_WRITE;
  logic [10:0] watched_address;
  int          write_edges = 0;

  function automatic bit watched_write();
    case (watched)
      LOAD:       return tb.dut.load_valid &&
                         {tb.dut.final_tag[2:0], tb.dut.final_trip, tb.dut.final_bin} == watched_address[9:0];
      SPECTRUM:   return tb.dut.final_valid && {tb.dut.final_tag, tb.dut.final_trip, tb.dut.final_bin} == watched_address;
      POWER:      return tb.dut.copy_valid && tb.dut.copy_address == watched_address[6:0];
      DECISION:   return tb.dut.spectral_done && tb.dut.done_tag == watched_address[3:0];
      SETTINGS:   return tb.dut.slot_start && tb.dut.slot_tag == watched_address[3:0];
      LANE_DOT:   return tb.dut.spectral.sequencer.lane_end && tb.dut.spectral.sequencer.lane_end_step == 6'd26 &&
                         tb.dut.spectral.sequencer.lane_end_slot == watched_address[2:0];
      VECTOR_DOT: return tb.dut.spectral.sequencer.vector_end && tb.dut.spectral.sequencer.vector_end_step == 6'd29 &&
                         tb.dut.spectral.sequencer.vector_end_slot == watched_address[2:0];
      NOISE:      return tb.dut.spectral.sequencer.decision_end && tb.dut.spectral.sequencer.decision_end_final &&
                         tb.dut.spectral.sequencer.decision_end_slot == watched_address[2:0] &&
                         tb.dut.spectral.sequencer.final_task_trip[watched_address[2:0]] == watched_address[3];
      PAIR:       return (tb.dut.output_queue.push_pair || tb.dut.output_queue.push_end) &&
                         tb.dut.output_queue.write_pair == watched_address[1:0];
      default:    return 1'b0;
    endcase
  endfunction

  always @(posedge tb.clk) if (watched_write()) write_edges++;

  task automatic planted(input write_t write, input logic [10:0] address, input string what);
    watched         = write;
    watched_address = address;
    $display("planted %s: %s, cycle %0d (%0t)", probe, what, tb.cycle, $time);
  endtask

  // The data is the inverse of the word it replaces, so neither a lost
  // write nor an unchanged word can pass for an untaken read.
  task automatic landed(input bit ok, input string what);
    if (!ok) probe_fault($sformatf("planted write did not land, %s", what));
    $display("landed %s: %s", probe, what);

    @(negedge tb.clk);
    if (write_edges != 1) probe_fault($sformatf("planted write seen by %0d rising edges", write_edges));
    $display("single %s: planted write seen by one rising edge", probe);
  endtask

  task automatic probe_fault(input string what);
    $display("FAIL probe %s: %s", probe, what);
    $fatal(1, "probe fault");
  endtask

  // ==========================================================================
  // Refit loads
  // ==========================================================================

  // step 127 is the last read copied to the refit engine
  task automatic plant_load(input bit taken);
    logic [7:0]  step;
    logic [9:0]  address;
    logic [95:0] word;

    // hand-off that starts a refit
    step = taken ? 8'd127 : 8'd128;
    do @(negedge tb.clk);
    while (!(tb.dut.handoff_running && tb.dut.refit_valid && tb.dut.handoff_step == step &&
             !tb.dut.load_valid && !tb.dut.final_valid));

    // load write at the read address
    address = tb.dut.load_read_address;
    word    = ~tb.dut.load_store[address];
    tb.dut.spectral.lane.load_valid = 1'b1;
    tb.dut.spectral.lane.final_tag  = {1'b0, address[9:7]};
    tb.dut.spectral.lane.final_trip = address[6];
    tb.dut.spectral.lane.final_bin  = address[5:0];
    tb.dut.spectral.lane.load_h     = word[95:48];
    tb.dut.spectral.lane.load_v     = word[47:0];
    planted(LOAD, 11'(address), $sformatf("load %h written in hand-off step %0d, refit of gate %0d", address,
                                          step, tb.dut.refit_slot.gate));

    @(negedge tb.clk);
    landed(tb.dut.load_store[address] == word, $sformatf("load %h now %h", address, word));
  endtask

  // ==========================================================================
  // Decision and settings tables
  // ==========================================================================

  // last hand-off step, or the cycle after it
  task automatic await_start(input bit moments_side, input bit after);
    forever begin
      @(negedge tb.clk);
      if (!(tb.dut.handoff_running && tb.dut.handoff_step == 8'd130 &&
            (moments_side ? tb.dut.moments_valid : tb.dut.refit_valid)))
        continue;
      if (after) @(negedge tb.clk);
      if (!tb.dut.spectral_done && !tb.dut.slot_start) break;
    end
  endtask

  task automatic plant_decision(input bit moments_side, input bit after);
    logic [3:0]  tag;
    logic [47:0] noise;
    string       stage, when;

    await_start(moments_side, after);
    stage = moments_side ? "moments" : "refit";
    when  = after ? "in the cycle after the start's read" : "in hand-off step 130";

    // engine done at the stage's tag
    tag   = moments_side ? tb.dut.moments_slot.tag : tb.dut.refit_slot.tag;
    noise = ~tb.dut.moments_decisions[tag].noise_h[0];
    tb.dut.spectral.sequencer.done      = 1'b1;
    tb.dut.spectral.sequencer.done_tag  = tag;
    tb.dut.spectral.sequencer.noise_h_1 = noise;
    planted(DECISION, 11'(tag), $sformatf("decisions of tag %0d, %s gate %0d, written %s", tag, stage,
                                          moments_side ? tb.dut.moments_slot.gate : tb.dut.refit_slot.gate, when));

    @(negedge tb.clk);
    landed(tb.dut.moments_decisions[tag].noise_h[0] == noise && tb.dut.refit_decisions[tag].noise_h[0] == noise,
           $sformatf("trip-1 noise_h of tag %0d now %h", tag, noise));
  endtask

  // A force of slot_start, even one never executed, makes the simulator
  // schedule part of the intake in its active region, which shifts the
  // intake's handshake by a cycle (8 records fail). The planted start also
  // starts a spectral gate and moves the tag count on, so this probe can
  // only stop the run.
  task automatic plant_settings(input bit moments_side);
    logic [3:0] tag;
    string      stage;

    await_start(moments_side, 1'b0);
    stage = moments_side ? "moments" : "refit";

    // slot start at the stage's tag
    tag = moments_side ? tb.dut.moments_slot.tag : tb.dut.refit_slot.tag;
    tb.dut.intake.slot_start = 1'b1;
    tb.dut.slot_tag          = tag;
    planted(SETTINGS, 11'(tag), $sformatf("settings of tag %0d, %s gate %0d, written in hand-off step 130", tag,
                                          stage, moments_side ? tb.dut.moments_slot.gate : tb.dut.refit_slot.gate));
  endtask

  // ==========================================================================
  // Final spectrum and refitted power
  // ==========================================================================

  // A trip's first read is in BIN_FIRST cycle 0, the cycle after its
  // TRIP_START. The next bin is read in BIN_PASS cycles 3 to 5, of which
  // only the read of cycle 3 is taken, and the bin after 63 never is.
  task automatic await_bin_read(input bin_read_t read);
    bit first;

    first = 1'b0;
    forever begin
      @(negedge tb.clk);
      if (!tb.dut.final_valid && !tb.dut.load_valid && !tb.dut.copy_valid &&
          (read == FIRST_READ ? first :
                                tb.dut.moments.state.name() == "BIN_PASS" && tb.dut.moments.bin != 6'd63 &&
                                tb.dut.moments.cycle == (read == NEXT_READ ? 4'd3 : 4'd4)))
        break;
      first = tb.dut.moments.sums_clear;
    end
  endtask

  function automatic string bin_read();
    return $sformatf("%s cycle %0d of bin %0d, trip %0d", tb.dut.moments.state.name(), tb.dut.moments.cycle,
                     tb.dut.moments.bin, tb.dut.moments_bin_trip + 1);
  endfunction

  task automatic plant_spectrum(input bin_read_t read);
    logic [10:0] address;
    logic [79:0] word;

    // final spectrum at the read address
    await_bin_read(read);
    address = tb.dut.spectrum_read_address;
    word    = ~tb.dut.spectrum_store[address];
    tb.dut.spectral.lane.final_valid    = 1'b1;
    tb.dut.spectral.lane.final_tag      = address[10:7];
    tb.dut.spectral.lane.final_trip     = address[6];
    tb.dut.spectral.lane.final_bin      = address[5:0];
    tb.dut.spectral.lane.final_line.out = word;
    planted(SPECTRUM, address, $sformatf("final spectrum %h written in %s", address, bin_read()));

    @(negedge tb.clk);
    landed(tb.dut.spectrum_store[address] == word, $sformatf("spectrum %h now %h", address, word));
  endtask

  // The refit engine takes every copy as a load, so its load strobe is
  // held low to leave the refit of the next gate untouched.
  task automatic plant_power(input bin_read_t read);
    logic [6:0]  address;
    logic [95:0] word;

    // refit copy at the read address
    await_bin_read(read);
    address = {tb.dut.moments_bin_trip, tb.dut.moments_bin_address};
    word    = ~tb.dut.power_store[address];
    force tb.dut.copy_valid       = 1'b1;
    force tb.dut.copy_address     = address;
    force tb.dut.refit_load_valid = 1'b0;
    force tb.dut.refit_read_h     = word[95:48];
    force tb.dut.refit_read_v     = word[47:0];
    planted(POWER, 11'(address), $sformatf("refitted power %h written in %s", address, bin_read()));

    @(negedge tb.clk);
    release tb.dut.copy_valid;
    release tb.dut.copy_address;
    release tb.dut.refit_load_valid;
    release tb.dut.refit_read_h;
    release tb.dut.refit_read_v;
    landed(tb.dut.power_store[address] == word, $sformatf("power %h now %h", address, word));
  endtask

  // ==========================================================================
  // Sequencer dot products
  // ==========================================================================

  // step 27 takes the lane's dot, step 30 (beta) the earlier vector row
  task automatic plant_dot(input bit beta);
    logic [2:0]  slot;
    logic [3:0]  row;
    logic [95:0] word;

    // ratio in stage 4b, no completion in flight
    do @(negedge tb.clk);
    while (!(tb.dut.spectral.sequencer.p4b_valid && tb.dut.spectral.sequencer.p4b_r.unit_on &&
             tb.dut.spectral.sequencer.p4b_r.unit == UNIT_RATIO && tb.dut.spectral.sequencer.p4b_r.beta == beta &&
             !tb.dut.spectral.sequencer.lane_end && !tb.dut.spectral.sequencer.vector_end));
    slot = tb.dut.spectral.sequencer.p4b_context;

    // vector or lane completion of the ratio's context
    if (beta) begin
      row  = {slot, tb.dut.spectral.sequencer.dot_row[slot]};
      word = ~tb.dut.spectral.sequencer.vector_dot[row];
      tb.dut.spectral.sequencer.vector_end       = 1'b1;
      tb.dut.spectral.sequencer.vector_end_step  = 6'd29;
      tb.dut.spectral.sequencer.vector_end_slot  = slot;
      tb.dut.spectral.sequencer.vector_end_dot_h = word[95:48];
      tb.dut.spectral.sequencer.vector_end_dot_v = word[47:0];
      planted(VECTOR_DOT, 11'(slot), $sformatf("vector dot of step 29, context %0d row %0d, written as step %0d reads it",
                                               slot, row[0], tb.dut.spectral.sequencer.p4b_step));
      @(negedge tb.clk);
      landed(tb.dut.spectral.sequencer.vector_dot[row] == word, $sformatf("vector dot %0d now %h", row, word));
    end else begin
      word = ~tb.dut.spectral.sequencer.lane_dot[slot];
      tb.dut.spectral.sequencer.lane_end       = 1'b1;
      tb.dut.spectral.sequencer.lane_end_step  = 6'd26;
      tb.dut.spectral.sequencer.lane_end_slot  = slot;
      tb.dut.spectral.sequencer.lane_end_dot_h = word[95:48];
      tb.dut.spectral.sequencer.lane_end_dot_v = word[47:0];
      planted(LANE_DOT, 11'(slot), $sformatf("lane dot of step 26, context %0d, written as step %0d reads it", slot,
                                             tb.dut.spectral.sequencer.p4b_step));
      @(negedge tb.clk);
      landed(tb.dut.spectral.sequencer.lane_dot[slot] == word, $sformatf("lane dot %0d now %h", slot, word));
    end
  endtask

  // ==========================================================================
  // Sequencer final noise
  // ==========================================================================

  function automatic logic [95:0] noise_word(input bit trip, input logic [2:0] slot);
    return trip ? tb.dut.spectral.sequencer.g_final[1].noises[slot] :
                  tb.dut.spectral.sequencer.g_final[0].noises[slot];
  endfunction

  task automatic plant_noise(input noise_point_t point);
    logic [2:0]  slot;
    bit          trip;
    logic [95:0] word;
    string       when;

    // gate end or final lane pass in stage 4b, or the end's commit
    forever begin
      @(negedge tb.clk);
      if (tb.dut.spectral.sequencer.decision_end) continue;
      slot = point == END_COMMIT ? tb.dut.spectral.sequencer.p5_context : tb.dut.spectral.sequencer.p4b_context;
      if (point == END_READ && tb.dut.spectral.sequencer.p4b_valid &&
          tb.dut.spectral.sequencer.p4b_step == STEP_END)
        break;
      if (point == LANE_READ && tb.dut.spectral.sequencer.p4b_valid && tb.dut.spectral.sequencer.p4b_r.unit_on &&
          tb.dut.spectral.sequencer.p4b_r.final_on)
        break;
      if (point == END_COMMIT && tb.dut.spectral.sequencer.p5_valid && tb.dut.spectral.sequencer.p5_step == STEP_END)
        break;
    end

    // The completion writes the trip of the context's last final task,
    // which for a final lane pass is the trip that the pass reads.
    trip = tb.dut.spectral.sequencer.final_task_trip[slot];
    if (point == LANE_READ &&
        trip != (tb.dut.spectral.sequencer.trip_of_a[slot] ^ tb.dut.spectral.sequencer.p4b_r.final_b))
      probe_fault($sformatf("last final task of context %0d was for the other trip", slot));
    when = point == END_READ  ? "as the gate's end reads it" :
           point == LANE_READ ? $sformatf("as step %0d reads it", tb.dut.spectral.sequencer.p4b_step) :
                                "in the commit of the gate's end";

    // final decision completion of that context
    word = ~noise_word(trip, slot);
    tb.dut.spectral.sequencer.decision_end         = 1'b1;
    tb.dut.spectral.sequencer.decision_end_final   = 1'b1;
    tb.dut.spectral.sequencer.decision_end_slot    = slot;
    tb.dut.spectral.sequencer.decision_end_noise_h = word[95:48];
    tb.dut.spectral.sequencer.decision_end_noise_v = word[47:0];
    planted(NOISE, 11'({trip, slot}), $sformatf("final noise of trip %0d, context %0d, written %s", trip + 1, slot,
                                                when));

    @(negedge tb.clk);
    landed(noise_word(trip, slot) == word, $sformatf("trip-%0d noise of context %0d now %h", trip + 1, slot, word));
  endtask

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // The testbench draws pr_ready from $urandom seeded with its own counter,
  // so the draw for the next cycle is known now. Should that rule change,
  // the pop may not follow and the write is planted again.
  task automatic plant_trip_2();
    logic [1:0] pair;
    bit         ready_next;

    for (int attempt = 0; attempt < 20; attempt++) begin
      // trip-2 read with a pop to follow
      do begin
        @(negedge tb.clk);
        ready_next = !tb.long_stall && ($urandom(tb.seed) % 3 != 0);
      end while (!(tb.dut.output_queue.read_next[0] && ready_next && !tb.rst_backend &&
                   !tb.dut.output_queue.push_pair && !tb.dut.output_queue.push_end));

      // pair write at that read
      pair        = tb.dut.output_queue.read_next[2:1];
      write_edges = 0;
      force tb.dut.output_queue.push_pair  = 1'b1;
      force tb.dut.output_queue.write_pair = pair;
      planted(PAIR, 11'(pair), $sformatf("pair %0d written as its trip-2 record is read", pair));

      @(negedge tb.clk);
      release tb.dut.output_queue.push_pair;
      release tb.dut.output_queue.write_pair;
      if (tb.dut.output_queue.pop) return;
      $display("probe %s: no pop after the write, planted again", probe);
    end
    probe_fault("no pop followed in 20 attempts");
  endtask

  // ==========================================================================
  // Probe selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("inject=%s", probe)) probe_fault("no +inject=NAME");
    case (probe)
      "none":             ;
      "load":             plant_load(1'b1);
      "load_untaken":     plant_load(1'b0);
      "decision_refit":   plant_decision(1'b0, 1'b0);
      "decision_moments": plant_decision(1'b1, 1'b0);
      "decision_untaken": plant_decision(1'b1, 1'b1);
      "settings_refit":   plant_settings(1'b0);
      "settings_moments": plant_settings(1'b1);
      "spectrum_first":   plant_spectrum(FIRST_READ);
      "spectrum":         plant_spectrum(NEXT_READ);
      "spectrum_untaken": plant_spectrum(REPEAT_READ);
      "power_first":      plant_power(FIRST_READ);
      "power":            plant_power(NEXT_READ);
      "power_untaken":    plant_power(REPEAT_READ);
      "dot_lane":         plant_dot(1'b0);
      "dot_vector":       plant_dot(1'b1);
      "noise_end":        plant_noise(END_READ);
      "noise_lane":       plant_noise(LANE_READ);
      "noise_untaken":    plant_noise(END_COMMIT);
      "trip_2":           plant_trip_2();
      default:            probe_fault("unknown probe");
    endcase
  end

endmodule
