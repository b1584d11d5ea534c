// ============================================================================
// rsp_s_wide_multiply.sv : wide product from registered 17-bit limbs
// ============================================================================

// A is unsigned and B is unsigned or signed. Every limb product fits one
// MULT18X18D and is registered before the sum, so wide products close at
// 120 MHz. The latency is 2 cycles, or 3 with registered operands for
// operands that come through logic.
module rsp_s_wide_multiply #(
  parameter int A_WIDTH         = 48,
  parameter int B_WIDTH         = 17,
  parameter bit B_SIGNED        = 1'b0,
  parameter bit REGISTER_INPUTS = 1'b0
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int A_LIMBS = (A_WIDTH + 16) / 17;
  // a signed B keeps up to 18 bits in its top limb
  localparam int B_LIMBS = B_SIGNED ? (B_WIDTH + 15) / 17 : (B_WIDTH + 16) / 17;
  localparam int P_WIDTH = A_WIDTH + B_WIDTH + 1;

  logic signed [P_WIDTH-1:0] partial [A_LIMBS * B_LIMBS];
  logic [A_WIDTH-1:0]        a_in;
  logic [B_WIDTH-1:0]        b_in;

  if (REGISTER_INPUTS) begin : g_registered
    always_ff @(posedge clk) begin
      a_in <= a;
      b_in <= b;
    end
  end else begin : g_direct
    assign a_in = a;
    assign b_in = b;
  end

  for (genvar i = 0; i < A_LIMBS; i++) begin : g_a
    for (genvar j = 0; j < B_LIMBS; j++) begin : g_b
      localparam int A_LOW  = 17 * i;
      localparam int A_HIGH = (17 * i + 16 < A_WIDTH) ? 17 * i + 16 : A_WIDTH - 1;
      localparam int B_LOW  = 17 * j;
      localparam int B_HIGH = (j == B_LIMBS - 1) ? B_WIDTH - 1 : 17 * j + 16;
      localparam bit TOP    = B_SIGNED && (j == B_LIMBS - 1);

      logic signed [17:0] a_limb;
      logic signed [17:0] b_limb;
      logic signed [35:0] limb_product;

      assign a_limb = signed'({1'b0, 17'(a_in[A_HIGH:A_LOW])});
      assign b_limb = TOP ? 18'(signed'(b_in[B_HIGH:B_LOW])) : signed'({1'b0, 17'(b_in[B_HIGH:B_LOW])});

      always_ff @(posedge clk) limb_product <= a_limb * b_limb;

      assign partial[i * B_LIMBS + j] = P_WIDTH'(limb_product) <<< (A_LOW + B_LOW);
    end
  end

  logic signed [P_WIDTH-1:0] sum;

  always_comb begin
    sum = '0;
    for (int p = 0; p < A_LIMBS * B_LIMBS; p++) sum = sum + partial[p];
  end

  always_ff @(posedge clk) product <= (A_WIDTH + B_WIDTH)'(sum);

endmodule
