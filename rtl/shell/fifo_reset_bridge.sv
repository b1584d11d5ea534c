// ============================================================================
// fifo_reset_bridge.sv : joint reset of a two-domain crossing
// ============================================================================

// A reset on either side holds both sides in reset, and a side leaves reset
// only after the other side has acknowledged, so a one-cycle reset in a fast
// domain is never missed by a slow one. The synchronizers are not reset
// because they carry the state of the other domain. The acknowledge leaves
// two cycles after the side's own pointers are cleared, so the cleared
// pointer, synchronized and converted to binary, reaches the far side before
// the far side can leave reset.

module fifo_reset_bridge (
  input  logic a_clk,
  input  logic a_rst,
  input  logic b_clk,
  input  logic b_rst,
  output logic a_in_reset,
  output logic b_in_reset
);

  logic       a_request = 1'b1;
  logic [1:0] a_seen    = '0;
  logic       a_ack     = 1'b0;
  logic       a_hold    = 1'b1;
  logic       b_request = 1'b1;
  logic [1:0] b_seen    = '0;
  logic       b_ack     = 1'b0;
  logic       b_hold    = 1'b1;
  logic [1:0] b_request_at_a = '0;
  logic [1:0] b_ack_at_a     = '0;
  logic [1:0] a_request_at_b = '0;
  logic [1:0] a_ack_at_b     = '0;

  // ==========================================================================
  // Side A
  // ==========================================================================

  always_ff @(posedge a_clk) begin
    b_request_at_a <= {b_request_at_a[0], b_request};
    b_ack_at_a     <= {b_ack_at_a[0], b_ack};

    if (a_rst)
      a_request <= 1'b1;
    else if (b_ack_at_a[1])
      a_request <= 1'b0;

    a_seen <= {a_seen[0], b_request_at_a[1]};
    a_ack  <= a_seen[1];
    a_hold <= a_rst | a_request | b_request_at_a[1] | (|a_seen) | a_ack;
  end

  assign a_in_reset = a_rst | a_hold;

  // ==========================================================================
  // Side B
  // ==========================================================================

  always_ff @(posedge b_clk) begin
    a_request_at_b <= {a_request_at_b[0], a_request};
    a_ack_at_b     <= {a_ack_at_b[0], a_ack};

    if (b_rst)
      b_request <= 1'b1;
    else if (a_ack_at_b[1])
      b_request <= 1'b0;

    b_seen <= {b_seen[0], a_request_at_b[1]};
    b_ack  <= b_seen[1];
    b_hold <= b_rst | b_request | a_request_at_b[1] | (|b_seen) | b_ack;
  end

  assign b_in_reset = b_rst | b_hold;

endmodule
