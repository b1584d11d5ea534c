// ============================================================================
// tb_top_xcheck.sv : four-state check of the image outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module tb_top_xcheck;

  `include "tb_report.svh"

  logic board_osc = 1'b0, sample_ref = 1'b0, rgmii_rxc = 1'b0;
  always #20 board_osc = ~board_osc;
  always #4 rgmii_rxc = ~rgmii_rxc;
  initial begin
    #1.0;
    forever #5 sample_ref = ~sample_ref;
  end

  wire        adc_h_clk_p, adc_v_clk_p, adc_b_clk_p;
  wire  [6:0] adc_h_data_p, adc_v_data_p, adc_b_data_p;
  wire        adc_spi_sclk, adc_spi_mosi;
  wire  [2:0] adc_spi_cs_n;
  wire  [7:0] led;
  wire        rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  wire  [3:0] rgmii_txd;
  wire        mdio;
  wire [35:0] sram_dq;
  wire  [3:0] sram_bw_n, trigger;
  wire        sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, sram_cke_n, sram_zz, sram_mode;
  wire [19:0] sram_address;
  wire        ssi_clk, ssi_azimuth, ssi_elevation, programn_request;
  wire        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;

  adc_lvds_model converter_h (.dclk_p (adc_h_clk_p), .dclk_n (), .data_p (adc_h_data_p), .data_n ());
  adc_lvds_model converter_v (.dclk_p (adc_v_clk_p), .dclk_n (), .data_p (adc_v_data_p), .data_n ());
  adc_lvds_model converter_b (.dclk_p (adc_b_clk_p), .dclk_n (), .data_p (adc_b_data_p), .data_n ());
  ssi_encoder_model azimuth_encoder (.ssi_clk, .data (ssi_azimuth));
  ssi_encoder_model elevation_encoder (.ssi_clk, .data (ssi_elevation));

  // The PHY only idles: RX_CTL low with the receive clock running
  rsp_top_s dut (
    .adc_h_clk_p, .adc_h_data_p, .adc_v_clk_p, .adc_v_data_p, .adc_b_clk_p, .adc_b_data_p,
    .sample_ref_p (sample_ref), .adc_spi_sclk, .adc_spi_mosi, .adc_spi_miso (1'b0), .adc_spi_cs_n,
    .board_osc, .led,
    .rgmii_rxc, .rgmii_rx_ctl (1'b0), .rgmii_rxd (4'h0), .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n,
    .sram_dq, .sram_bw_n, .sram_clk, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_ld_n,
    .sram_cke_n, .sram_zz, .sram_mode, .sram_address,
    .trigger, .ssi_clk, .ssi_azimuth, .ssi_elevation, .programn_request,
    .flash_cs_n, .flash_mosi, .flash_miso (1'b0), .flash_wp_n, .flash_hold_n
  );

  zbt_sram_model sram (
    .clk (sram_clk), .cke_n (sram_cke_n), .ce_n (sram_ce_n), .we_n (sram_we_n),
    .adv_ld_n (sram_adv_ld_n), .oe_n (sram_oe_n), .bw_n (sram_bw_n), .addr (sram_address),
    .dq (sram_dq)
  );

  // Every output that is driven, one vector; the bidirectional SRAM data and
  // MDIO pins may float and are left out
  wire [83:0] outputs = {adc_spi_sclk, adc_spi_mosi, adc_spi_cs_n, led, rgmii_txc, rgmii_tx_ctl,
                         rgmii_txd, mdc, phy_reset_n, sram_bw_n, sram_clk, sram_ce_n, sram_we_n,
                         sram_oe_n, sram_adv_ld_n, sram_cke_n, sram_zz, sram_mode, sram_address,
                         trigger, ssi_clk, programn_request, flash_cs_n, flash_mosi, flash_wp_n,
                         flash_hold_n, 20'd0};

  task automatic expect_known(input string when);
    check(!$isunknown(outputs[83:20]), $sformatf("%s: unknown output bits %b", when, outputs[83:20]));
  endtask

  realtime limit_ns = 200000.0;

  initial begin
    void'($value$plusargs("limit_ns=%f", limit_ns));
    // ctrl_clk runs once the Ethernet PLL locks; after that every reset is
    // applied and every output must be known
    #5000;
    expect_known("5 us, resets applied");
    for (realtime t = 10000.0; t <= limit_ns; t += 10000.0) begin
      #10000;
      expect_known($sformatf("%0.0f us", t / 1000.0));
    end
    finish_report();
  end

endmodule
