// ============================================================================
// rsp_core_s.sv : variant S core, intake to product records
// ============================================================================

module rsp_core_s #(
  parameter int SLOT_CYCLES   = 2240,
  parameter int HANDOFF_CYCLE = 2136,
  parameter int LATENCY_SLOTS = 8,
  parameter     TWIDDLE_FILE  = "rtl/tables/s_twiddle.hex",
  parameter     EXP_FILE      = "rtl/tables/s_exp2.hex",
  parameter     LOG_FILE      = "rtl/tables/s_log2.hex",
  parameter     ATAN_FILE     = "rtl/tables/fe_cordic_atan.hex",
  parameter     RECT_FILE     = "rtl/tables/s_window_rect.hex",
  parameter     HAMMING_FILE  = "rtl/tables/s_window_hamming.hex",
  parameter     BLACKMAN_FILE = "rtl/tables/s_window_blackman.hex",
  parameter     QSIN_FILE     = "rtl/tables/fe_qsin.hex"
) (
  input  logic          backend_clk,
  input  logic          rst_backend,

  input  logic          ct_valid,
  output logic          ct_ready,
  input  logic [1:0]    ct_kind,
  input  logic [10:0]   ct_gate,
  input  logic [1:0]    ct_stream,
  input  logic [5:0]    ct_pulse,
  input  logic [35:0]   ct_data,

  output logic          pr_valid,
  input  logic          pr_ready,
  output logic          pr_trip,
  output logic [10:0]   pr_gate,
  output logic          pr_last,
  output logic [127:0]  pr_field,

  input  logic [1023:0] backend_regs,
  output logic [511:0]  backend_status
);

  logic clk, rst;
  assign clk = backend_clk;
  assign rst = rst_backend;

  localparam int HANDOFF_STEPS = 131;

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic [7:0]  h_read_address, v_read_address;
  logic [35:0] h_read_data, v_read_data;
  logic [6:0]  header_read_address;
  logic [33:0] header_read_data;
  logic        slot_start, slot_bank, slot_header_bank, slot_last_gate;
  logic [10:0] slot_gate;
  logic [5:0]  slot_dwell_length_m1;
  logic [15:0] slot_dwell_number;
  logic [67:0] slot_peaks;
  logic        slot_opening;
  logic        end_valid, end_needed, end_room;
  logic [10:0] end_gate;
  logic [5:0]  end_position;
  logic        dwell_end, dwell_invalid, intake_stall;

  rsp_s_input #(.SLOT_CYCLES(SLOT_CYCLES)) intake (
    .clk, .rst,
    .ct_valid, .ct_ready, .ct_kind, .ct_gate, .ct_stream, .ct_pulse, .ct_data,
    .h_read_address, .h_read_data, .v_read_address, .v_read_data,
    .header_read_address, .header_read_data,
    .slot_start, .slot_bank, .slot_header_bank, .slot_gate, .slot_last_gate,
    .slot_dwell_length_m1, .slot_dwell_number, .slot_peaks, .slot_opening,
    .end_valid, .end_needed, .end_gate, .end_position, .end_room,
    .dwell_end, .dwell_invalid, .intake_stall
  );

  // ==========================================================================
  // Settings of the dwell, taken as its first gate starts
  // ==========================================================================

  logic [351:0] dwell_settings;

  always_ff @(posedge clk) if (slot_opening) dwell_settings <= backend_regs[351:0];

  // ==========================================================================
  // Dwell flags from the pulse headers, banked like the intake's header store
  // ==========================================================================

  logic       accept, new_dwell;
  logic       flag_bank;
  logic [2:0] dwell_flags [2];
  logic [15:0] current_dwell;

  assign accept    = ct_valid && ct_ready;
  assign new_dwell = ct_kind == 2'd0 && ct_pulse == '0 && ct_stream == 2'd0;

  // {overrange in any pulse, trip-2 valid in every pulse, trip-1 valid in every pulse}
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_bank      <= 1'b0;
      current_dwell  <= '0;
      dwell_flags[0] <= 3'b011;
      dwell_flags[1] <= 3'b011;
    end else if (accept && new_dwell) begin
      flag_bank               <= !flag_bank;
      current_dwell           <= ct_data[35:20];
      dwell_flags[!flag_bank] <= 3'b011;
    end else if (accept && ct_kind == 2'd0 && ct_stream == 2'd1) begin
      dwell_flags[flag_bank] <= dwell_flags[flag_bank] & {1'b1, ct_data[3], ct_data[4]}
                                | {ct_data[0], 2'b00};
    end
  end

  // ==========================================================================
  // Spectral engine: gates in flight for up to LATENCY_SLOTS slots
  // ==========================================================================

  logic        spectral_done, spectral_overrun;
  logic [3:0]  done_tag;
  logic        final_valid, final_trip;
  logic [3:0]  final_tag;
  logic [5:0]  final_bin;
  logic [79:0] final_data;
  logic        load_valid;
  logic [47:0] load_h, load_v;
  logic [1:0]        decided_window;
  logic              decided_first_trip;
  logic [63:0]       decided_notch_1, decided_notch_2;
  logic [63:0]       decided_band_1, decided_band_2;
  logic [63:0]       decided_region_1, decided_region_2;
  logic [47:0]       decided_noise_h_1, decided_noise_v_1, decided_noise_h_2, decided_noise_v_2;
  logic [7:0]        decided_exponent_1, decided_exponent_2;
  logic [23:0]       decided_energy, decided_lag;
  logic [3:0]        slot_tag;

  rsp_s_spectral #(
    .TWIDDLE_FILE(TWIDDLE_FILE), .RECT_FILE(RECT_FILE), .HAMMING_FILE(HAMMING_FILE),
    .BLACKMAN_FILE(BLACKMAN_FILE), .LOG_FILE(LOG_FILE), .QSIN_FILE(QSIN_FILE)
  ) spectral (
    .clk, .rst,
    .start(slot_start), .tag(slot_tag), .bank(slot_bank), .header_bank(slot_header_bank),
    .length_m1(slot_dwell_length_m1), .peaks(slot_peaks), .settings(dwell_settings),
    .h_read_address, .h_read_data, .v_read_address, .v_read_data,
    .header_read_address, .header_read_data,
    .final_valid, .final_tag, .final_trip, .final_bin, .final_data,
    .load_valid, .load_h, .load_v,
    .done(spectral_done), .done_tag, .overrun(spectral_overrun),
    .window_code(decided_window), .first_trip(decided_first_trip),
    .notch_1(decided_notch_1), .notch_2(decided_notch_2),
    .band_1(decided_band_1), .band_2(decided_band_2),
    .region_1(decided_region_1), .region_2(decided_region_2),
    .noise_h_1(decided_noise_h_1), .noise_v_1(decided_noise_v_1),
    .noise_h_2(decided_noise_h_2), .noise_v_2(decided_noise_v_2),
    .exponent_1(decided_exponent_1), .exponent_2(decided_exponent_2),
    .energy_q16(decided_energy), .lag_q16(decided_lag)
  );

  logic        slot_active;
  logic [11:0] slot_phase;
  logic        handoff_request;
  logic [11:0] since_handoff;
  logic        handoff_running, handoff_go, handoff_drain;
  logic [7:0]  handoff_step;
  logic        refit_valid, moments_valid;
  logic        refit_late, moments_late, late_leaves;

  typedef struct packed {
    logic [10:0]      gate;
    logic             last;
    logic [3:0]       tag;
    logic [2:0]       flags;
  } slot_t;

  // decisions that each unit takes at its start
  typedef struct packed {
    logic [1:0][63:0] notch;
    logic [1:0]       weather;
    logic [1:0][47:0] noise_h;
    logic [1:0][47:0] noise_v;
  } refit_decision_t;

  typedef struct packed {
    logic [1:0]       window;
    logic [1:0]       first;
    logic [1:0][63:0] notch;
    logic [1:0][63:0] region;
    logic [1:0][47:0] noise_h;
    logic [1:0][47:0] noise_v;
    logic [1:0][7:0]  exponent;
    logic [23:0]      energy;
    logic [23:0]      lag;
  } moments_decision_t;

  // Gates in flight by tag: slot data at start, decisions at the engine's
  // done. A gate moves on at the LATENCY_SLOTS-th hand-off after its start,
  // whether its engine finished or not, so the latency does not depend on
  // the data. A late gate passes the refit and moments stages unprocessed
  // and leaves when its moments program would start, so that its place in
  // the gate order is kept for the dwell ends.
  slot_t       slot_record [16];
  logic [15:0] pending, finished;
  logic [2:0]  handoffs;
  logic [2:0]  start_handoffs [16];
  logic [2:0]  head_age;
  logic [3:0]  head_tag;
  logic        head_due;
  slot_t       refit_slot, moments_slot;

  // A gate's age is the count of hand-offs since its start, taken from the
  // hand-off count at the start, so no counter is kept per tag.
  assign head_age = handoffs - start_handoffs[head_tag];
  assign head_due = pending[head_tag] && head_age == 3'(LATENCY_SLOTS - 1);

  always_ff @(posedge clk) if (slot_start) start_handoffs[slot_tag] <= handoffs + 3'(handoff_go);

  // ==========================================================================
  // Decisions and settings by tag, read with the tag of each unit's gate
  // ==========================================================================

  // The refit and moments units take their decisions and settings only at
  // their start, so these sit in RAM and are read with the tag of the gate
  // in each stage. A tag is written again only 16 slots later, after its
  // gate has left both stages. The RAMs have no collision logic, and the
  // simulation stops should a stage's tag be written in the cycle its start
  // reads it. They are 16 words deep and 958 bits wide in all, so
  // distributed RAM holds them where block RAM would take 25 of the
  // device's 208 blocks.
  (* ram_style = "distributed", no_rw_check *) refit_decision_t   refit_decisions [16];
  (* ram_style = "distributed", no_rw_check *) moments_decision_t moments_decisions [16];
  (* ram_style = "distributed", no_rw_check *) logic [23:0]       refit_settings [16];
  (* ram_style = "distributed", no_rw_check *) logic [95:0]       moments_settings [16];
  refit_decision_t   refit_decision;
  moments_decision_t moments_decision;
  logic [23:0]       refit_word;
  logic [95:0]       moments_word;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_record[slot_tag]      <= '{gate: slot_gate, last: slot_last_gate, tag: slot_tag,
                                      flags: dwell_flags[slot_header_bank]};
      refit_settings[slot_tag]   <= {dwell_settings[5*32 +: 16], dwell_settings[4*32+20 +: 8]};
      moments_settings[slot_tag] <= dwell_settings[6*32 +: 96];
    end
    if (spectral_done) begin
      refit_decisions[done_tag] <= '{
        notch:    {decided_notch_2, decided_notch_1},
        weather:  {decided_band_2 != '0, decided_band_1 != '0},
        noise_h:  {decided_noise_h_2, decided_noise_h_1},
        noise_v:  {decided_noise_v_2, decided_noise_v_1}};
      moments_decisions[done_tag] <= '{
        window:   decided_window,
        first:    {decided_first_trip, !decided_first_trip},
        notch:    {decided_notch_2, decided_notch_1},
        region:   {decided_region_2, decided_region_1},
        noise_h:  {decided_noise_h_2, decided_noise_h_1},
        noise_v:  {decided_noise_v_2, decided_noise_v_1},
        exponent: {decided_exponent_2, decided_exponent_1},
        energy:   decided_energy,
        lag:      decided_lag};
    end
  end

  always_ff @(posedge clk) begin
    refit_decision   <= refit_decisions[refit_slot.tag];
    refit_word       <= refit_settings[refit_slot.tag];
    moments_decision <= moments_decisions[moments_slot.tag];
    moments_word     <= moments_settings[moments_slot.tag];
  end

