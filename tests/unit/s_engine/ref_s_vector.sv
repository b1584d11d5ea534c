// ============================================================================
// ref_s_vector.sv : behavioural vector unit for the testbench's own check
// ============================================================================

`timescale 1ns / 1ps

module rsp_s_vector (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [2:0]  issue_context,
  input  logic [1:0]  issue_kind,
  input  logic        issue_trip,
  input  logic        issue_gate_bank,
  input  logic [1:0]  issue_window,
  input  logic [5:0]  issue_length_m1,
  input  logic [4:0]  issue_window_shift,
  input  logic [3:0]  issue_a_bank,
  input  logic [5:0]  issue_a_shift,
  input  logic        issue_a_zero,
  input  logic [3:0]  issue_b_bank,
  input  logic [5:0]  issue_b_shift,
  input  logic [17:0] issue_scale_h,
  input  logic [17:0] issue_scale_v,
  input  logic [6:0]  issue_row_align_h,
  input  logic [6:0]  issue_row_align_v,
  input  logic        issue_b_zero,
  input  logic [6:0]  issue_a_align,
  input  logic [6:0]  issue_b_align,
  input  logic        issue_subtract,
  input  logic [63:0] issue_mask,
  input  logic        issue_dot_on,
  input  logic [3:0]  issue_write_bank,
  output logic        a_read_valid,
  output logic [3:0]  a_read_bank,
  output logic [8:0]  a_read_address,
  input  logic [84:0] a_read_data,
  output logic        b_read_valid,
  output logic [3:0]  b_read_bank,
  output logic [8:0]  b_read_address,
  input  logic [84:0] b_read_data,
  output logic        w_write_valid,
  output logic [3:0]  w_write_bank,
  output logic [8:0]  w_write_address,
  output logic [84:0] w_write_data,
  output logic [7:0]  h_read_address,
  input  logic [35:0] h_read_data,
  output logic [7:0]  v_read_address,
  input  logic [35:0] v_read_data,
  output logic        done,
  output logic [2:0]  done_context,
  output logic [4:0]  done_length,
  output logic [47:0] done_dot_h,
  output logic [47:0] done_dot_v,
  output logic [23:0] done_energy_q16,
  output logic [23:0] done_lag_q16
);

  localparam int WRITE_DELAY = 28;

  `include "ref_arith.svh"

  logic [17:0] rect_table [64], hamming_table [64], blackman_table [64];

  initial begin
    $readmemh("rtl/tables/s_window_rect.hex", rect_table);
    $readmemh("rtl/tables/s_window_hamming.hex", hamming_table);
    $readmemh("rtl/tables/s_window_blackman.hex", blackman_table);
  end

  // ==========================================================================
  // Pass records, four in flight at most
  // ==========================================================================

  typedef struct {
    logic [2:0]  context_id;
    logic [1:0]  kind, window;
    logic        trip, gate_bank, a_zero, b_zero, subtract, dot_on;
    logic [5:0]  length_m1, a_shift, b_shift;
    logic [4:0]  window_shift;
    logic [3:0]  a_bank, b_bank, write_bank;
    logic [17:0] scale_h, scale_v;
    logic [6:0]  row_align_h, row_align_v, a_align, b_align;
    logic [63:0] mask;
  } fields_t;

  fields_t     pass_fields [4];
  logic [84:0] a_words [4][64], b_words [4][64], out_words [4][64];
  longint      weight [4][64];
  longint      taken [4];
  bit          ready [4];
  int          out_length [4];
  longint      dot [4][2], sums [4][2];

  longint cycle = 0;
  int     read_slot = 0, read_index = 0, take_slot = 0, buffer_slot = 0, buffer_index = 0;
  bit     reading = 1'b0, buffering = 1'b0;

  assign issue_ready = !rst && !reading;

  // ==========================================================================
  // Reads: word n at n + 1, gate buffer seven cycles later, data two after
  // ==========================================================================

  logic capture_valid [2], sample_valid [2];
  int   capture_slot [2], capture_index [2], sample_slot [2], sample_index [2];

  always_comb begin
    automatic fields_t f = pass_fields[read_slot];
    automatic fields_t g = pass_fields[buffer_slot];
    a_read_valid   = reading && f.kind != 2'd0;
    b_read_valid   = reading && f.kind == 2'd1;
    a_read_bank    = f.a_bank;
    b_read_bank    = f.b_bank;
    a_read_address = {f.context_id, 6'(read_index)};
    b_read_address = {f.context_id, 6'(read_index)};
    h_read_address = {g.gate_bank, g.trip, 6'(buffer_index)};
    v_read_address = {g.gate_bank, g.trip, 6'(buffer_index)};
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    capture_valid[0] <= reading;
    capture_slot[0]  <= read_slot;
    capture_index[0] <= read_index;
    capture_valid[1] <= capture_valid[0];
    capture_slot[1]  <= capture_slot[0];
    capture_index[1] <= capture_index[0];
    sample_valid[0]  <= buffering;
    sample_slot[0]   <= buffer_slot;
    sample_index[0]  <= buffer_index;
    sample_valid[1]  <= sample_valid[0];
    sample_slot[1]   <= sample_slot[0];
    sample_index[1]  <= sample_index[0];
    if (rst) begin
      reading   <= 1'b0;
      buffering <= 1'b0;
      for (int s = 0; s < 4; s++) ready[s] <= 1'b0;
    end else begin
      if (reading) read_index <= read_index + 1;
      if (reading && read_index == 63) reading <= 1'b0;
      if (buffering) buffer_index <= buffer_index + 1;
      if (buffering && buffer_index == 63) buffering <= 1'b0;
      for (int s = 0; s < 4; s++)
        if (ready[s] && cycle + 1 - taken[s] == 8 && pass_fields[s].kind == 2'd0) begin
          buffer_slot  <= s;
          buffer_index <= 0;
          buffering    <= 1'b1;
        end
      if (issue_valid && issue_ready) begin
        pass_fields[take_slot] <= '{issue_context, issue_kind, issue_window, issue_trip, issue_gate_bank,
                                    issue_a_zero, issue_b_zero, issue_subtract, issue_dot_on, issue_length_m1,
                                    issue_a_shift, issue_b_shift, issue_window_shift, issue_a_bank,
                                    issue_b_bank, issue_write_bank, issue_scale_h, issue_scale_v,
                                    issue_row_align_h, issue_row_align_v, issue_a_align, issue_b_align,
                                    issue_mask};
        start_pass(take_slot, int'(issue_window), int'(issue_length_m1) + 1);
        taken[take_slot] <= cycle;
        ready[take_slot] <= 1'b1;
        read_slot  <= take_slot;
        read_index <= 0;
        reading    <= 1'b1;
        take_slot  <= (take_slot + 1) % 4;
      end
      if (capture_valid[1]) begin
        automatic int s = capture_slot[1], n = capture_index[1];
        a_words[s][n] = a_read_data;
        b_words[s][n] = b_read_data;
        if (pass_fields[s].kind != 2'd0) compute_word(s, n, '0, '0);
      end
      if (sample_valid[1]) compute_word(sample_slot[1], sample_index[1], h_read_data, v_read_data);
    end
  end

  // ==========================================================================
  // Pass arithmetic, one word at a time
  // ==========================================================================

  function automatic longint divide(input longint numerator, input longint denominator, input int width);
    longint limit = (64'sd1 <<< width) - 1;
    longint quotient;
    if (denominator == 0) return limit;
    quotient = ((2 * numerator) / denominator + 1) >>> 1;
    return quotient > limit ? limit : quotient;
  endfunction

  function automatic void start_pass(input int s, input int window, input int pulses);
    longint guard [65];
    for (int n = 0; n < 64; n++)
      guard[n] = longint'(window == 0 ? rect_table[n] : window == 1 ? hamming_table[n] : blackman_table[n]);
    guard[64] = guard[63];
    for (int n = 0; n < 64; n++) begin
      if (pulses == 64) weight[s][n] = guard[n];
      else if (n >= pulses) weight[s][n] = 0;
      else begin
        longint position = divide(n * 63 * 1024, pulses - 1, 16);
        int     index = int'(position >>> 10);
        weight[s][n] = guard[index] + round_shift((guard[index + 1] - guard[index]) * (position & 1023), 10);
      end
    end
    sums[s] = '{0, 0};
    for (int n = 0; n < 64; n++) begin
      sums[s][0] += weight[s][n] * weight[s][n];
      if (n < 63) sums[s][1] += weight[s][n] * weight[s][n + 1];
    end
    sums[s][0] = round_shift(sums[s][0], 18);
    sums[s][1] = round_shift(sums[s][1], 18);
    dot[s]        = '{0, 0};
    out_length[s] = 0;
  endfunction

  function automatic void compute_word(input int s, input int n, input logic [35:0] h, input logic [35:0] v);
    fields_t     f = pass_fields[s];
    longint      value [4], first [4], second [4], scale [2], align [2];
    logic [35:0] sample [2];
    scale  = '{longint'(f.scale_h), longint'(f.scale_v)};
    align  = '{longint'(f.row_align_h), longint'(f.row_align_v)};
    sample = '{h, v};
    for (int i = 0; i < 4; i++) begin
      first[i]  = shift_by(field_of(a_words[s][n], i), int'(signed'(f.a_shift)));
      second[i] = shift_by(field_of(b_words[s][n], i), int'(signed'(f.b_shift)));
      second[i] = scale[i / 2] == 0 ? 0 : align_by(round_shift(second[i] * scale[i / 2], 18), int'(align[i / 2]));
    end
    for (int i = 0; i < 4; i++) begin
      case (f.kind)
        2'd0: begin
          longint x = longint'(signed'(i % 2 == 0 ? sample[i / 2][35:18] : sample[i / 2][17:0]));
          value[i] = round_shift(x * weight[s][n], 17 - int'(f.window_shift));
        end
        2'd1: begin
          if (f.b_zero) value[i] = first[i];
          else if (f.a_zero) value[i] = f.subtract ? -second[i] : second[i];
          else if (f.subtract)
            value[i] = clip(align_by(first[i], int'(f.a_align)) - align_by(second[i], int'(f.b_align)), 131071);
          else value[i] = clip(align_by(first[i], int'(f.a_align)) + align_by(second[i], int'(f.b_align)), 131071);
        end
        2'd2: value[i] = first[i];
        default: value[i] = f.mask[n] ? field_of(a_words[s][n], i) : 0;
      endcase
    end
    out_words[s][n] = word_of(value);
    if (f.kind == 2'd3 && f.mask[n] && int'(a_words[s][n][84:80]) > out_length[s])
      out_length[s] = int'(a_words[s][n][84:80]);
    if (f.kind != 2'd3 && int'(out_words[s][n][84:80]) > out_length[s])
      out_length[s] = int'(out_words[s][n][84:80]);
    dot[s][0] += value[0] * value[0] + value[1] * value[1];
    dot[s][1] += value[2] * value[2] + value[3] * value[3];
  endfunction

  // ==========================================================================
  // Outputs: word n at WRITE_DELAY + n, done 96 cycles after the taking
  // ==========================================================================

  always_ff @(posedge clk) begin
    w_write_valid <= 1'b0;
    done          <= 1'b0;
    for (int s = 0; s < 4; s++)
      if (!rst && ready[s]) begin
        automatic fields_t f = pass_fields[s];
        automatic longint  offset = cycle + 1 - taken[s] - WRITE_DELAY;
        automatic bit      forms_dot = f.kind == 2'd2 || (f.kind == 2'd1 && f.dot_on);
        if (offset >= 0 && offset < 64) begin
          w_write_valid   <= f.kind != 2'd3;
          w_write_bank    <= f.write_bank;
          w_write_address <= {f.context_id, 6'(offset)};
          w_write_data    <= out_words[s][offset];
        end
        if (offset == 68) begin
          done            <= 1'b1;
          done_context    <= f.context_id;
          done_length     <= 5'(out_length[s]);
          done_dot_h      <= forms_dot ? 48'(dot[s][0]) : '0;
          done_dot_v      <= forms_dot ? 48'(dot[s][1]) : '0;
          done_energy_q16 <= f.kind == 2'd0 ? 24'(sums[s][0]) : '0;
          done_lag_q16    <= f.kind == 2'd0 ? 24'(sums[s][1]) : '0;
        end
      end
  end

endmodule
