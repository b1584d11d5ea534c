// ============================================================================
// DP16KD.v : ECP5 block RAM for netlist simulation
// ============================================================================

`timescale 1ns / 1ps

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
         ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
         CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
         DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
         ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
         CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
         DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  // Contents as 1,024 words of 18 bits, the layout of the INITVAL rows
  // (16 words of 20 bits each, data in the low 18)
  reg [17:0] memory [0:1023];

  function [319:0] init_row(input integer row);
    case (row)
      0: init_row = INITVAL_00;
      1: init_row = INITVAL_01;
      2: init_row = INITVAL_02;
      3: init_row = INITVAL_03;
      4: init_row = INITVAL_04;
      5: init_row = INITVAL_05;
      6: init_row = INITVAL_06;
      7: init_row = INITVAL_07;
      8: init_row = INITVAL_08;
      9: init_row = INITVAL_09;
      10: init_row = INITVAL_0A;
      11: init_row = INITVAL_0B;
      12: init_row = INITVAL_0C;
      13: init_row = INITVAL_0D;
      14: init_row = INITVAL_0E;
      15: init_row = INITVAL_0F;
      16: init_row = INITVAL_10;
      17: init_row = INITVAL_11;
      18: init_row = INITVAL_12;
      19: init_row = INITVAL_13;
      20: init_row = INITVAL_14;
      21: init_row = INITVAL_15;
      22: init_row = INITVAL_16;
      23: init_row = INITVAL_17;
      24: init_row = INITVAL_18;
      25: init_row = INITVAL_19;
      26: init_row = INITVAL_1A;
      27: init_row = INITVAL_1B;
      28: init_row = INITVAL_1C;
      29: init_row = INITVAL_1D;
      30: init_row = INITVAL_1E;
      31: init_row = INITVAL_1F;
      32: init_row = INITVAL_20;
      33: init_row = INITVAL_21;
      34: init_row = INITVAL_22;
      35: init_row = INITVAL_23;
      36: init_row = INITVAL_24;
      37: init_row = INITVAL_25;
      38: init_row = INITVAL_26;
      39: init_row = INITVAL_27;
      40: init_row = INITVAL_28;
      41: init_row = INITVAL_29;
      42: init_row = INITVAL_2A;
      43: init_row = INITVAL_2B;
      44: init_row = INITVAL_2C;
      45: init_row = INITVAL_2D;
      46: init_row = INITVAL_2E;
      47: init_row = INITVAL_2F;
      48: init_row = INITVAL_30;
      49: init_row = INITVAL_31;
      50: init_row = INITVAL_32;
      51: init_row = INITVAL_33;
      52: init_row = INITVAL_34;
      53: init_row = INITVAL_35;
      54: init_row = INITVAL_36;
      55: init_row = INITVAL_37;
      56: init_row = INITVAL_38;
      57: init_row = INITVAL_39;
      58: init_row = INITVAL_3A;
      59: init_row = INITVAL_3B;
      60: init_row = INITVAL_3C;
      61: init_row = INITVAL_3D;
      62: init_row = INITVAL_3E;
      63: init_row = INITVAL_3F;
      default: init_row = 320'h0;
    endcase
  endfunction

  integer row, slot;
  initial begin
    if (!(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
        !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36) ||
        REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: widths %0d/%0d or register and select modes not modelled", DATA_WIDTH_A,
             DATA_WIDTH_B);
    for (row = 0; row < 64; row = row + 1)
      for (slot = 0; slot < 16; slot = slot + 1)
        memory[row * 16 + slot] = init_row(row) >> (slot * 20);
  end

  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a  = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b  = {CSB2, CSB1, CSB0} == 3'b000;
  wire        clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;

  reg [17:0] out_a = 18'd0, out_b = 18'd0;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // One port of 9 or 18 bits: the word of 18 bits, the half it takes, and
  // the output the write mode gives. The output register is updated by the
  // caller with a nonblocking assignment so that no reader races the edge.
  task access(input integer width, input [13:0] address, input write, input [17:0] data,
              input [8*16-1:0] mode, output [17:0] next, output update);
    reg [9:0]  word;
    reg [17:0] old;
    begin
      word   = address[13:4];
      old    = memory[word];
      update = !write || mode == "READBEFOREWRITE" || mode == "WRITETHROUGH";
      if (width == 9) begin
        if (write) begin
          if (address[3]) memory[word][17:9] = data[8:0];
          else            memory[word][8:0]  = data[8:0];
        end
        next = {9'd0, address[3] ? old[17:9] : old[8:0]};
        if (write && mode == "WRITETHROUGH") next = {9'd0, data[8:0]};
      end else begin
        if (write) begin
          if (address[0]) memory[word][8:0]  = data[8:0];
          if (address[1]) memory[word][17:9] = data[17:9];
        end
        next = old;
        if (write && mode == "WRITETHROUGH") next = memory[word];
      end
    end
  endtask

  reg [17:0] next_a, next_b;
  reg        update_a, update_b;

  // Port A, or the 36-bit write port
  always @(posedge clock_a or posedge RSTA)
    if (RSTA && RESETMODE == "ASYNC") out_a <= 18'd0;
    else if (clock_a && CEA && select_a) begin
      if (DATA_WIDTH_A == 36) begin
        if (WEA) begin
          if (ADA0) memory[{address_a[13:5], 1'b0}][8:0]  = data_a[8:0];
          if (ADA1) memory[{address_a[13:5], 1'b0}][17:9] = data_a[17:9];
          if (ADA2) memory[{address_a[13:5], 1'b1}][8:0]  = data_b[8:0];
          if (ADA3) memory[{address_a[13:5], 1'b1}][17:9] = data_b[17:9];
        end
      end else if (RSTA) begin
        out_a <= 18'd0;
      end else begin
        access(DATA_WIDTH_A, address_a, WEA, data_a, WRITEMODE_A, next_a, update_a);
        if (update_a) out_a <= next_a;
      end
    end

  // Port B, or the 36-bit read port
  always @(posedge clock_b or posedge RSTB)
    if (RSTB && RESETMODE == "ASYNC") begin
      out_b <= 18'd0;
      if (DATA_WIDTH_B == 36) out_a <= 18'd0;
    end else if (clock_b && CEB && select_b) begin
      if (RSTB) begin
        out_b <= 18'd0;
        if (DATA_WIDTH_B == 36) out_a <= 18'd0;
      end else if (DATA_WIDTH_B == 36) begin
        out_a <= memory[{address_b[13:5], 1'b0}];
        out_b <= memory[{address_b[13:5], 1'b1}];
      end else begin
        access(DATA_WIDTH_B, address_b, WEB, data_b, WRITEMODE_B, next_b, update_b);
        if (update_b) out_b <= next_b;
      end
    end

endmodule
