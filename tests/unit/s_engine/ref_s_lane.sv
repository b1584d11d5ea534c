// ============================================================================
// ref_s_lane.sv : behavioural lane for the testbench's own check
// ============================================================================

`timescale 1ns / 1ps

module rsp_s_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [2:0]  issue_context,
  input  logic [1:0]  issue_kind,
  input  logic        issue_inverse,
  input  logic        issue_trip,
  input  logic [5:0]  issue_length_m1,
  input  logic [3:0]  issue_a_bank,
  input  logic [5:0]  issue_a_shift,
  input  logic [63:0] issue_a_mask,
  input  logic        issue_a_live,
  input  logic        issue_a_zero,
  input  logic [3:0]  issue_b_bank,
  input  logic [5:0]  issue_b_shift,
  input  logic        issue_b_zero,
  input  logic [6:0]  issue_a_align,
  input  logic [6:0]  issue_b_align,
  input  logic [63:0] issue_out_mask,
  input  logic        issue_write_on,
  input  logic [3:0]  issue_write_bank,
  input  logic        issue_power_on,
  input  logic [1:0]  issue_power_row,
  input  logic        issue_dot_on,
  input  logic [3:0]  issue_dot_bank,
  input  logic [5:0]  issue_dot_shift,
  input  logic        issue_final_on,
  input  logic        issue_final_trip,
  input  logic [63:0] issue_final_keep,
  input  logic [47:0] issue_final_noise_h,
  input  logic [47:0] issue_final_noise_v,
  input  logic [3:0]  issue_tag,
  output logic        a_read_valid,
  output logic [3:0]  a_read_bank,
  output logic [8:0]  a_read_address,
  input  logic [84:0] a_read_data,
  output logic        b_read_valid,
  output logic [3:0]  b_read_bank,
  output logic [8:0]  b_read_address,
  input  logic [84:0] b_read_data,
  output logic        p_read_valid,
  output logic [3:0]  p_read_bank,
  output logic [8:0]  p_read_address,
  input  logic [84:0] p_read_data,
  output logic        w_write_valid,
  output logic [3:0]  w_write_bank,
  output logic [8:0]  w_write_address,
  output logic [84:0] w_write_data,
  output logic [8:0]  difference_address,
  input  logic [15:0] difference_data,
  output logic        power_valid,
  output logic [10:0] power_address,
  output logic [41:0] power_data,
  output logic        final_valid,
  output logic [3:0]  final_tag,
  output logic        final_trip,
  output logic [5:0]  final_bin,
  output logic [79:0] final_data,
  output logic        load_valid,
  output logic [47:0] load_h,
  output logic [47:0] load_v,
  output logic        done,
  output logic [2:0]  done_context,
  output logic [4:0]  done_length,
  output logic [47:0] done_dot_h,
  output logic [47:0] done_dot_v
);

  localparam int WRITE_DELAY = 109;

  `include "ref_arith.svh"

  // ==========================================================================
  // Pass records, four in flight at most
  // ==========================================================================

  typedef struct {
    logic [2:0]  context_id;
    logic [1:0]  kind, power_row;
    logic        inverse, trip, a_live, a_zero, b_zero, write_on, power_on, dot_on, final_on, final_trip;
    logic [5:0]  length_m1;
    logic [3:0]  a_bank, b_bank, write_bank, dot_bank;
    logic [5:0]  a_shift, b_shift, dot_shift;
    logic [63:0] a_mask, out_mask, final_keep;
    logic [6:0]  a_align, b_align;
    logic [47:0] noise_h, noise_v;
    logic [3:0]  tag;
  } fields_t;

  fields_t     pass_fields [4];
  logic [84:0] a_words [4][64], b_words [4][64], out_words [4][64];
  logic [15:0] codes [4][64];
  longint      taken [4];
  bit          ready [4];
  logic [4:0]  out_length [4];
  longint      dot [4][2];

  longint cycle = 0;
  int     read_slot = 0, read_index = 0, take_slot = 0;
  bit     reading = 1'b0;
  logic   taking;

  assign issue_ready = !rst && !reading;
  assign taking      = issue_valid && issue_ready;

  // ==========================================================================
  // Operand reads, word n at n, data two cycles later
  // ==========================================================================

  logic capture_valid [2];
  int   capture_slot [2], capture_index [2];

  always_comb begin
    automatic logic [2:0] context_id = taking ? issue_context : pass_fields[read_slot].context_id;
    automatic logic [1:0] kind = taking ? issue_kind : pass_fields[read_slot].kind;
    automatic int         index = taking ? 0 : read_index;
    a_read_valid       = (taking || reading) && kind != 2'd1;
    b_read_valid       = (taking || reading) && kind != 2'd0;
    a_read_bank        = taking ? issue_a_bank : pass_fields[read_slot].a_bank;
    b_read_bank        = taking ? issue_b_bank : pass_fields[read_slot].b_bank;
    a_read_address     = {context_id, 6'(index)};
    b_read_address     = {context_id, 6'(index)};
    difference_address = {context_id, 6'(index)};
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    capture_valid[0] <= taking || reading;
    capture_slot[0]  <= taking ? take_slot : read_slot;
    capture_index[0] <= taking ? 0 : read_index;
    capture_valid[1] <= capture_valid[0];
    capture_slot[1]  <= capture_slot[0];
    capture_index[1] <= capture_index[0];
    if (rst) begin
      reading <= 1'b0;
      for (int s = 0; s < 4; s++) ready[s] <= 1'b0;
    end else begin
      if (reading) read_index <= read_index + 1;
      if (reading && read_index == 63) reading <= 1'b0;
      if (taking) begin
        pass_fields[take_slot] <= '{issue_context, issue_kind, issue_power_row, issue_inverse, issue_trip,
                                    issue_a_live, issue_a_zero, issue_b_zero, issue_write_on, issue_power_on,
                                    issue_dot_on, issue_final_on, issue_final_trip, issue_length_m1,
                                    issue_a_bank, issue_b_bank, issue_write_bank, issue_dot_bank,
                                    issue_a_shift, issue_b_shift, issue_dot_shift, issue_a_mask,
                                    issue_out_mask, issue_final_keep, issue_a_align, issue_b_align,
                                    issue_final_noise_h, issue_final_noise_v, issue_tag};
        taken[take_slot] <= cycle;
        ready[take_slot] <= 1'b0;
        read_slot  <= take_slot;
        read_index <= 1;
        reading    <= 1'b1;
        take_slot  <= (take_slot + 1) % 4;
      end
      if (capture_valid[1]) begin
        automatic int s = capture_slot[1], n = capture_index[1];
        a_words[s][n] = a_read_data;
        b_words[s][n] = b_read_data;
        codes[s][n]   = difference_data;
        if (n == 63) begin
          compute(s);
          ready[s] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Pass arithmetic
  // ==========================================================================

  function automatic void compute(input int s);
    fields_t f = pass_fields[s];
    int      pulses = int'(f.length_m1) + 1;
    longint  x [4][64], first [4], second [4], value [4];
    longint  re [64], im [64];
    int      length = 0;

    // transform input
    for (int n = 0; n < 64; n++) begin
      for (int i = 0; i < 4; i++) begin
        first[i]  = shift_by(field_of(a_words[s][n], i), int'(signed'(f.a_shift)));
        second[i] = shift_by(field_of(b_words[s][n], i), int'(signed'(f.b_shift)));
      end
      if (f.kind == 2'd0 && !f.a_mask[n]) first = '{0, 0, 0, 0};
      if (f.a_live && n >= pulses) first = '{0, 0, 0, 0};
      if (f.kind == 2'd1 || f.kind == 2'd2) begin
        rotate(second[0], second[1], codes[s][n], f.trip);
        rotate(second[2], second[3], codes[s][n], f.trip);
        if (n >= pulses) second = '{0, 0, 0, 0};
      end
      for (int i = 0; i < 4; i++) begin
        case (f.kind)
          2'd0: value[i] = first[i];
          2'd1: value[i] = second[i];
          default: begin
            if (f.b_zero) value[i] = first[i];
            else if (f.a_zero) value[i] = -second[i];
            else value[i] = clip(align_by(first[i], int'(f.a_align)) - align_by(second[i], int'(f.b_align)),
                                 f.kind == 2'd2 ? 131071 : 65535);
          end
        endcase
      end
      if (f.kind == 2'd3) begin
        rotate(value[0], value[1], codes[s][n], f.trip);
        rotate(value[2], value[3], codes[s][n], f.trip);
        if (n >= pulses) value = '{0, 0, 0, 0};
      end
      for (int i = 0; i < 4; i++) x[i][n] = value[i];
    end

    // transforms, the inverse with I and Q swapped
    for (int pol = 0; pol < 2; pol++) begin
      for (int n = 0; n < 64; n++) begin
        re[n] = f.inverse ? x[2 * pol + 1][n] : x[2 * pol][n];
        im[n] = f.inverse ? x[2 * pol][n] : x[2 * pol + 1][n];
      end
      transform(re, im);
      for (int position = 0; position < 64; position++) begin
        x[2 * pol][bit_reverse(position)]     = f.inverse ? im[position] : re[position];
        x[2 * pol + 1][bit_reverse(position)] = f.inverse ? re[position] : im[position];
      end
    end

    // mask and words
    dot[s] = '{0, 0};
    for (int k = 0; k < 64; k++) begin
      for (int i = 0; i < 4; i++) value[i] = f.out_mask[k] ? x[i][k] : 0;
      out_words[s][k] = word_of(value);
      if (int'(out_words[s][k][84:80]) > length) length = int'(out_words[s][k][84:80]);
    end
    out_length[s] = 5'(length);
  endfunction

  // ==========================================================================
  // Outputs: dot word of k' at WRITE_DELAY - 8 + k', bin k' at
  // WRITE_DELAY + k', results at WRITE_DELAY + 5 + k', done 6 after
  // ==========================================================================

  function automatic longint square(input logic [84:0] word, input int pol);
    return field_of(word, 2 * pol) * field_of(word, 2 * pol) +
           field_of(word, 2 * pol + 1) * field_of(word, 2 * pol + 1);
  endfunction

  always_ff @(posedge clk) begin
    w_write_valid <= 1'b0;
    p_read_valid  <= 1'b0;
    power_valid   <= 1'b0;
    final_valid   <= 1'b0;
    load_valid    <= 1'b0;
    done          <= 1'b0;
    for (int s = 0; s < 4; s++)
      if (!rst && ready[s]) begin
        automatic fields_t f = pass_fields[s];
        automatic longint  offset = cycle + 1 - taken[s] - WRITE_DELAY;
        if (offset + 8 >= 0 && offset + 8 < 64) begin
          p_read_valid   <= f.dot_on;
          p_read_bank    <= f.dot_bank;
          p_read_address <= {f.context_id, 6'(bit_reverse(int'(offset + 8)))};
        end
        if (offset + 5 >= 0 && offset + 5 < 64 && f.dot_on) begin
          automatic int          bin = bit_reverse(int'(offset + 5));
          automatic logic [84:0] word = out_words[s][bin];
          automatic longint      p [4];
          for (int i = 0; i < 4; i++) p[i] = shift_by(field_of(p_read_data, i), int'(signed'(f.dot_shift)));
          dot[s][0] += p[0] * field_of(word, 0) + p[1] * field_of(word, 1);
          dot[s][1] += p[2] * field_of(word, 2) + p[3] * field_of(word, 3);
        end
        if (offset >= 0 && offset < 64) begin
          automatic int bin = bit_reverse(int'(offset));
          w_write_valid   <= f.write_on;
          w_write_bank    <= f.write_bank;
          w_write_address <= {f.context_id, 6'(bin)};
          w_write_data    <= out_words[s][bin];
        end
        if (offset - 5 >= 0 && offset - 5 < 64) begin
          automatic int          bin = bit_reverse(int'(offset - 5));
          automatic logic [84:0] word = out_words[s][bin];
          power_valid   <= f.power_on;
          power_address <= {f.context_id, f.power_row, 6'(bin)};
          power_data    <= 42'(square(word, 0) + square(word, 1));
          final_valid   <= f.final_on;
          load_valid    <= f.final_on;
          final_tag     <= f.tag;
          final_trip    <= f.final_trip;
          final_bin     <= 6'(bin);
          final_data    <= word[79:0];
          load_h        <= f.final_keep[bin] ? 48'(4 * square(word, 0)) : f.noise_h;
          load_v        <= f.final_keep[bin] ? 48'(4 * square(word, 1)) : f.noise_v;
        end
        if (offset == 69) begin
          done         <= 1'b1;
          done_context <= f.context_id;
          done_length  <= out_length[s];
          done_dot_h   <= f.dot_on ? 48'(dot[s][0]) : '0;
          done_dot_v   <= f.dot_on ? 48'(dot[s][1]) : '0;
        end
      end
  end

endmodule