`ifndef SYNTHESIS
  // A unit samples these at its start, from the read of the cycle before,
  // the last cycle of the hand-off.
  logic starting;

  assign starting = handoff_running && handoff_step == 8'(HANDOFF_STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst && starting && spectral_done && ((refit_valid && done_tag == refit_slot.tag) ||
                                              (moments_valid && done_tag == moments_slot.tag)))
      $error("decisions of tag %0d written in the cycle a unit's start reads them", done_tag);
    if (!rst && starting && slot_start && ((refit_valid && slot_tag == refit_slot.tag) ||
                                           (moments_valid && slot_tag == moments_slot.tag)))
      $error("settings of tag %0d written in the cycle a unit's start reads them", slot_tag);
  end
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_tag        <= '0;
      slot_active     <= 1'b0;
      slot_phase      <= '0;
      handoff_request <= 1'b0;
      pending         <= '0;
      finished        <= '0;
      head_tag        <= '0;
      handoffs        <= '0;
    end else begin
      if (slot_phase != '0) slot_phase <= slot_phase + 12'd1;
      if (slot_phase == 12'(HANDOFF_CYCLE)) begin
        slot_phase      <= '0;
        handoff_request <= 1'b1;
      end

      if (handoff_go) begin
        if (handoff_request) begin
          handoff_request <= 1'b0;
          slot_active     <= 1'b0;
        end
        handoffs <= handoffs + 3'd1;
        if (head_due) begin
          pending[head_tag] <= 1'b0;
          head_tag          <= head_tag + 4'd1;
        end
      end

      if (spectral_done) finished[done_tag] <= 1'b1;

      if (slot_start) begin
        slot_tag           <= slot_tag + 4'd1;
        pending[slot_tag]  <= 1'b1;
        finished[slot_tag] <= 1'b0;
        slot_active        <= 1'b1;
        slot_phase         <= 12'd1;
      end
    end
  end

  // ==========================================================================
  // Final spectra and refit loads, {tag, trip, bin}
  // ==========================================================================

  // A word is never read for use in the cycle it is written (tags of the
  // same low three bits are eight slots apart), so these RAMs have no
  // collision logic. The simulation checks below stop on such a read.
  (* no_rw_check *) logic [79:0] spectrum_store [2048];
  (* no_rw_check *) logic [95:0] load_store [1024];
  logic [10:0] spectrum_read_address;
  logic [79:0] spectrum_read_1, spectrum_read_2;
  logic [9:0]  load_read_address;
  logic [95:0] load_read_1, load_read_2;

  always_ff @(posedge clk) begin
    if (final_valid) spectrum_store[{final_tag, final_trip, final_bin}] <= final_data;
    spectrum_read_1 <= spectrum_store[spectrum_read_address];
    spectrum_read_2 <= spectrum_read_1;
  end

  always_ff @(posedge clk) begin
    if (load_valid) load_store[{final_tag[2:0], final_trip, final_bin}] <= {load_h, load_v};
    load_read_1 <= load_store[load_read_address];
    load_read_2 <= load_read_1;
  end

  // ==========================================================================
  // Hand-off: refit results out, next gate's spectra in, both units started
  // ==========================================================================

  // Hand-offs are kept SLOT_CYCLES apart, because the refit and moments
  // programs started by one must end before the next one moves their
  // stores. A slot that starts just after a drain hand-off therefore has its
  // own hand-off delayed by up to SLOT_CYCLES - HANDOFF_CYCLE cycles.

  assign handoff_drain = !slot_active && (refit_valid || refit_late || pending != '0);
  assign handoff_go    = !handoff_running && (handoff_request || handoff_drain) &&
                         since_handoff >= 12'(SLOT_CYCLES - 1);

  logic        refit_busy, refit_done;
  logic [3:0]  refit_passes_a, refit_passes_b;
  logic [1:0]  refit_settled;
  logic [15:0] refit_centre_a_unused, refit_centre_b_unused;
  logic [18:0] refit_variance_a_unused, refit_variance_b_unused;
  logic [6:0]  refit_read_address;
  logic [47:0] refit_read_h, refit_read_v;
  logic        refit_load_valid;
  logic [6:0]  refit_load_address;
  logic [47:0] refit_load_h, refit_load_v;
  logic        refit_start, moments_start;
  logic [1:0][3:0] moments_passes;
  logic [1:0]  moments_settled;
  logic        copy_valid;
  logic [6:0]  copy_address;
  logic [1:0]  copy_pipe_valid;
  logic [6:0]  copy_pipe_address [2];
  logic        lost_late;

  assign refit_read_address = handoff_step[6:0];
  assign load_read_address  = {refit_slot.tag[2:0], handoff_step[6:0]};
  assign copy_valid         = copy_pipe_valid[1];
  assign copy_address       = copy_pipe_address[1];
  assign refit_load_valid   = copy_valid;
  assign refit_load_address = copy_address;
  assign refit_load_h       = load_read_2[95:48];
  assign refit_load_v       = load_read_2[47:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      since_handoff   <= 12'(SLOT_CYCLES - 1);
      handoff_running <= 1'b0;
      handoff_step    <= '0;
      refit_valid     <= 1'b0;
      moments_valid   <= 1'b0;
      refit_late      <= 1'b0;
      moments_late    <= 1'b0;
      late_leaves     <= 1'b0;
      copy_pipe_valid <= '0;
      refit_start     <= 1'b0;
      moments_start   <= 1'b0;
      lost_late       <= 1'b0;
    end else begin
      refit_start   <= 1'b0;
      moments_start <= 1'b0;
      late_leaves   <= 1'b0;
      lost_late     <= 1'b0;
      if (since_handoff != 12'(SLOT_CYCLES - 1)) since_handoff <= since_handoff + 12'd1;

      // the refit gate moves on to the moments unit, the finished slot to the refit
      if (handoff_go) begin
        since_handoff    <= '0;
        handoff_running  <= 1'b1;
        handoff_step     <= '0;
        moments_valid    <= refit_valid;
        moments_late     <= refit_late;
        moments_slot     <= refit_slot;
        moments_passes   <= {refit_passes_b, refit_passes_a};
        moments_settled  <= refit_settled;
        refit_valid      <= head_due && finished[head_tag];
        refit_late       <= head_due && !finished[head_tag];
        refit_slot       <= slot_record[head_tag];
        lost_late        <= head_due && !finished[head_tag];
      end

      if (handoff_running) begin
        handoff_step <= handoff_step + 8'd1;
        if (handoff_step == 8'(HANDOFF_STEPS - 1)) begin
          handoff_running <= 1'b0;
          refit_start     <= refit_valid;
          moments_start   <= moments_valid;
          late_leaves     <= moments_late;
        end
      end

      copy_pipe_valid      <= {copy_pipe_valid[0], handoff_running && handoff_step < 8'd128};
      copy_pipe_address[0] <= handoff_step[6:0];
      copy_pipe_address[1] <= copy_pipe_address[0];
    end
  end

  // ==========================================================================
  // Refit engine, trip 1 as spectrum A
  // ==========================================================================

  rsp_s_refit #(
    .TWIDDLE_FILE(TWIDDLE_FILE), .EXP_FILE(EXP_FILE), .LOG_FILE(LOG_FILE), .ATAN_FILE(ATAN_FILE)
  ) refit (
    .clk, .rst,
    .load_valid(refit_load_valid), .load_address(refit_load_address),
    .load_h(refit_load_h), .load_v(refit_load_v),
    .read_address(refit_read_address), .read_h(refit_read_h), .read_v(refit_read_v),
    .start(refit_start),
    .notch_a(refit_decision.notch[0]), .notch_b(refit_decision.notch[1]), .weather(refit_decision.weather),
    .noise_h_a(refit_decision.noise_h[0]), .noise_v_a(refit_decision.noise_v[0]),
    .noise_h_b(refit_decision.noise_h[1]), .noise_v_b(refit_decision.noise_v[1]),
    .max_passes(refit_word[3:0]), .settle_shift(refit_word[7:4]),
    .settle_velocity(refit_word[23:8]),
    .busy(refit_busy), .done(refit_done),
    .passes_a(refit_passes_a), .passes_b(refit_passes_b), .settled(refit_settled),
    .centre_a(refit_centre_a_unused), .centre_b(refit_centre_b_unused),
    .variance_a(refit_variance_a_unused), .variance_b(refit_variance_b_unused)
  );

  // ==========================================================================
  // Refitted power of the moments gate, {trip, bin}
  // ==========================================================================

  // written at the hand-off while the moments unit is idle
  (* no_rw_check *) logic [95:0] power_store [128];
  logic        moments_bin_trip;
  logic [5:0]  moments_bin_address;
  logic [95:0] power_read_1, power_read_2;

  always_ff @(posedge clk) begin
    if (copy_valid) power_store[copy_address] <= {refit_read_h, refit_read_v};
    power_read_1 <= power_store[{moments_bin_trip, moments_bin_address}];
    power_read_2 <= power_read_1;
  end

  assign spectrum_read_address = {moments_slot.tag, moments_bin_trip, moments_bin_address};

  // ==========================================================================
  // Moments unit and record output
  // ==========================================================================

  logic              moments_done;
  logic [1:0][127:0] moments_fields;
  logic [1:0][1:0]   moments_header;

  assign moments_header[0] = {moments_slot.flags[2], moments_slot.flags[0]};
  assign moments_header[1] = {moments_slot.flags[2], moments_slot.flags[1]};

  rsp_s_moments #(
    .TWIDDLE_FILE(TWIDDLE_FILE), .EXP_FILE(EXP_FILE), .LOG_FILE(LOG_FILE), .ATAN_FILE(ATAN_FILE)
  ) moments (
    .clk, .rst,
    .start(moments_start),
    .notch(moments_decision.notch), .region(moments_decision.region),
    .noise_h(moments_decision.noise_h), .noise_v(moments_decision.noise_v),
    .exponent(moments_decision.exponent), .energy(moments_decision.energy), .lag(moments_decision.lag),
    .passes(moments_passes), .settled(moments_settled),
    .first(moments_decision.first), .window(moments_decision.window), .header_flags(moments_header),
    .power_offset(moments_word[15:0]), .zdr_offset(moments_word[31:16]),
    .phidp_offset(moments_word[47:32]), .snr_threshold(moments_word[63:48]),
    .sqi_threshold(moments_word[79:64]), .overlay_threshold(moments_word[95:80]),
    .bin_trip(moments_bin_trip), .bin_address(moments_bin_address),
    .power_h(power_read_2[95:48]), .power_v(power_read_2[47:0]),
    .spectrum_h_re(spectrum_read_2[79:60]), .spectrum_h_im(spectrum_read_2[59:40]),
    .spectrum_v_re(spectrum_read_2[39:20]), .spectrum_v_im(spectrum_read_2[19:0]),
    .done(moments_done), .fields(moments_fields)
  );

`ifndef SYNTHESIS
  // The hand-off's load reads reach the refit engine only when it starts a
  // refit. The moments unit takes a bin's spectrum and power two cycles
  // after their read, in the cycles in which it adds the bin's signal.
  logic [1:0]  spectrum_hit, power_hit;
  logic [10:0] spectrum_hit_address [2];
  logic [6:0]  power_hit_address [2];

  always_ff @(posedge clk) begin
    if (!rst && refit_valid && load_valid && handoff_running && handoff_step < 8'd128 &&
        {final_tag[2:0], final_trip, final_bin} == load_read_address)
      $error("refit load %h written in the cycle the hand-off reads it", load_read_address);

    spectrum_hit            <= {spectrum_hit[0], !rst && final_valid &&
                                {final_tag, final_trip, final_bin} == spectrum_read_address};
    power_hit               <= {power_hit[0], !rst && copy_valid &&
                                copy_address == {moments_bin_trip, moments_bin_address}};
    spectrum_hit_address[0] <= spectrum_read_address;
    spectrum_hit_address[1] <= spectrum_hit_address[0];
    power_hit_address[0]    <= {moments_bin_trip, moments_bin_address};
    power_hit_address[1]    <= power_hit_address[0];

    if (!rst && moments.signal_add) begin
      if (spectrum_hit[1])
        $error("final spectrum %h written in the cycle the moments unit reads it", spectrum_hit_address[1]);
      if (power_hit[1])
        $error("refitted power %h written in the cycle the moments unit reads it", power_hit_address[1]);
    end
  end
