// ============================================================================
// tb_core_s.sv : whole-core dwells against the model's product records
// ============================================================================

`timescale 1ns / 1ps

module tb_core_s;

  `include "tb_report.svh"

  logic clk = 1'b0;
  always #5.556 clk = ~clk;

  logic          rst_backend = 1'b1;
  logic          ct_valid = 1'b0, ct_ready;
  logic [1:0]    ct_kind = '0;
  logic [10:0]   ct_gate = '0;
  logic [1:0]    ct_stream = '0;
  logic [5:0]    ct_pulse = '0;
  logic [35:0]   ct_data = '0;
  logic          pr_valid, pr_ready = 1'b0, pr_trip, pr_last;
  logic [10:0]   pr_gate;
  logic [127:0]  pr_field;
  logic [1023:0] backend_regs = '0;
  logic [511:0]  backend_status;

  rsp_core_s dut (
    .backend_clk(clk), .rst_backend,
    .ct_valid, .ct_ready, .ct_kind, .ct_gate, .ct_stream, .ct_pulse, .ct_data,
    .pr_valid, .pr_ready, .pr_trip, .pr_gate, .pr_last, .pr_field,
    .backend_regs, .backend_status
  );

  logic [31:0] status [16];

  always_comb for (int w = 0; w < 16; w++) status[w] = backend_status[32*w +: 32];

  // ==========================================================================
  // Vectors
  // ==========================================================================

  // the reader delivers 10 M words/s, 2.5 M gates/s per stream, at 90 MHz
  localparam int WORD_SPACING = 9;

  typedef struct packed {
    logic [1:0]  kind;
    logic [10:0] gate;
    logic [1:0]  stream;
    logic [5:0]  pulse;
    logic [35:0] data;
  } word_t;

  typedef struct packed {
    int           dwell;
    int           gate;
    int           trip;
    int           last;
    logic [127:0] field;
  } record_t;

  word_t   words[$];
  record_t records[$];
  int      dwell_start[$], dwell_end_line[$], dwell_pulses[$], dwell_gates[$], dwell_invalid[$];
  int      reset_line = 0, reset_dwell = -1;
  bit      overlap_expected;
  string   path;

  task automatic load_vectors();
    int    fd, count;
    string line;
    word_t w;
    record_t r;
    int    values[7];
    logic [1:0]   kind, stream;
    logic [10:0]  gate;
    logic [5:0]   pulse;
    logic [35:0]  data;
    int           dwell, record_gate, trip, last;
    logic [127:0] field;
    logic [31:0] register;
    int    index;

    if (!$value$plusargs("vectors=%s", path)) path = "build/core-top/vectors";

    fd = open_input({path, "/core_registers.txt"});
    index = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h", register);
      check(count == 1 && index < 32, $sformatf("register line %0d", index));
      if (index < 32) backend_regs[32*index +: 32] = register;
      index++;
    end
    $fclose(fd);
    check(index == 32, "register file has 32 words");

    fd = open_input({path, "/core_stream.txt"});
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%h %h %h %h %h", kind, gate, stream, pulse, data);
      w = '{kind: kind, gate: gate, stream: stream, pulse: pulse, data: data};
      if (count != 5) begin
        check(1'b0, $sformatf("stream line %0d unparsed", words.size()));
        continue;
      end
      words.push_back(w);
    end
    $fclose(fd);

    fd = open_input({path, "/core_records.txt"});
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%d %d %d %d %h", dwell, record_gate, trip, last, field);
      r = '{dwell: dwell, gate: record_gate, trip: trip, last: last, field: field};
      if (count != 5) begin
        check(1'b0, $sformatf("record line %0d unparsed", records.size()));
        continue;
      end
      records.push_back(r);
    end
    $fclose(fd);

    fd = open_input({path, "/core_plan.txt"});
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%d %d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4],
                      values[5], values[6]);
      if (count != 7) begin
        check(1'b0, "plan line unparsed");
        continue;
      end
      dwell_start.push_back(values[1]);
      dwell_end_line.push_back(values[2]);
      dwell_pulses.push_back(values[3]);
      dwell_gates.push_back(values[4]);
      dwell_invalid.push_back(values[5]);
      if (values[6] != 0) begin
        reset_line  = values[6];
        reset_dwell = values[0];
      end
    end
    $fclose(fd);
    check(words.size() > 0 && records.size() > 0 && dwell_start.size() > 0, "vectors present");
    check(reset_dwell > 0, "plan names a reset point");
  endtask

  // ==========================================================================
  // Formatter: random stalls and one long stall, records compared in order
  // ==========================================================================

  int      next_record = 0, received = 0, mismatches = 0;
  int      first_after_reset = 0;
  bit      long_stall = 1'b0;
  int      cycle = 0;
  int unsigned seed = 7;

  always @(posedge clk) begin
    cycle++;
    pr_ready <= !long_stall && ($urandom(seed) % 3 != 0);
    seed = seed + 1;
    if (!rst_backend && pr_valid && pr_ready) begin
      received++;
      if (next_record >= records.size()) begin
        check(1'b0, $sformatf("record %0d beyond the expected %0d", received, records.size()));
      end else begin
        record_t r;
        r = records[next_record];
        check(pr_trip == 1'(r.trip) && pr_gate == 11'(r.gate) && pr_last == 1'(r.last) && pr_field == r.field,
              $sformatf("dwell %0d gate %0d trip %0d: got gate %0d trip %0d last %0d %h, expected last %0d %h",
                        r.dwell, r.gate, r.trip, pr_gate, pr_trip, pr_last, pr_field, r.last, r.field));
        next_record++;
      end
    end
  end

  // hand-offs: 2,240 cycles apart, refit and moments idle when their stores move
  int  last_handoff = -100000, handoffs = 0;
  bit  moments_running = 1'b0;

  always @(posedge clk) begin
    if (rst_backend) begin
      moments_running = 1'b0;
      last_handoff    = -100000;
    end else begin
      if (dut.moments_start) moments_running = 1'b1;
      if (dut.moments_done)  moments_running = 1'b0;
      if (dut.handoff_go) begin
        handoffs++;
        if (cycle - last_handoff < 2240 || dut.refit_busy || moments_running)
          check(1'b0, $sformatf("cycle %0d: hand-off %0d after %0d cycles, refit busy %0d, moments running %0d",
                                cycle, handoffs, cycle - last_handoff, dut.refit_busy, moments_running));
        last_handoff = cycle;
      end
    end
  end

  // load words written as a hand-off without a refit reads them
  int overlap_cycles = 0;

  // Sampled on the falling edge, so the line and the count are in before
  // the core's own check can stop the run at the next rising edge.
  always @(negedge clk) begin
    if (!rst_backend && dut.load_valid && dut.handoff_running && dut.handoff_step < 8'd128 && !dut.refit_valid &&
        {dut.final_tag[2:0], dut.final_trip, dut.final_bin} == dut.load_read_address) begin
      $display("cycle %0d (%0t): hand-off %0d reads load %h of gate %0d, tag %0d, as it is written",
               cycle, $time, handoffs, {dut.final_tag[2:0], dut.final_trip, dut.final_bin},
               dut.refit_slot.gate, dut.final_tag);
      overlap_cycles++;
    end
  end

  // nothing moves while the core is in reset
  always @(posedge clk) begin
    if (rst_backend && (ct_ready || pr_valid))
      check(1'b0, $sformatf("cycle %0d: ct_ready %0d pr_valid %0d in reset", cycle, ct_ready, pr_valid));
  end

  // ==========================================================================
  // Corner-turn reader at the highest gate rate
  // ==========================================================================

  task automatic send(input int line);
    word_t w;
    w = words[line];
    ct_valid  <= 1'b1;
    ct_kind   <= w.kind;
    ct_gate   <= w.gate;
    ct_stream <= w.stream;
    ct_pulse  <= w.pulse;
    ct_data   <= w.data;
    @(posedge clk);
    while (!ct_ready) @(posedge clk);
    ct_valid <= 1'b0;
  endtask

  int stall_before, stall_after, late_before;

  task automatic send_dwell(input int number, input int stop_line);
    for (int line = dwell_start[number]; line < stop_line; line++) begin
      send(line);
      repeat (WORD_SPACING - 1) @(posedge clk);
    end
  endtask

  int after_reset_records, after_reset_gates, after_reset_dwells;

  initial begin
    overlap_expected = $test$plusargs("expect_overlap");
    load_vectors();
    repeat (8) @(posedge clk);
    rst_backend <= 1'b0;

    // dwells before the reset, the last one cut at the reset point
    for (int number = 0; number < reset_dwell; number++)
      send_dwell(number, dwell_end_line[number]);
    send_dwell(reset_dwell, reset_line);

    // The spectral unit holds a gate for eight slots, so the reset waits
    // until the earlier dwells have left and still finds gates of its own
    // dwell in flight.
    for (int waited = 0; waited < 40 * 2240 && next_record < records.size() &&
                         records[next_record].dwell < reset_dwell; waited++)
      @(posedge clk);
    check(status[4][15:0] == 16'd0, "no record dropped before the reset");

    // reset in mid-dwell: records in flight are lost, the rest of the dwell is never sent
    rst_backend <= 1'b1;
    repeat (2) @(posedge clk);
    check(status[1] == 32'd0 && status[3] == 32'd0, "status counters cleared in reset");
    repeat (14) @(posedge clk);
    for (int r = 0; r < records.size(); r++)
      if (records[r].dwell > reset_dwell) begin
        check(next_record <= r, "no record of a later dwell before the reset");
        first_after_reset = r;
        break;
      end
    check(records[next_record].dwell == reset_dwell, "every record of the dwells before the reset received");
    $display("reset after %0d records, %0d of the cut dwells not delivered", next_record,
             first_after_reset - next_record);
    check(first_after_reset > next_record, "records of the cut dwell in flight at the reset");
    next_record = first_after_reset;

    // first header word offered in the first cycle after the reset
    rst_backend <= 1'b0;
    ct_valid    <= 1'b1;
    ct_kind     <= words[dwell_start[reset_dwell + 1]].kind;
    ct_gate     <= words[dwell_start[reset_dwell + 1]].gate;
    ct_stream   <= words[dwell_start[reset_dwell + 1]].stream;
    ct_pulse    <= words[dwell_start[reset_dwell + 1]].pulse;
    ct_data     <= words[dwell_start[reset_dwell + 1]].data;
    @(posedge clk);
    check(ct_ready === 1'b1, "word accepted in the first cycle after the reset");
    ct_valid <= 1'b0;
    repeat (WORD_SPACING - 1) @(posedge clk);

    after_reset_records = records.size() - first_after_reset;
    after_reset_gates   = 0;
    after_reset_dwells  = 0;
    for (int number = reset_dwell + 1; number < dwell_start.size(); number++) begin
      int from;
      from = number == reset_dwell + 1 ? dwell_start[number] + 1 : dwell_start[number];
      stall_before = int'(status[2]);
      late_before  = int'(status[6]);
      for (int line = from; line < dwell_end_line[number]; line++) begin
        send(line);
        repeat (WORD_SPACING - 1) @(posedge clk);
      end
      stall_after = int'(status[2]);
      if (dwell_pulses[number] == 64)
        check(stall_after == stall_before, $sformatf("64-pulse dwell %0d sent without a stall", number));
      else
        check(stall_after > stall_before, $sformatf("16-pulse dwell %0d held off by ct_ready", number));
      after_reset_gates += dwell_gates[number];
      after_reset_dwells++;
    end

    // drain: the last gate leaves about three slots after it arrives
    for (int wait_cycles = 0; wait_cycles < 40000 && next_record < records.size(); wait_cycles++)
      @(posedge clk);
    repeat (100) @(posedge clk);

    check(next_record == records.size(), $sformatf("all records after the reset received (%0d of %0d)",
          next_record - first_after_reset, after_reset_records));
    check(status[0][31:16] == 16'(dwell_start.size() - 1) &&
          status[0][0] == 1'(dwell_invalid[dwell_start.size() - 1]), "status 0: last dwell-end marker");
    check(status[1] == 32'(after_reset_gates), $sformatf("status 1: %0d slots", status[1]));
    check(status[3] == 32'(after_reset_records), $sformatf("status 3: %0d records sent", status[3]));
    check(status[4] == {16'(after_reset_dwells), 16'd0}, $sformatf("status 4: %h", status[4]));
    check(status[6] == 32'd0, "status 6: no gate late from the spectral unit");
    for (int w = 7; w < 16; w++) check(status[w] == 32'd0, $sformatf("status %0d reads zero", w));
    check(handoffs > 0, $sformatf("%0d hand-offs checked", handoffs));
    $display("%0d records compared, %0d cycles", received, cycle);
    $display("%0d cycles with a load word written as a hand-off without a refit reads it", overlap_cycles);
    if (overlap_expected)
      check(overlap_cycles > 0, "a hand-off without a refit read a load word as it was written");
    finish_report();
  end

  // a formatter stall of 4,000 cycles, under the four gates that the queue holds
  initial begin
    repeat (40000) @(posedge clk);
    long_stall = 1'b1;
    repeat (4000) @(posedge clk);
    long_stall = 1'b0;
  end

  initial begin
    #20ms;
    check(1'b0, "time-out");
    finish_report();
  end

endmodule
