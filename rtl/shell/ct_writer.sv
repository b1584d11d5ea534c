// ============================================================================
// ct_writer.sv : corner-turn writer, pulses into one SRAM half
// ============================================================================

module ct_writer (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [37:0] in_word,
  input  logic        in_lost,
  input  logic        in_reset,

  output logic        claim,
  input  logic        claim_half,
  output logic        cut,
  output logic        complete,

  output logic        sram_valid,
  input  logic        sram_ready,
  output logic [19:0] sram_address,
  output logic [35:0] sram_data,

  output logic        header_write,
  output logic [8:0]  header_address,
  output logic [35:0] header_data,

  output logic        ts_valid,
  output logic [35:0] ts_word,
  output logic [1:0]  ts_stream,
  output logic [10:0] ts_gate,
  output logic [5:0]  ts_pulse,
  output logic [15:0] ts_dwell,
  output logic        ts_pulse_end,

  output logic [15:0] status_partial_pulses
);

  typedef enum logic [1:0] {SEEK, HEADER, SAMPLES} state_t;

  state_t      state;
  logic        writing;
  logic        half;
  logic [15:0] dwell;
  logic [5:0]  pulse;
  logic [5:0]  next_pulse;
  logic        later_pulse;
  logic        last_pulse;
  logic [5:0]  length_m1;
  logic [10:0] gates_m1;
  logic [1:0]  header_word;
  logic [1:0]  stream;
  logic [10:0] gate;

  // ==========================================================================
  // Decode stage
  // ==========================================================================

  // Each word waits one cycle in a register with its decode beside it, so the
  // sequencer below sees flags rather than comparators. The comparisons use
  // the state as it stands when the word enters. They are stale only after a
  // pulse start, and the word behind a pulse start meets the HEADER state,
  // where a start cuts the dwell whatever they say.
  logic        word_valid;
  logic [35:0] word;
  logic        word_lost;
  logic        word_start;
  logic        word_header;
  logic        word_pulse_zero;
  logic        word_follows;
  logic        word_gates_match;
  logic        word_last;
  logic        word_last_own;
  logic        word_take;

  assign in_ready = !rst && (!word_valid || word_take);

  always_ff @(posedge clk) begin
    if (rst || in_reset) begin
      word_valid <= 1'b0;
    end else if (in_ready) begin
      word_valid       <= in_valid;
      word             <= in_word[35:0];
      word_lost        <= in_lost;
      word_start       <= in_word[37];
      word_header      <= in_word[36];
      word_pulse_zero  <= in_word[19:14] == 6'd0;
      word_follows     <= in_word[35:20] == dwell && in_word[19:14] == next_pulse &&
                          in_word[13:8] == length_m1;
      word_gates_match <= in_word[35:25] == gates_m1;
      word_last        <= in_word[19:14] == length_m1;
      word_last_own    <= in_word[19:14] == in_word[13:8];
    end
  end

  logic dwell_start, continues, pulse_complete;

  assign dwell_start    = word_start && word_pulse_zero;
  assign continues      = state == SEEK && !last_pulse && !word_lost && word_follows;
  assign pulse_complete = stream == 2'd3 && gate == gates_m1;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // A sample waits for its SRAM slot. Every other word is taken at once.
  logic sample_now, sample_take;

  assign sample_now  = word_valid && state == SAMPLES && !word_start && !word_header;
  assign sample_take = sample_now && sram_ready && !in_reset;
  assign word_take   = !sample_now || sram_ready;
  assign claim       = !rst && !in_reset && word_valid && dwell_start;

  always_comb begin
    sram_valid   = sample_now;
    sram_address = {half, stream, gate, pulse};
    sram_data    = word;
  end

  // ==========================================================================
  // Pulse sequencer
  // ==========================================================================

  // Any word that does not continue the open dwell exactly cuts it, and the
  // writer then hunts for the next pulse 0. Only a sample can wait for the
  // SRAM, and a sample never cuts, so the SRAM handshake stays out of the
  // cut and the ownership logic behind it.
  logic cut_now;

  always_comb begin
    cut_now = 1'b0;
    if (!rst && writing) begin
      if (in_reset)
        cut_now = 1'b1;
      else if (word_valid)
        if (word_start)
          cut_now = dwell_start || !continues;
        else if (state == HEADER)
          cut_now = !word_header || (header_word == 2'd1 && later_pulse && !word_gates_match);
        else if (state == SAMPLES)
          cut_now = word_header;
        else
          cut_now = 1'b1;
    end
  end

  assign cut = cut_now;

  always_ff @(posedge clk) begin
    header_write <= 1'b0;
    complete     <= 1'b0;
    ts_valid     <= 1'b0;
    ts_pulse_end <= 1'b0;

    if (rst) begin
      state                 <= SEEK;
      writing               <= 1'b0;
      status_partial_pulses <= '0;
    end else begin
      if (cut_now && (state == HEADER || state == SAMPLES))
        status_partial_pulses <= status_partial_pulses + 1'b1;

      if (in_reset) begin
        state   <= SEEK;
        writing <= 1'b0;
      end else if (word_valid) begin

        if (dwell_start || (word_start && writing && continues)) begin
          writing        <= 1'b1;
          state          <= HEADER;
          pulse          <= word[19:14];
          next_pulse     <= word[19:14] + 1'b1;
          later_pulse    <= !word_pulse_zero;
          last_pulse     <= dwell_start ? word_last_own : word_last;
          header_word    <= 2'd1;
          stream         <= 2'd0;
          gate           <= '0;
          header_write   <= 1'b1;
          header_address <= {dwell_start ? claim_half : half, word[19:14], 2'd0};
          header_data    <= word;
          if (dwell_start) begin
            half      <= claim_half;
            dwell     <= word[35:20];
            length_m1 <= word[13:8];
          end
        end else if (cut_now) begin
          writing <= 1'b0;
          state   <= SEEK;
        end else if (state == HEADER) begin
          header_write   <= 1'b1;
          header_address <= {half, pulse, header_word};
          header_data    <= word;
          header_word    <= header_word + 1'b1;
          if (header_word == 2'd1)
            gates_m1 <= word[35:25];
          if (header_word == 2'd3)
            state <= SAMPLES;
        end else if (sample_take && pulse_complete) begin
          state <= SEEK;
          // Raised with the write stage of the last sample, not at its
          // acceptance
          if (last_pulse) begin
            writing  <= 1'b0;
            complete <= 1'b1;
          end
        end
      end

      // Sample path, enabled by the SRAM handshake alone
      if (sample_take) begin
        ts_valid     <= 1'b1;
        ts_pulse_end <= pulse_complete;
        stream       <= stream + 1'b1;
        if (stream == 2'd3)
          gate <= gate + 1'b1;
      end
    end

    if (sample_take) begin
      ts_word   <= word;
      ts_stream <= stream;
      ts_gate   <= gate;
      ts_pulse  <= pulse;
      ts_dwell  <= dwell;
    end
  end

endmodule
