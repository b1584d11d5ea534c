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

  logic [140:0] queue [DEPTH];
  logic [2:0]   write_pointer, read_pointer;
  logic [3:0]   level;
  logic         push_pair, pop;

  assign push_pair = gate_done && level <= 4'(DEPTH - 2);
  assign pop       = pr_valid && pr_ready;

  always_ff @(posedge clk) begin
    if (push_pair) begin
      queue[write_pointer]        <= {1'b0, gate, 1'b0, fields[0]};
      queue[write_pointer + 3'd1] <= {1'b1, gate, last_gate, fields[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
      records_sent  <= '0;
      records_lost  <= '0;
    end else begin
      if (push_pair) write_pointer <= write_pointer + 3'd2;
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        records_sent <= records_sent + 32'd1;
      end
      level <= level + (push_pair ? 4'd2 : 4'd0) - (pop ? 4'd1 : 4'd0);
      if (gate_done && !push_pair && records_lost < 16'hFFFE) records_lost <= records_lost + 16'd2;
    end
  end

  // nothing is offered in reset
  assign pr_valid = !rst && level != '0;
  assign {pr_trip, pr_gate, pr_last, pr_field} = queue[read_pointer];

endmodule
