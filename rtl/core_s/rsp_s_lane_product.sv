// ============================================================================
// rsp_s_lane_product.sv : square or pointer product of an output field
// ============================================================================

module rsp_s_lane_product (
  input  logic               clk,
  input  logic               square,
  input  logic signed [19:0] value,
  input  logic signed [18:0] pointer,
  output logic signed [41:0] term
);

  logic signed [17:0] high;
  logic [1:0]         low;
  logic               beyond;
  logic signed [17:0] pointer_18;

  assign high       = value[19:2];
  assign low        = value[1:0];
  assign beyond     = pointer == 19'sd131072;
  assign pointer_18 = beyond ? 18'sd131071 : pointer[17:0];

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  // The 20-bit value enters as value >>> 2 and the part of its two low bits
  // is added in logic. A normalized pointer can reach +131,072, which the
  // multiplier cannot take, so it enters as 131,071 and one more value is
  // added.

  logic signed [35:0] product;

  rsp_mult mult (.clk, .a(square ? high : pointer_18), .b(high), .product(product));

  // ==========================================================================
  // Low-bit correction
  // ==========================================================================

  // The pointer product is formed at four times its value, so both kinds
  // take the multiplier output at 16 times.
  //   value**2        = 16 high**2 + low (8 high + low)
  //   4 pointer value = 16 pointer_18 high + low 4 pointer_18 + 4 beyond value
  logic signed [20:0] partner;
  logic signed [24:0] correction;
  logic signed [24:0] correction_wait [3];

  assign partner = square ? $signed({high, 1'b0, low}) : $signed({pointer_18, 2'b00}) + 21'sd0;

  always_ff @(posedge clk) begin
    correction <= (low[0] ? 25'(partner) : 25'sd0) + (low[1] ? 25'(partner) <<< 1 : 25'sd0)
                + ((!square && beyond) ? 25'(value) <<< 2 : 25'sd0);
    correction_wait[0] <= correction;
    correction_wait[1] <= correction_wait[0];
    correction_wait[2] <= correction_wait[1];
  end

  always_ff @(posedge clk) term <= (42'(product) <<< 4) + 42'(correction_wait[2]);

endmodule
