// ============================================================================
// sram_board.sv : SRAM pins, board delays and the SRAM model
// ============================================================================

`timescale 1ns / 1ps

module sram_board #(
  // Assumed board figures: FPGA clock-to-pad plus trace, pad to input
  // register. The forwarded clock takes the same output path as the data.
  parameter real OUT_DELAY_NS = 3.0,
  parameter real IN_DELAY_NS  = 1.0
) (
  input  wire        sram_clk,
  input  wire [19:0] sram_address,
  input  wire        sram_ce_n,
  input  wire        sram_we_n,
  input  wire        sram_adv_ld_n,
  input  wire [3:0]  sram_bw_n,
  input  wire        sram_oe_n,
  input  wire [35:0] sram_dq_out,
  input  wire [35:0] sram_dq_t,
  output wire [35:0] sram_dq_in
);

  wire        pin_clk, pin_ce_n, pin_we_n, pin_adv_ld_n, pin_oe_n;
  wire [19:0] pin_address;
  wire [3:0]  pin_bw_n;
  wire [35:0] pin_dq_out, pin_dq_t;
  wire [35:0] pin_dq;

  assign #(OUT_DELAY_NS) pin_clk      = sram_clk;
  assign #(OUT_DELAY_NS) pin_address  = sram_address;
  assign #(OUT_DELAY_NS) pin_ce_n     = sram_ce_n;
  assign #(OUT_DELAY_NS) pin_we_n     = sram_we_n;
  assign #(OUT_DELAY_NS) pin_adv_ld_n = sram_adv_ld_n;
  assign #(OUT_DELAY_NS) pin_bw_n     = sram_bw_n;
  assign #(OUT_DELAY_NS) pin_oe_n     = sram_oe_n;
  assign #(OUT_DELAY_NS) pin_dq_out   = sram_dq_out;
  assign #(OUT_DELAY_NS) pin_dq_t     = sram_dq_t;

  // Bidirectional cells, high T releases the pin
  for (genvar b = 0; b < 36; b++) begin : pad
    assign pin_dq[b] = pin_dq_t[b] ? 1'bz : pin_dq_out[b];
  end

  assign #(IN_DELAY_NS) sram_dq_in = pin_dq;

  // The clock enable is tied active on the board
  zbt_sram_model sram (
    .clk      (pin_clk),
    .cke_n    (1'b0),
    .ce_n     (pin_ce_n),
    .we_n     (pin_we_n),
    .adv_ld_n (pin_adv_ld_n),
    .oe_n     (pin_oe_n),
    .bw_n     (pin_bw_n),
    .addr     (pin_address),
    .dq       (pin_dq)
  );

  // Bus contention: the FPGA drives while the SRAM drives
  int unsigned contentions = 0;
  always @(pin_dq_t or sram.drive_on) begin
    if (sram.drive_on && !pin_oe_n && pin_dq_t != '1) begin
      contentions++;
      if (contentions <= 5) $display("SRAM board %0t: bus contention", $realtime);
    end
  end

endmodule
