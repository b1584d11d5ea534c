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
  logic        half;
  logic [15:0] dwell;
  logic [5:0]  pulse;
  logic [5:0]  length_m1;
  logic [10:0] gates_m1;
  logic [1:0]  header_word;
  logic [1:0]  stream;
  logic [10:0] gate;

  logic        start, is_header;
  logic [15:0] word_dwell;
  logic [5:0]  word_pulse, word_length_m1;
  logic        dwell_start, continues;
  logic [5:0]  next_pulse;
  logic        last_pulse;
  logic        pulse_complete;

  assign start          = in_word[37];
  assign is_header      = in_word[36];
  assign word_dwell     = in_word[35:20];
  assign word_pulse     = in_word[19:14];
  assign word_length_m1 = in_word[13:8];
  assign dwell_start    = start && word_pulse == 6'd0;
  assign continues      = state == SEEK && !last_pulse && !in_lost &&
                          word_dwell == dwell && word_pulse == next_pulse &&
                          word_length_m1 == length_m1;
  assign pulse_complete = stream == 2'd3 && gate == gates_m1;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // A sample waits for its SRAM slot. Every other word is taken at once.
  logic writing;
  logic sample_now;

  assign sample_now = in_valid && state == SAMPLES && !start && !is_header;
  assign in_ready   = !rst && (!sample_now || sram_ready);
  assign claim      = !rst && !in_reset && in_valid && dwell_start;

  always_comb begin
    sram_valid   = sample_now;
    sram_address = {half, stream, gate, pulse};
    sram_data    = in_word[35:0];
  end

  // ==========================================================================
  // Pulse sequencer
  // ==========================================================================

  // Any word that does not continue the open dwell exactly cuts it, and the
  // writer then hunts for the next pulse 0.
  logic cut_now;

  always_comb begin
    cut_now = 1'b0;
    if (!rst && writing) begin
      if (in_reset)
        cut_now = 1'b1;
      else if (in_valid && in_ready)
        if (start)
          cut_now = dwell_start || !continues;
        else if (state == HEADER)
          cut_now = !is_header ||
                    (header_word == 2'd1 && pulse != 6'd0 && in_word[35:25] != gates_m1);
        else if (state == SAMPLES)
          cut_now = is_header;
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
      end else if (in_valid && in_ready) begin

        if (dwell_start || (start && writing && continues)) begin
          writing        <= 1'b1;
          state          <= HEADER;
          pulse          <= word_pulse;
          next_pulse     <= word_pulse + 1'b1;
          last_pulse     <= word_pulse == (dwell_start ? word_length_m1 : length_m1);
          header_word    <= 2'd1;
          stream         <= 2'd0;
          gate           <= '0;
          header_write   <= 1'b1;
          header_address <= {dwell_start ? claim_half : half, word_pulse, 2'd0};
          header_data    <= in_word[35:0];
          if (dwell_start) begin
            half      <= claim_half;
            dwell     <= word_dwell;
            length_m1 <= word_length_m1;
          end
        end else if (cut_now) begin
          writing <= 1'b0;
          state   <= SEEK;
        end else begin
          case (state)

            HEADER: begin
              header_write   <= 1'b1;
              header_address <= {half, pulse, header_word};
              header_data    <= in_word[35:0];
              header_word    <= header_word + 1'b1;
              if (header_word == 2'd1)
                gates_m1 <= in_word[35:25];
              if (header_word == 2'd3)
                state <= SAMPLES;
            end

            SAMPLES: begin
              ts_valid     <= 1'b1;
              ts_word      <= in_word[35:0];
              ts_stream    <= stream;
              ts_gate      <= gate;
              ts_pulse     <= pulse;
              ts_dwell     <= dwell;
              ts_pulse_end <= pulse_complete;
              stream       <= stream + 1'b1;
              if (stream == 2'd3)
                gate <= gate + 1'b1;
              if (pulse_complete) begin
                state <= SEEK;
                // Raised with the write stage of the last sample, not at its
                // acceptance
                if (last_pulse) begin
                  writing  <= 1'b0;
                  complete <= 1'b1;
                end
              end
            end

            default: ;

          endcase
        end
      end
    end
  end

endmodule
