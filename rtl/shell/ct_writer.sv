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
  input  logic        claim_granted,
  input  logic        claim_half,
  output logic        finish,
  output logic        finish_invalid,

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

  typedef enum logic [1:0] {SEEK, HEADER, SAMPLES, SKIP} state_t;

  state_t      state;
  logic        active;
  logic        half;
  logic        invalid;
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
  logic        continues;
  logic        pulse_complete;

  assign start          = in_word[37];
  assign is_header      = in_word[36];
  assign word_dwell     = in_word[35:20];
  assign word_pulse     = in_word[19:14];
  assign word_length_m1 = in_word[13:8];
  assign continues      = active && !in_lost && word_dwell == dwell &&
                          word_pulse == pulse + 1'b1 && word_length_m1 == length_m1;
  assign pulse_complete = stream == 2'd3 && gate == gates_m1;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // A sample waits for its SRAM slot. Every other word, and every word while
  // the writer is in reset or has no half, is taken at once.
  logic sample_now;

  assign sample_now = in_valid && state == SAMPLES && !start && !is_header;
  assign in_ready   = !rst && (!sample_now || sram_ready);
  assign claim      = !rst && !in_reset && in_valid && start && word_pulse == 6'd0;

  always_comb begin
    sram_valid   = sample_now;
    sram_address = {half, stream, gate, pulse};
    sram_data    = in_word[35:0];
  end

  // ==========================================================================
  // Pulse sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    finish         <= 1'b0;
    finish_invalid <= 1'b0;
    header_write   <= 1'b0;
    ts_valid       <= 1'b0;
    ts_pulse_end   <= 1'b0;

    if (rst || in_reset) begin
      // A dwell cut by a reset is handed on as invalid
      if (!rst && active) begin
        finish         <= 1'b1;
        finish_invalid <= 1'b1;
      end
      state   <= SEEK;
      active  <= 1'b0;
      invalid <= 1'b0;
      if (rst)
        status_partial_pulses <= '0;
      else if (state == HEADER || state == SAMPLES)
        status_partial_pulses <= status_partial_pulses + 1'b1;
    end else if (in_valid && in_ready) begin

      // A start word ends whatever came before it
      if (start) begin
        if (state == HEADER || state == SAMPLES)
          status_partial_pulses <= status_partial_pulses + 1'b1;

        if (word_pulse == 6'd0) begin
          if (active) begin
            finish         <= 1'b1;
            finish_invalid <= 1'b1;
          end
          active  <= claim_granted;
          half    <= claim_half;
          invalid <= 1'b0;
          dwell   <= word_dwell;
          length_m1 <= word_length_m1;
          pulse   <= 6'd0;
          state   <= claim_granted ? HEADER : SEEK;
        end else if (continues) begin
          pulse <= word_pulse;
          invalid <= invalid | (state != SEEK);
          state <= HEADER;
        end else begin
          // Out of sequence: the dwell keeps its half but loses its validity
          invalid <= 1'b1;
          pulse   <= word_pulse;
          state   <= active && word_dwell == dwell ? HEADER : SKIP;
        end
        header_word <= 2'd1;
        stream      <= 2'd0;
        gate        <= '0;
        if (word_pulse == 6'd0 ? claim_granted : (active && (continues || word_dwell == dwell))) begin
          header_write   <= 1'b1;
          header_address <= {word_pulse == 6'd0 ? claim_half : half, word_pulse, 2'd0};
          header_data    <= in_word[35:0];
        end

      end else begin
        case (state)

          HEADER:
            if (is_header) begin
              header_write   <= 1'b1;
              header_address <= {half, pulse, header_word};
              header_data    <= in_word[35:0];
              header_word    <= header_word + 1'b1;
              if (header_word == 2'd1) begin
                gates_m1 <= in_word[35:25];
                if (pulse != 6'd0 && in_word[35:25] != gates_m1)
                  invalid <= 1'b1;
              end
              if (header_word == 2'd3)
                state <= SAMPLES;
            end else begin
              invalid <= 1'b1;
              state   <= SKIP;
            end

          SAMPLES:
            if (is_header) begin
              invalid <= 1'b1;
              state   <= SKIP;
            end else begin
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
                if (pulse == length_m1) begin
                  finish         <= 1'b1;
                  finish_invalid <= invalid;
                  active         <= 1'b0;
                end
              end
            end

          default: ;

        endcase
      end
    end
  end

endmodule
