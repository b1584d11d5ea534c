// ============================================================================
// rsp_s_output.sv : product records onto the formatter stream
// ============================================================================

module rsp_s_output (
  input  logic              clk,
  input  logic              rst,

  // both records of one gate from the moments unit
  input  logic              gate_done,
  input  logic [10:0]       gate,
  input  logic              last_gate,
  input  logic [1:0][127:0] fields,

  // a gate that leaves the core without records
  input  logic              gate_dropped,

  // dwell ends from the intake
  input  logic              end_valid,
  input  logic              end_needed,
  input  logic [10:0]       end_gate,
  input  logic [5:0]        end_position,
  output logic              end_room,

  // formatter stream
  output logic              pr_valid,
  input  logic              pr_ready,
  output logic              pr_trip,
  output logic [10:0]       pr_gate,
  output logic              pr_last,
  output logic [127:0]      pr_field,

  // status
  output logic [31:0]       records_sent,
  output logic [15:0]       records_lost
);

  // Eight entries hold four gates. Gates end at most once in 2,240 cycles,
  // so the queue only fills when the formatter stalls for three slots, and
  // then the new records are counted and dropped rather than stalling the
  // core.
  localparam int DEPTH = 8;

  logic [2:0]   write_pointer, read_pointer;
  logic [3:0]   level;
  logic         push_pair, push_end, pop;

  // ==========================================================================
  // Dwell ends in gate order
  // ==========================================================================

  // Every dwell-end marker leaves an entry holding the count of gates
  // completed before it. The entry is due when that many gates have left
  // the core, and then sends the two records of the dwell's next gate with
  // every field zero and pr_last on trip 2, when the dwell's last gate never
  // completed or the records of that gate were dropped. Counts are 6 bits,
  // so a due entry stays due while up to 31 more gates leave.
  logic [23:0] end_entry [16];
  logic [3:0]  end_write, end_read;
  logic [4:0]  end_count;
  logic [23:0] end_head;
  logic [5:0]  gates_left;
  logic [5:0]  head_wait;
  logic        head_early;
  logic        head_due, head_send, end_pop;
  logic        dropped [64];
  logic [5:0]  head_last;

  // Gates leave one at a time, a late gate at the start of a moments
  // program and a processed gate at its end, so one write port serves both.
  always_ff @(posedge clk) begin
    if (gate_done || gate_dropped) dropped[gates_left] <= gate_dropped || !push_pair;
  end

  // the position of the dwell's last gate is stored too, off the path to push_end
  always_ff @(posedge clk) begin
    if (end_valid) end_entry[end_write] <= {end_position - 6'd1, end_needed, end_gate, end_position};
  end

  assign end_head  = end_entry[end_read];
  assign head_wait = gates_left - end_head[5:0];
  assign head_early = head_wait >= 6'd32;
  assign head_last  = end_head[23:18];
  assign head_due  = end_count != '0 && !head_early;
  assign head_send = head_due && (end_head[17] || dropped[head_last]);
  assign push_end  = head_send && level <= 4'(DEPTH - 2);
  assign end_pop   = head_due && (!head_send || push_end);

  // a gate behind a due end record waits for it, so it is dropped
  assign push_pair = gate_done && level <= 4'(DEPTH - 2) && !head_send;
  assign pop       = pr_valid && pr_ready;

  // ==========================================================================
  // Record queue in block RAM
  // ==========================================================================

  // Records are written as pairs, trip 1 at an even entry and trip 2 at the
  // odd one after it, so each trip has a table of its own and the pair's
  // gate, last flag and end flag are kept once. End records are written like
  // a gate and their fields are cleared on the way out.
  localparam int PAIRS = DEPTH / 2;

  (* ram_style = "block", no_rw_check *) logic [127:0] trip_1_field [PAIRS];
  (* ram_style = "block", no_rw_check *) logic [127:0] trip_2_field [PAIRS];
  (* ram_style = "distributed" *)         logic [12:0]  pair_tag [PAIRS];
  logic [10:0]  pair_gate;
  logic [1:0]   write_pair, read_pair;
  logic [2:0]   read_next;
  logic [12:0]  read_tag;
  logic [127:0] trip_1_read, trip_2_read, trip_1_bypass, stored_field;
  logic         bypass;

  assign pair_gate  = push_end ? end_head[16:6] : gate;
  assign write_pair = write_pointer[2:1];
  assign read_pair  = read_pointer[2:1];
  assign read_next  = rst ? '0 : read_pointer + 3'(pop);

  always_ff @(posedge clk) begin
    if (push_pair || push_end) begin
      trip_1_field[write_pair] <= fields[0];
      trip_2_field[write_pair] <= fields[1];
      pair_tag[write_pair]     <= {push_end, last_gate || push_end, pair_gate};
    end
  end

  // The fields are read at the next read pointer. A trip-1 record written in
  // the cycle before is not yet in the RAM's read, so it comes from a copy.
  // A trip-2 record is read at least a cycle after its write.
  always_ff @(posedge clk) begin
    trip_1_read <= trip_1_field[read_next[2:1]];
    trip_2_read <= trip_2_field[read_next[2:1]];
    bypass      <= (push_pair || push_end) && write_pair == read_next[2:1];
    if (push_pair || push_end) trip_1_bypass <= fields[0];
  end

`ifndef SYNTHESIS
  // The field RAMs have no collision logic. A trip-2 read is taken by the
  // formatter in the next cycle when that record is popped.
  logic trip_2_hit;

  always_ff @(posedge clk) begin
    trip_2_hit <= (push_pair || push_end) && write_pair == read_next[2:1] && read_next[0];
    if (!rst && trip_2_hit && pop && read_pointer[0] && !read_tag[12])
      $error("trip-2 record of pair %0d read in the cycle it is written", read_pair);
  end
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
      records_sent  <= '0;
      records_lost  <= '0;
      end_write     <= '0;
      end_read      <= '0;
      end_count     <= '0;
      end_room      <= 1'b0;
      gates_left    <= '0;
    end else begin
      if (push_pair || push_end) write_pointer <= write_pointer + 3'd2;
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        records_sent <= records_sent + 32'd1;
      end
      level <= level + (push_pair || push_end ? 4'd2 : 4'd0) - (pop ? 4'd1 : 4'd0);
      if (gate_done && !push_pair && records_lost < 16'hFFFE) records_lost <= records_lost + 16'd2;

      // end entries, with room kept for the two that may be in flight
      if (end_valid) end_write <= end_write + 1'b1;
      if (end_pop)   end_read  <= end_read + 1'b1;
      end_count <= end_count + 5'(end_valid) - 5'(end_pop);
      end_room  <= end_count < 5'd13;
      gates_left <= gates_left + 6'(gate_done || gate_dropped);
    end
  end

  // nothing is offered in reset
  assign pr_valid = !rst && level != '0;
  assign read_tag     = pair_tag[read_pair];
  assign stored_field = read_pointer[0] ? trip_2_read : bypass ? trip_1_bypass : trip_1_read;
  assign pr_trip      = read_pointer[0];
  assign pr_gate      = read_tag[10:0];
  assign pr_last      = read_pointer[0] && read_tag[11];
  assign pr_field     = read_tag[12] ? '0 : stored_field;

endmodule
