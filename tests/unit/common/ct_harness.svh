// ============================================================================
// ct_harness.svh : clocks, source and checker for corner-turn testbenches
// ============================================================================

// The including testbench instantiates ct_memory as dut and sram_board as
// board after this file, drives ct_ready, and defines check_dwell, which
// the collector below calls at every dwell-end marker.

  parameter real SAMPLE_PERIOD_NS  = 10.0;
  parameter real BACKEND_PERIOD_NS = 11.111;
  parameter real CLOCK_PHASE_NS    = 9.03;

  logic sample_clk = 1'b0, backend_clk = 1'b0, sram_clk_shifted = 1'b0;
  logic rst_sample = 1'b1, rst_backend = 1'b1;

  always #(SAMPLE_PERIOD_NS / 2.0) sample_clk = ~sample_clk;
  initial begin
    #1.3;
    fork
      forever #(BACKEND_PERIOD_NS / 2.0) backend_clk = ~backend_clk;
      begin
        #(CLOCK_PHASE_NS);
        forever #(BACKEND_PERIOD_NS / 2.0) sram_clk_shifted = ~sram_clk_shifted;
      end
    join
  end

  logic        rc_valid = 1'b0;
  logic [37:0] rc_word  = '0;
  logic        ct_valid, ct_ready = 1'b1;
  logic [1:0]  ct_kind, ct_stream;
  logic [10:0] ct_gate;
  logic [5:0]  ct_pulse;
  logic [35:0] ct_data;
  logic        dwell_valid;
  logic [15:0] dwell_number, dwell_azimuth, dwell_elevation;
  logic [10:0] dwell_gate_count_m1;
  logic [5:0]  dwell_length_m1;
  logic [7:0]  dwell_flags;
  logic        dwell_room = 1'b1;
  logic        ts_valid, ts_pulse_end;
  logic [35:0] ts_word;
  logic [1:0]  ts_stream;
  logic [10:0] ts_gate;
  logic [5:0]  ts_pulse;
  logic [15:0] ts_dwell;
  logic [15:0] status_overflow_pulses, status_partial_pulses, status_overruns;
  logic [15:0] status_dwells_written, status_dwells_read;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  logic [19:0] sram_address;
  logic [3:0]  sram_bw_n;
  logic [35:0] sram_dq_out, sram_dq_t, sram_dq_in;

  // ==========================================================================
  // Dwell table
  // ==========================================================================

  // Every dwell sent gets an identifier, carried in the azimuth field of its
  // headers, so the checker can tell dwells apart across resets.
  typedef struct {
    int  gates;
    int  pulses;
    int  decimation;
    int  number;
    bit  complete;
    bit  disturbed;
    int  received;          // read out with a clear end marker
    int  ended_early;       // read out, ended by the writer's claim
    bit  sending;
  } dwell_t;

  dwell_t dwells [int];
  int     next_id = 1;

  function automatic logic [35:0] mix(input int id, input int a, input int b, input int c);
    logic [63:0] h;
    h = 64'(id) * 64'h9E37_79B9_7F4A_7C15 ^ 64'(a) * 64'hC2B2_AE3D_27D4_EB4F ^
        64'(b) * 64'h1656_67B1_9E37_79F9 ^ 64'(c) * 64'h27D4_EB2F_1656_67C5;
    h = h ^ (h >> 29);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    return h[63:28];
  endfunction

  function automatic logic [35:0] header_word(input int id, input int pulse, input int word);
    dwell_t d = dwells[id];
    case (word)
      0: return {16'(d.number), 6'(pulse), 6'(d.pulses - 1), 5'(d.decimation), 3'b000};
      1: return {11'(d.gates - 1), 20'(4 * d.decimation * d.gates + 400),
                 5'(mix(id, pulse, 1, 0))};
      2: return {mix(id, pulse, 2, 0)[35:4], 4'b0000};
      default: return {16'(id), mix(id, pulse, 3, 0)[19:4], 4'b0000};
    endcase
  endfunction

  function automatic logic [35:0] sample_word(input int id, input int gate, input int stream, input int pulse);
    return mix(id, gate, stream, pulse + 100);
  endfunction

  // Streams leave recoherence as H1, V1, H2, V2 (stream numbers 0, 1, 2, 3)
  // and the corner turn hands them on as H1, H2, V1, V2.
  localparam int READ_ORDER [4] = '{0, 2, 1, 3};

  // ==========================================================================
  // Sample-domain source
  // ==========================================================================

  bit back_to_back = 1'b0;      // pulses follow at PRT = 4*D*G, the highest gate rate

  function automatic void mark_active_disturbed();
    foreach (dwells[id])
      if (dwells[id].sending || (dwells[id].complete && dwells[id].received == 0))
        dwells[id].disturbed = 1'b1;
  endfunction

  task automatic put_word(input bit first, input bit header, input logic [35:0] data);
    rc_valid <= 1'b1;
    rc_word  <= {first, header, data};
    @(posedge sample_clk);
    rc_valid <= 1'b0;
  endtask

  // One dwell at the front end's timing: header words on four consecutive
  // cycles, each gate's four words together every 4*D cycles.
  task automatic send_dwell(input int gates, input int pulses, input int decimation,
                            input int number, output int id, input int cut_pulse = -1,
                            input int cut_gate = 0);
    id = next_id++;
    // Words leave sample_clk registers in the front end, so the first one
    // is launched from a sample_clk edge even after a wait on backend_clk.
    @(posedge sample_clk);
    writing_id[number] = id;
    dwells[id] = '{gates: gates, pulses: pulses, decimation: decimation, number: number,
                   complete: 0, disturbed: 0, received: 0, ended_early: 0, sending: 1};
    for (int p = 0; p < pulses; p++) begin
      for (int w = 0; w < 4; w++)
        put_word(w == 0, 1'b1, header_word(id, p, w));
      for (int g = 0; g < gates; g++) begin
        repeat (4 * decimation - 4) @(posedge sample_clk);
        if (p == cut_pulse && g == cut_gate) begin
          // A sample reset cuts the pulse here, as the front end does
          dwells[id].sending = 1'b0;
          mark_active_disturbed();
          dwells[id].disturbed = 1'b1;
          rst_sample <= 1'b1;
          repeat (20) @(posedge sample_clk);
          rst_sample <= 1'b0;
          repeat (5) @(posedge sample_clk);
          return;
        end
        for (int s = 0; s < 4; s++)
          put_word(1'b0, 1'b0, sample_word(id, g, s, p));
      end
      if (!back_to_back) repeat (300) @(posedge sample_clk);
    end
    dwells[id].sending  = 1'b0;
    dwells[id].complete = 1'b1;
  endtask

  // ==========================================================================
  // Back-end checker
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  kind;
    logic [10:0] gate;
    logic [1:0]  stream;
    logic [5:0]  pulse;
    logic [35:0] data;
  } transfer_t;

  transfer_t collected [$];
  int        dwells_checked = 0, dwells_invalid = 0;
  int        stall_percent  = 0;

  function automatic string describe(input transfer_t t);
    return $sformatf("kind %0d gate %0d stream %0d pulse %0d data 0x%09h",
                     t.kind, t.gate, t.stream, t.pulse, t.data);
  endfunction

  // Compare one dwell as read out with what was sent. A clear end marker
  // needs the whole dwell; a set one (the writer claimed the half during
  // the read) needs the part sent to match, and is allowed only where an
  // overrun can happen.
  bit corrupt_expected = $test$plusargs("corrupt_expected");
  bit overrun_possible = 1'b0;
  int descriptors_since_marker = 0;
  logic [7:0] last_flags;
  // -1 unknown, else the gap bit of the next descriptor. No dwell is cut or
  // lost before the first one after power-up, so its gap bit must be clear.
  int  gap_expected = 0;

  // Identifier from the fourth header word, 0 where there is none to check
  function automatic int identify_dwell(input bit ended_early);
    int id;
    if (collected.size() < 5 || collected[0].kind != 2'd0) begin
      if (!ended_early || collected.size() > 1)
        check(1'b0, $sformatf("dwell of %0d transfers does not start with headers", collected.size()));
      return 0;
    end
    id = collected[3].data[35:20];
    if (!dwells.exists(id)) begin
      check(1'b0, $sformatf("dwell with unknown identifier %0d", id));
      return 0;
    end
    return id;
  endfunction

  function automatic void compare_dwell(input int id, input bit ended_early);
    int index, mismatches, expected_length;
    transfer_t want, got;
    dwell_t d;
    string first_error;
    d = dwells[id];
    if (ended_early) begin
      dwells[id].ended_early++;
      dwells_invalid++;
      check(overrun_possible, $sformatf("dwell %0d (number %0d) ended early with no overrun possible", id,
                                        d.number));
    end else begin
      dwells[id].received++;
      check(d.complete, $sformatf("dwell %0d read out whole but it was cut", id));
      check(dwells[id].received == 1, $sformatf("dwell %0d handed on %0d times", id, dwells[id].received));
      if (gap_expected < 0)
        check(last_flags[5:1] == descriptor_flags(id) && last_flags[7:6] == 2'b00,
              $sformatf("dwell %0d descriptor flags 0x%02h, want 0x%02h (gap bit not checked)", id,
                        last_flags, {2'b00, descriptor_flags(id), last_flags[0]}));
      else
        check(last_flags == {2'b00, descriptor_flags(id), gap_expected[0]},
              $sformatf("dwell %0d descriptor flags 0x%02h, want 0x%02h", id, last_flags,
                        {2'b00, descriptor_flags(id), gap_expected[0]}));
      if (!overrun_possible) gap_expected = 0;
    end

    index = 0;
    mismatches = 0;
    for (int p = 0; p < d.pulses; p++)
      for (int w = 0; w < 4; w++) begin
        want = '{kind: 2'd0, gate: 11'd0, stream: 2'(w), pulse: 6'(p), data: header_word(id, p, w)};
        got  = index < collected.size() ? collected[index] : '0;
        if ((got.kind != want.kind || got.stream != want.stream || got.pulse != want.pulse ||
             got.data != want.data) && (!ended_early || index < collected.size() - 1)) begin
          if (mismatches == 0)
            first_error = $sformatf("transfer %0d: %s, want %s", index, describe(got), describe(want));
          mismatches++;
        end
        index++;
      end
    for (int g = 0; g < d.gates; g++)
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < d.pulses; p++) begin
          int s;
          s = READ_ORDER[k];
          want = '{kind: 2'd1, gate: 11'(g), stream: 2'(s), pulse: 6'(p),
                   data: sample_word(id, g, s, p)};
          if (corrupt_expected && g == 3 && s == 2 && p == 5) want.data[17] = ~want.data[17];
          got  = index < collected.size() ? collected[index] : '0;
          if (got != want && (!ended_early || index < collected.size() - 1)) begin
            if (mismatches == 0)
              first_error = $sformatf("transfer %0d: %s, want %s", index, describe(got), describe(want));
            mismatches++;
          end
          index++;
        end
    expected_length = index + 1;
    if (!ended_early)
      check(collected.size() == expected_length,
            $sformatf("dwell %0d: %0d transfers, want %0d", id, collected.size(), expected_length));
    check(mismatches == 0, $sformatf("dwell %0d (%0d gates, %0d pulses%s): %0d mismatches, first at %s",
                                     id, d.gates, d.pulses, ended_early ? ", ended early" : "",
                                     mismatches, first_error));
    if (!ended_early) dwells_checked++;
  endfunction

  // Collector
  always @(posedge backend_clk) begin
    if (rst_backend) begin
      collected.delete();
    end else if (ct_valid && ct_ready) begin
      collected.push_back('{kind: ct_kind, gate: ct_gate, stream: ct_stream, pulse: ct_pulse,
                            data: ct_data});
      if (ct_kind == 2'd2) begin
        check_dwell(ct_data[0]);
        collected.delete();
      end
    end
  end

  // Dwell descriptors name a dwell that was sent; their flags are checked
  // with the dwell-end marker that follows
  function automatic logic [5:1] descriptor_flags(input int id);
    logic [5:1] flags = '0;
    for (int p = 0; p < dwells[id].pulses; p++) begin
      logic [35:0] word1;
      word1 = header_word(id, p, 1);
      flags[1] |= !word1[2];
      flags[2] |= !word1[3];
      flags[3] |= !word1[4];
      flags[4] |= word1[1];
      flags[5] |= word1[0];
    end
    return flags;
  endfunction

  int descriptors = 0;

  always @(posedge backend_clk) begin
    if (rst_backend) begin
      descriptors_since_marker = 0;
    end else if (dwell_valid) begin
      automatic int id = dwell_azimuth;
      descriptors++;
      descriptors_since_marker++;
      last_flags = dwell_flags;
      if (!dwells.exists(id)) begin
        if (!dwell_flags[6]) check(1'b0, $sformatf("dwell descriptor with unknown azimuth %0d", id));
      end else begin
        check(dwells[id].number == dwell_number && dwells[id].gates - 1 == dwell_gate_count_m1 &&
              dwells[id].pulses - 1 == dwell_length_m1 &&
              dwell_elevation == header_word(id, 0, 3)[19:4],
              $sformatf("dwell descriptor of dwell %0d: number %0d gates-1 %0d length-1 %0d elevation 0x%04h",
                        id, dwell_number, dwell_gate_count_m1, dwell_length_m1, dwell_elevation));
      end
    end
  end

  // Time-series tap: every sample written shows up with its place
  int tapped = 0, tap_errors = 0;
  int writing_id [int];

  always @(posedge backend_clk) begin
    if (!rst_backend && ts_valid) begin
      tapped++;
      if (!writing_id.exists(ts_dwell) ||
          ts_word != sample_word(writing_id[ts_dwell], ts_gate, ts_stream, ts_pulse)) begin
        tap_errors++;
        if (tap_errors <= 3)
          check(1'b0, $sformatf("tap dwell %0d gate %0d stream %0d pulse %0d: 0x%09h", ts_dwell, ts_gate,
                                ts_stream, ts_pulse, ts_word));
      end
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic release_resets();
    repeat (10) @(posedge sample_clk);
    rst_sample <= 1'b0;
    @(posedge backend_clk);
    rst_backend <= 1'b0;
    repeat (50) @(posedge sample_clk);
  endtask

  // SRAM model and board
  function automatic void check_sram_board();
    check(board.sram.timing_violations == 0,
          $sformatf("%0d SRAM timing violations", board.sram.timing_violations));
    check(board.contentions == 0, $sformatf("%0d SRAM bus contentions", board.contentions));
    check(board.capture_violations == 0,
          $sformatf("%0d SRAM read captures outside the pad window", board.capture_violations));
  endfunction
