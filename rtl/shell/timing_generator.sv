// ============================================================================
// timing_generator.sv : PRT, dwell framing and trigger outputs
// ============================================================================

module timing_generator
  import rsp_pkg::*;
#(
  parameter int TRIGGERS = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // live settings
  input  logic                   run,
  input  sample_settings_t       next_settings,
  input  logic [TRIGGERS-1:0]    next_trigger_enable,
  input  logic [TRIGGERS-1:0]    next_trigger_invert,
  input  logic [TRIGGERS*20-1:0] next_trigger_delay,
  input  logic [TRIGGERS*16-1:0] next_trigger_width,
  input  logic [15:0]            azimuth,
  input  logic [15:0]            elevation,

  // settings in force and framing
  output logic                   pulse_trigger,
  output logic                   dwell_start,
  output sample_settings_t       settings,
  output logic [15:0]            dwell_number,
  output logic [5:0]             pulse_number,
  output logic [15:0]            pulse_azimuth,
  output logic [15:0]            pulse_elevation,
  output logic                   running,
  output logic [19:0]            prt_count,

  output logic [TRIGGERS-1:0]    trigger_out
);

  // ==========================================================================
  // Settings check at the latch
  // ==========================================================================

  // PRT, dwell length and decimation are raised into their legal ranges so
  // that a bad write can never stop the PRT counter or the filters.
  function automatic sample_settings_t legal(input sample_settings_t s);
    sample_settings_t r;
    r = s;
    if (s.prt < 20'd16)             r.prt             = 20'd16;
    if (s.dwell_length_m1 < 6'd15)  r.dwell_length_m1 = 6'd15;
    if (s.decimation < 5'd10)       r.decimation      = 5'd10;
    return r;
  endfunction

  logic [TRIGGERS-1:0]    trigger_enable;
  logic [TRIGGERS*21-1:0] trigger_start;
  logic [TRIGGERS*21-1:0] trigger_stop;
  logic                   dwell_first;
  logic [19:0]            count_before_last;
  logic                   last_count;
  logic                   last_pulse;
  sample_settings_t       checked;

  assign checked    = legal(next_settings);
  assign last_pulse = pulse_number == settings.dwell_length_m1;

  // ==========================================================================
  // PRT counter and framing
  // ==========================================================================

  // The end of the PRT is found one count ahead into a register, so the
  // compare does not sit in front of the wide clock enable of the latch.
  // A legal PRT is at least 16, so count 0 is never the last.
  always_ff @(posedge clk) begin
    pulse_trigger <= 1'b0;
    dwell_start   <= 1'b0;
    if (rst) begin
      running           <= 1'b0;
      prt_count         <= '0;
      last_count        <= 1'b0;
      count_before_last <= '0;
      pulse_number      <= '0;
      dwell_number      <= '0;
      dwell_first       <= 1'b1;
      settings          <= '0;
      trigger_enable    <= '0;
      trigger_start     <= '0;
      trigger_stop      <= '0;
      pulse_azimuth     <= '0;
      pulse_elevation   <= '0;
    end else if (!running || last_count) begin
      prt_count  <= '0;
      last_count <= 1'b0;
      if (!run) begin
        running <= 1'b0;
      end else begin
        running         <= 1'b1;
        pulse_trigger   <= 1'b1;
        pulse_azimuth   <= azimuth;
        pulse_elevation <= elevation;
        if (!running || last_pulse) begin
          dwell_start    <= 1'b1;
          settings          <= checked;
          count_before_last <= checked.prt - 20'd2;
          trigger_enable    <= next_trigger_enable;
          for (int i = 0; i < TRIGGERS; i++) begin
            trigger_start[21*i +: 21] <= {1'b0, next_trigger_delay[20*i +: 20]};
            trigger_stop[21*i +: 21]  <= {1'b0, next_trigger_delay[20*i +: 20]}
                                         + {5'd0, next_trigger_width[16*i +: 16]};
          end
          pulse_number   <= '0;
          dwell_first    <= 1'b0;
          if (!dwell_first) dwell_number <= dwell_number + 1'b1;
        end else begin
          pulse_number <= pulse_number + 1'b1;
        end
      end
    end else begin
      prt_count  <= prt_count + 1'b1;
      last_count <= prt_count == count_before_last;
    end
  end

  // ==========================================================================
  // Trigger outputs
  // ==========================================================================

  // An output rises delay + 1 cycles after the pulse_trigger cycle. The
  // polarity is static and applies at once, so an idle-high output is high
  // from the end of reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_out <= '0;
    end else begin
      for (int i = 0; i < TRIGGERS; i++) begin
        trigger_out[i] <= (running && trigger_enable[i] && {1'b0, prt_count} >= trigger_start[21*i +: 21]
                           && {1'b0, prt_count} < trigger_stop[21*i +: 21]) ^ next_trigger_invert[i];
      end
    end
  end

endmodule
