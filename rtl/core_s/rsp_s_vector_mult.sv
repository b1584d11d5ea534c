// ============================================================================
// rsp_s_vector_mult.sv : signed by unsigned 18 x 18 multiplier
// ============================================================================

module rsp_s_vector_mult (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic        [17:0] b,
  output logic signed [35:0] product
);

  // Same four-cycle pipeline as rsp_mult, with b taken as unsigned so a
  // scalar of the full 18 bits needs no correction product.
  logic signed [17:0] a_near;
  logic        [17:0] b_near;
  logic signed [35:0] product_dsp;

  (* keep *) always_ff @(posedge clk) begin
    a_near <= a;
    b_near <= b;
  end

`ifdef SYNTHESIS
  MULT18X18D #(
    .REG_INPUTA_CLK   ("CLK0"),
    .REG_INPUTB_CLK   ("CLK0"),
    .REG_PIPELINE_CLK ("NONE"),
    .REG_OUTPUT_CLK   ("CLK0"),
    .GSR              ("DISABLED"),
    .RESETMODE        ("SYNC")
  ) dsp (
    .A0 (a_near[0]),  .A1 (a_near[1]),  .A2 (a_near[2]),  .A3 (a_near[3]),
    .A4 (a_near[4]),  .A5 (a_near[5]),  .A6 (a_near[6]),  .A7 (a_near[7]),
    .A8 (a_near[8]),  .A9 (a_near[9]),  .A10(a_near[10]), .A11(a_near[11]),
    .A12(a_near[12]), .A13(a_near[13]), .A14(a_near[14]), .A15(a_near[15]),
    .A16(a_near[16]), .A17(a_near[17]),
    .B0 (b_near[0]),  .B1 (b_near[1]),  .B2 (b_near[2]),  .B3 (b_near[3]),
    .B4 (b_near[4]),  .B5 (b_near[5]),  .B6 (b_near[6]),  .B7 (b_near[7]),
    .B8 (b_near[8]),  .B9 (b_near[9]),  .B10(b_near[10]), .B11(b_near[11]),
    .B12(b_near[12]), .B13(b_near[13]), .B14(b_near[14]), .B15(b_near[15]),
    .B16(b_near[16]), .B17(b_near[17]),
    .C0 (1'b0), .C1 (1'b0), .C2 (1'b0), .C3 (1'b0), .C4 (1'b0), .C5 (1'b0),
    .C6 (1'b0), .C7 (1'b0), .C8 (1'b0), .C9 (1'b0), .C10(1'b0), .C11(1'b0),
    .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .SIGNEDA (1'b1), .SIGNEDB (1'b0), .SOURCEA (1'b0), .SOURCEB (1'b0),
    .CLK0 (clk), .CE0 (1'b1), .RST0 (1'b0),
    .P0 (product_dsp[0]),  .P1 (product_dsp[1]),  .P2 (product_dsp[2]),
    .P3 (product_dsp[3]),  .P4 (product_dsp[4]),  .P5 (product_dsp[5]),
    .P6 (product_dsp[6]),  .P7 (product_dsp[7]),  .P8 (product_dsp[8]),
    .P9 (product_dsp[9]),  .P10(product_dsp[10]), .P11(product_dsp[11]),
    .P12(product_dsp[12]), .P13(product_dsp[13]), .P14(product_dsp[14]),
    .P15(product_dsp[15]), .P16(product_dsp[16]), .P17(product_dsp[17]),
    .P18(product_dsp[18]), .P19(product_dsp[19]), .P20(product_dsp[20]),
    .P21(product_dsp[21]), .P22(product_dsp[22]), .P23(product_dsp[23]),
    .P24(product_dsp[24]), .P25(product_dsp[25]), .P26(product_dsp[26]),
    .P27(product_dsp[27]), .P28(product_dsp[28]), .P29(product_dsp[29]),
    .P30(product_dsp[30]), .P31(product_dsp[31]), .P32(product_dsp[32]),
    .P33(product_dsp[33]), .P34(product_dsp[34]), .P35(product_dsp[35])
  );
`else
  logic signed [17:0] a_dsp;
  logic        [17:0] b_dsp;

  always_ff @(posedge clk) begin
    a_dsp       <= a_near;
    b_dsp       <= b_near;
    product_dsp <= 36'(a_dsp) * signed'({18'd0, b_dsp});
  end
`endif

  always_ff @(posedge clk) product <= product_dsp;

endmodule
