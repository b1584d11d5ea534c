// ============================================================================
// fmt_series.sv : recohered time series into UDP packets
// ============================================================================

// The tap is never stalled. A packet that does not fit in the FIFO is
// aborted and counted, and the words that would have filled it are skipped,
// so packet boundaries do not depend on the FIFO state.

module fmt_series #(
  parameter int MAX_WORDS = 288
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          enable,
  input  logic [3:0]    stream_mask,
  input  logic [10:0]   gate_first,
  input  logic [10:0]   gate_last,

  input  logic          ts_valid,
  input  logic [35:0]   ts_word,
  input  logic [1:0]    ts_stream,
  input  logic [10:0]   ts_gate,
  input  logic [5:0]    ts_pulse,
  input  logic [15:0]   ts_dwell,
  input  logic          ts_pulse_end,

  output logic          wr_valid,
  input  logic          wr_ready,
  output logic [35:0]   wr_data,
  output logic          wr_commit,
  output logic          wr_abort,
  output logic [143:0]  wr_info,
  input  logic          wr_info_ready,

  output logic [15:0]   status_dropped
);

  localparam logic [15:0] PACKET_TYPE = 16'h5453;

  // ==========================================================================
  // Selection, settings held for a whole pulse
  // ==========================================================================

  // A pulse starts at any tapped word whose dwell or pulse differs from the
  // word before it. The pulse start is found in one register stage and the
  // selection made in the next, and the packet stage below works on its
  // result.
  logic        tracking;
  logic [15:0] last_dwell;
  logic [5:0]  last_pulse;

  logic        entry_valid, entry_new, entry_pulse_end;
  logic [35:0] entry_word;
  logic [1:0]  entry_stream;
  logic [10:0] entry_gate;
  logic [5:0]  entry_pulse;
  logic [15:0] entry_dwell;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracking    <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= ts_valid;
      if (ts_valid) begin
        tracking   <= 1'b1;
        last_dwell <= ts_dwell;
        last_pulse <= ts_pulse;
      end
    end
    entry_new       <= !tracking || ts_dwell != last_dwell || ts_pulse != last_pulse;
    entry_word      <= ts_word;
    entry_stream    <= ts_stream;
    entry_gate      <= ts_gate;
    entry_pulse     <= ts_pulse;
    entry_dwell     <= ts_dwell;
    entry_pulse_end <= ts_pulse_end;
  end

  logic        held_enable;
  logic [3:0]  held_mask;
  logic [10:0] held_first, held_last;
  logic        use_enable;
  logic [3:0]  use_mask;
  logic [10:0] use_first, use_last;

  assign use_enable = entry_new ? enable      : held_enable;
  assign use_mask   = entry_new ? stream_mask : held_mask;
  assign use_first  = entry_new ? gate_first  : held_first;
  assign use_last   = entry_new ? gate_last   : held_last;

  logic        tap_valid, new_pulse, selected, tap_pulse_end;
  logic [35:0] tap_word;
  logic [10:0] tap_gate;
  logic [5:0]  tap_pulse;
  logic [15:0] tap_dwell;
  logic [3:0]  tap_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      selected  <= 1'b0;
    end else begin
      tap_valid <= entry_valid;
      selected  <= entry_valid && use_enable && use_mask[entry_stream] &&
                   entry_gate >= use_first && entry_gate <= use_last;
      if (entry_valid && entry_new) begin
        held_enable <= enable;
        held_mask   <= stream_mask;
        held_first  <= gate_first;
        held_last   <= gate_last;
      end
    end
    new_pulse     <= entry_new;
    tap_word      <= entry_word;
    tap_gate      <= entry_gate;
    tap_pulse     <= entry_pulse;
    tap_dwell     <= entry_dwell;
    tap_pulse_end <= entry_pulse_end;
    tap_mask      <= use_mask;
  end

  // ==========================================================================
  // Packets
  // ==========================================================================

  logic        open;
  logic        failed;
  logic        pending_close;
  logic        close_now;
  logic        extend;
  logic [8:0]  count, count_next;
  logic [10:0] packet_gate;
  logic [15:0] packet_dwell;
  logic [5:0]  packet_pulse;
  logic [3:0]  packet_mask;
  logic [15:0] sequence_number;

  assign close_now  = open && (pending_close || (tap_valid && new_pulse));
  assign extend       = selected && open && !close_now;
  assign count_next = extend ? count + 1'b1 : 9'd1;

  always_comb begin
    wr_valid  = selected && !(extend && failed);
    wr_data   = tap_word;
    wr_commit = close_now && !failed && wr_info_ready;
    wr_abort  = close_now && !(!failed && wr_info_ready);
    wr_info   = {PACKET_TYPE, packet_dwell, 2'b00, packet_pulse, 4'h0, packet_mask,
                 5'd0, packet_gate, 7'd0, count, status_dropped, 16'd0,
                 sequence_number, 7'd0, count};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open            <= 1'b0;
      failed          <= 1'b0;
      pending_close   <= 1'b0;
      count           <= '0;
      sequence_number <= '0;
      status_dropped  <= '0;
    end else begin
      if (close_now) begin
        open            <= 1'b0;
        pending_close   <= 1'b0;
        sequence_number <= sequence_number + 1'b1;
        if (wr_abort)
          status_dropped <= status_dropped + 1'b1;
      end

      if (selected) begin
        open   <= 1'b1;
        count  <= count_next;
        failed <= (extend && failed) || !wr_ready;
        if (!extend) begin
          packet_gate  <= tap_gate;
          packet_dwell <= tap_dwell;
          packet_pulse <= tap_pulse;
          packet_mask  <= tap_mask;
        end
        pending_close <= count_next == 9'(MAX_WORDS) || tap_pulse_end;
      end else if (tap_valid && tap_pulse_end && open && !close_now) begin
        pending_close <= 1'b1;
      end
    end
  end

endmodule