`endif

  logic [31:0] records_sent;
  logic [15:0] records_lost;

  rsp_s_output output_queue (
    .clk, .rst,
    .gate_done(moments_done && moments_valid), .gate(moments_slot.gate),
    .last_gate(moments_slot.last), .fields(moments_fields),
    .gate_dropped(late_leaves),
    .end_valid, .end_needed, .end_gate, .end_position, .end_room,
    .pr_valid, .pr_ready, .pr_trip, .pr_gate, .pr_last, .pr_field,
    .records_sent, .records_lost
  );

  // ==========================================================================
  // Status words
  // ==========================================================================

  logic [15:0] end_dwell;
  logic        end_invalid;
  logic [31:0] slots_started, stall_cycles;
  logic [15:0] end_markers, gates_late;
  logic [9:0]  last_refit;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_dwell     <= '0;
      end_invalid   <= 1'b0;
      slots_started <= '0;
      stall_cycles  <= '0;
      end_markers   <= '0;
      gates_late    <= '0;
      last_refit    <= '0;
    end else begin
      if (accept && ct_kind == 2'd2) begin
        end_dwell   <= current_dwell;
        end_invalid <= ct_data[0];
      end
      if (slot_start)   slots_started <= slots_started + 32'd1;
      if (intake_stall) stall_cycles  <= stall_cycles + 32'd1;
      if (dwell_end)    end_markers   <= end_markers + 16'd1;
      if (lost_late)    gates_late    <= gates_late + 16'd1;
      if (refit_done)   last_refit    <= {refit_settled, refit_passes_b, refit_passes_a};
    end
  end

  always_comb begin
    backend_status       = '0;
    backend_status[31:0] = {end_dwell, 15'd0, end_invalid};
    backend_status[63:32]  = slots_started;
    backend_status[95:64]  = stall_cycles;
    backend_status[127:96] = records_sent;
    backend_status[159:128] = {end_markers, records_lost};
    backend_status[191:160] = {22'd0, last_refit};
    backend_status[223:192] = {16'd0, gates_late};
  end

  logic unused;
  assign unused = ^{spectral_overrun, refit_busy, dwell_invalid, slot_dwell_number, refit_centre_a_unused,
                    refit_centre_b_unused, refit_variance_a_unused, refit_variance_b_unused,
                    backend_regs};

endmodule
