// ============================================================================
// rsp_s_lane_product.sv : square or pointer product of an output field
// ============================================================================

// square: term = value**2, else term = pointer * value, five cycles later.
// The 20-bit value is split into value >>> 2 for the multiplier and its two
// low bits, whose part of the product is added in logic. The pointer is a
// normalized code that can reach +131,072, which the multiplier cannot take,
// so it enters as 131,071 and one more value is added.
module rsp_s_lane_product (
  input  logic               clk,
  input  logic               square,
  input  logic signed [19:0] value,
  input  logic signed [18:0] pointer,
  output logic signed [39:0] term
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

  logic signed [35:0] product;

  rsp_mult mult (.clk, .a(square ? high : pointer_18), .b(high), .product(product));

  // ==========================================================================
  // Low-bit correction
  // ==========================================================================

  // square:  value**2 = 16 high**2 + low (8 high + low)
  // pointer: pointer * value = 4 pointer_18 high + low pointer_18 + beyond value
  logic signed [20:0] partner;
  logic signed [24:0] correction;
  logic signed [24:0] correction_wait [3];
  logic [3:0]         square_wait;

  assign partner = square ? $signed({high, 1'b0, low}) : 21'(pointer_18);

  always_ff @(posedge clk) begin
    correction <= (low[0] ? 25'(partner) : 25'sd0) + (low[1] ? 25'(partner) <<< 1 : 25'sd0)
                + ((!square && beyond) ? 25'(value) : 25'sd0);
    correction_wait[0] <= correction;
    correction_wait[1] <= correction_wait[0];
    correction_wait[2] <= correction_wait[1];
    square_wait <= {square_wait[2:0], square};
  end

  always_ff @(posedge clk)
    term <= (square_wait[3] ? 40'(product) <<< 4 : 40'(product) <<< 2) + 40'(correction_wait[2]);

endmodule
