// ============================================================================
// ref_s_ratio.sv : behavioural ratio unit for the testbench's own check
// ============================================================================

`timescale 1ns / 1ps

module rsp_s_ratio (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic signed [47:0] numerator_h,
  input  logic signed [47:0] numerator_v,
  input  logic signed [9:0]  numerator_exp,
  input  logic signed [47:0] denominator_h,
  input  logic signed [47:0] denominator_v,
  input  logic signed [9:0]  denominator_exp,
  output logic              done,
  output logic [17:0]       q_h,
  output logic [17:0]       q_v,
  output logic signed [9:0] x_h,
  output logic signed [9:0] x_v
);

  localparam int LATENCY = 25;

  `include "ref_arith.svh"

  function automatic void ratio(input longint numerator, input longint denominator, input int exponent,
                                output logic [17:0] q, output logic [9:0] x);
    int     top_n, top_d;
    longint num, den, quotient;
    if (numerator <= 0 || denominator <= 0) begin
      q = '0;
      x = '0;
      return;
    end
    top_n    = bit_length(numerator);
    top_d    = bit_length(denominator);
    num      = top_n <= 47 ? numerator <<< (47 - top_n) : round_shift(numerator, top_n - 47);
    den      = top_d <= 30 ? denominator <<< (30 - top_d) : round_shift(denominator, top_d - 30);
    quotient = ((2 * num) / den + 1) >>> 1;
    q        = quotient > 262143 ? 18'd262143 : 18'(quotient);
    x        = 10'(top_n - top_d - 17 + exponent);
  endfunction

  int          countdown = 0;
  logic [17:0] pending_q [2];
  logic [9:0]  pending_x [2];

  // a start abandons the ratio in flight, results held until the next done
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      countdown <= 0;
    end else if (start) begin
      ratio(longint'(numerator_h), longint'(denominator_h), int'(numerator_exp) - int'(denominator_exp),
            pending_q[0], pending_x[0]);
      ratio(longint'(numerator_v), longint'(denominator_v), int'(numerator_exp) - int'(denominator_exp),
            pending_q[1], pending_x[1]);
      countdown <= LATENCY;
    end else if (countdown > 0) begin
      countdown <= countdown - 1;
      if (countdown == 1) begin
        done <= 1'b1;
        q_h  <= pending_q[0];
        q_v  <= pending_q[1];
        x_h  <= pending_x[0];
        x_v  <= pending_x[1];
      end
    end
  end

endmodule
