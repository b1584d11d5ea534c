// ============================================================================
// fifo_sample.sv : recohered stream into the back-end domain
// ============================================================================

// The sample side is never stalled. When the FIFO is full the rest of the
// pulse is dropped, and the next pulse start that is written carries the
// lost flag (bit 38), so the corner turn sees that the pulse before it was
// cut. Words that arrive outside an accepted pulse, for instance after a
// reset in mid-pulse, are dropped the same way.

module fifo_sample (
  input  logic        sample_clk,
  input  logic        rst_sample,
  input  logic        rc_valid,
  input  logic [37:0] rc_word,
  output logic [15:0] status_overflow_pulses,

  input  logic        backend_clk,
  input  logic        rst_backend,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [37:0] out_word,
  output logic        out_lost,
  output logic        out_in_reset
);

  logic        write_valid;
  logic        write_ready;
  logic [38:0] write_data;
  logic        write_in_reset;
  logic        in_pulse;
  logic        lost;
  logic        pulse_start;

  // ==========================================================================
  // Pulse-level admission
  // ==========================================================================

  assign pulse_start = rc_word[37];
  assign write_valid = rc_valid && write_ready && (pulse_start || in_pulse);
  assign write_data  = {lost && pulse_start, rc_word};

  always_ff @(posedge sample_clk) begin
    if (write_in_reset) begin
      in_pulse <= 1'b0;
      lost     <= 1'b1;
    end else if (rc_valid) begin
      if (write_ready && (pulse_start || in_pulse)) begin
        in_pulse <= 1'b1;
        if (pulse_start)
          lost <= 1'b0;
      end else begin
        in_pulse <= 1'b0;
        lost     <= 1'b1;
      end
    end

    if (rst_sample)
      status_overflow_pulses <= '0;
    else if (rc_valid && !write_ready && !write_in_reset && (pulse_start || in_pulse))
      status_overflow_pulses <= status_overflow_pulses + 1'b1;
  end

  // ==========================================================================
  // Crossing
  // ==========================================================================

  fifo_async #(
    .WIDTH         (39),
    .ADDRESS_WIDTH (9)
  ) crossing (
    .wr_clk      (sample_clk),
    .wr_rst      (rst_sample),
    .wr_valid    (write_valid),
    .wr_ready    (write_ready),
    .wr_data     (write_data),
    .wr_free     (),
    .wr_in_reset (write_in_reset),
    .rd_clk      (backend_clk),
    .rd_rst      (rst_backend),
    .rd_valid    (out_valid),
    .rd_ready    (out_ready),
    .rd_data     ({out_lost, out_word}),
    .rd_level    (),
    .rd_in_reset (out_in_reset)
  );

endmodule
