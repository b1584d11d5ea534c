// ============================================================================
// rsp_s_limb_multiply.sv : wide product on MULT18X18D limbs
// ============================================================================

// Every limb product is held in the output register of its MULT18X18D and
// registered operands in its input registers, so that neither takes fabric
// flip-flops. The latency is 2 cycles, or 3 with registered operands.
module rsp_s_limb_multiply #(
  parameter int A_WIDTH         = 48,
  parameter int B_WIDTH         = 17,
  parameter bit A_SIGNED        = 1'b0,
  parameter bit B_SIGNED        = 1'b0,
  parameter bit REGISTER_INPUTS = 1'b0
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  // a signed operand keeps up to 18 bits in its top limb
  localparam int A_LIMBS = A_SIGNED ? (A_WIDTH + 15) / 17 : (A_WIDTH + 16) / 17;
  localparam int B_LIMBS = B_SIGNED ? (B_WIDTH + 15) / 17 : (B_WIDTH + 16) / 17;
  localparam int P_WIDTH = A_WIDTH + B_WIDTH + 1;

  logic signed [P_WIDTH-1:0] partial [A_LIMBS * B_LIMBS];

  for (genvar i = 0; i < A_LIMBS; i++) begin : g_a
    for (genvar j = 0; j < B_LIMBS; j++) begin : g_b
      localparam int A_LOW  = 17 * i;
      localparam int A_HIGH = (i == A_LIMBS - 1) ? A_WIDTH - 1 : 17 * i + 16;
      localparam int B_LOW  = 17 * j;
      localparam int B_HIGH = (j == B_LIMBS - 1) ? B_WIDTH - 1 : 17 * j + 16;
      localparam bit TOP_A  = A_SIGNED && (i == A_LIMBS - 1);
      localparam bit TOP    = B_SIGNED && (j == B_LIMBS - 1);
      // the limb product fits in the sum of the limb widths
      localparam int WIDTH  = A_HIGH - A_LOW + 1 + B_HIGH - B_LOW + 1;

      logic signed [17:0] a_limb;
      logic signed [17:0] b_limb;
      logic signed [35:0] limb_product;

      assign a_limb = TOP_A ? 18'(signed'(a[A_HIGH:A_LOW])) : signed'({1'b0, 17'(a[A_HIGH:A_LOW])});
      assign b_limb = TOP ? 18'(signed'(b[B_HIGH:B_LOW])) : signed'({1'b0, 17'(b[B_HIGH:B_LOW])});

`ifdef SYNTHESIS
      MULT18X18D #(
        .REG_INPUTA_CLK   (REGISTER_INPUTS ? "CLK0" : "NONE"),
        .REG_INPUTB_CLK   (REGISTER_INPUTS ? "CLK0" : "NONE"),
        .REG_PIPELINE_CLK ("NONE"),
        .REG_OUTPUT_CLK   ("CLK0"),
        .GSR              ("DISABLED"),
        .RESETMODE        ("SYNC")
      ) dsp (
        .A0(a_limb[0]), .A1(a_limb[1]), .A2(a_limb[2]), .A3(a_limb[3]), .A4(a_limb[4]), .A5(a_limb[5]),
        .A6(a_limb[6]), .A7(a_limb[7]), .A8(a_limb[8]), .A9(a_limb[9]), .A10(a_limb[10]), .A11(a_limb[11]),
        .A12(a_limb[12]), .A13(a_limb[13]), .A14(a_limb[14]), .A15(a_limb[15]), .A16(a_limb[16]), .A17(a_limb[17]),
        .B0(b_limb[0]), .B1(b_limb[1]), .B2(b_limb[2]), .B3(b_limb[3]), .B4(b_limb[4]), .B5(b_limb[5]),
        .B6(b_limb[6]), .B7(b_limb[7]), .B8(b_limb[8]), .B9(b_limb[9]), .B10(b_limb[10]), .B11(b_limb[11]),
        .B12(b_limb[12]), .B13(b_limb[13]), .B14(b_limb[14]), .B15(b_limb[15]), .B16(b_limb[16]), .B17(b_limb[17]),
        .P0(limb_product[0]), .P1(limb_product[1]), .P2(limb_product[2]), .P3(limb_product[3]),
        .P4(limb_product[4]), .P5(limb_product[5]), .P6(limb_product[6]), .P7(limb_product[7]),
        .P8(limb_product[8]), .P9(limb_product[9]), .P10(limb_product[10]), .P11(limb_product[11]),
        .P12(limb_product[12]), .P13(limb_product[13]), .P14(limb_product[14]), .P15(limb_product[15]),
        .P16(limb_product[16]), .P17(limb_product[17]), .P18(limb_product[18]), .P19(limb_product[19]),
        .P20(limb_product[20]), .P21(limb_product[21]), .P22(limb_product[22]), .P23(limb_product[23]),
        .P24(limb_product[24]), .P25(limb_product[25]), .P26(limb_product[26]), .P27(limb_product[27]),
        .P28(limb_product[28]), .P29(limb_product[29]), .P30(limb_product[30]), .P31(limb_product[31]),
        .P32(limb_product[32]), .P33(limb_product[33]), .P34(limb_product[34]), .P35(limb_product[35]),
        .C0 (1'b0), .C1 (1'b0), .C2 (1'b0), .C3 (1'b0), .C4 (1'b0), .C5 (1'b0),
        .C6 (1'b0), .C7 (1'b0), .C8 (1'b0), .C9 (1'b0), .C10(1'b0), .C11(1'b0),
        .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
        .SIGNEDA (1'b1), .SIGNEDB (1'b1), .SOURCEA (1'b0), .SOURCEB (1'b0),
        .CLK0 (clk), .CE0 (1'b1), .RST0 (1'b0)
      );
`else
      if (REGISTER_INPUTS) begin : g_registered
        logic signed [17:0] a_held, b_held;

        always_ff @(posedge clk) begin
          a_held       <= a_limb;
          b_held       <= b_limb;
          limb_product <= a_held * b_held;
        end
      end else begin : g_direct
        always_ff @(posedge clk) limb_product <= a_limb * b_limb;
      end
`endif

      if (TOP || TOP_A) begin : g_signed
        assign partial[i * B_LIMBS + j] = P_WIDTH'(signed'(limb_product[WIDTH-1:0])) <<< (A_LOW + B_LOW);
      end else begin : g_unsigned
        assign partial[i * B_LIMBS + j] = P_WIDTH'(limb_product[WIDTH-1:0]) <<< (A_LOW + B_LOW);
      end

      // the bits above the limb width repeat its sign or are zero
      if (WIDTH < 36) begin : g_spare
        logic unused_ok;
        assign unused_ok = ^limb_product[35:WIDTH];
      end
    end
  end

  logic signed [P_WIDTH-1:0] sum;

  always_comb begin
    sum = '0;
    for (int p = 0; p < A_LIMBS * B_LIMBS; p++) sum = sum + partial[p];
  end

  always_ff @(posedge clk) product <= (A_WIDTH + B_WIDTH)'(sum);

endmodule
