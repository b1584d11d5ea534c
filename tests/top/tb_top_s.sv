// ============================================================================
// tb_top_s.sv : variant S image with its board models
// ============================================================================

`timescale 1ns / 1ps

module tb_top_s;

  `include "tb_report.svh"

  typedef byte unsigned bytes_t[$];

  // ==========================================================================
  // Board clocks
  // ==========================================================================

  logic board_osc = 1'b0, sample_ref = 1'b0;
  bit   reference_on = 1'b1;

  always #20 board_osc = ~board_osc;
  initial begin
    #1.0;
    forever #5 sample_ref = reference_on ? ~sample_ref : 1'b0;
  end

  // ==========================================================================
  // Image and models
  // ==========================================================================

  wire        adc_h_clk_p, adc_v_clk_p, adc_b_clk_p, adc_unused_n;
  wire  [6:0] adc_h_data_p, adc_v_data_p, adc_b_data_p, data_unused_n [3];
  logic       adc_spi_sclk, adc_spi_mosi;
  logic [2:0] adc_spi_cs_n;
  logic [7:0] led;
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_rxd, rgmii_txd;
  logic       mdc, phy_reset_n;
  wire        mdio;
  wire [35:0] sram_dq;
  logic [3:0] sram_bw_n;
  logic       sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, sram_cke_n, sram_zz, sram_mode;
  logic [19:0] sram_address;
  logic [3:0] trigger;
  logic       ssi_clk, ssi_azimuth, ssi_elevation, programn_request;
  logic       flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;

  adc_lvds_model converter_h (.dclk_p (adc_h_clk_p), .dclk_n (), .data_p (adc_h_data_p), .data_n ());
  adc_lvds_model converter_v (.dclk_p (adc_v_clk_p), .dclk_n (), .data_p (adc_v_data_p), .data_n ());
  adc_lvds_model converter_b (.dclk_p (adc_b_clk_p), .dclk_n (), .data_p (adc_b_data_p), .data_n ());

  rsp_top_s dut (
    .adc_h_clk_p, .adc_h_data_p, .adc_v_clk_p, .adc_v_data_p, .adc_b_clk_p, .adc_b_data_p,
    .sample_ref_p (sample_ref), .adc_spi_sclk, .adc_spi_mosi, .adc_spi_miso (1'b0), .adc_spi_cs_n,
    .board_osc, .led,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n,
    .sram_dq, .sram_bw_n, .sram_clk, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_ld_n,
    .sram_cke_n, .sram_zz, .sram_mode, .sram_address,
    .trigger, .ssi_clk, .ssi_azimuth, .ssi_elevation, .programn_request,
    .flash_cs_n, .flash_mosi, .flash_miso (1'b0), .flash_wp_n, .flash_hold_n
  );

  rgmii_phy_model phy (.rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd);

  ssi_encoder_model azimuth_encoder (.ssi_clk, .data (ssi_azimuth));
  ssi_encoder_model elevation_encoder (.ssi_clk, .data (ssi_elevation));

  // SRAM at the nominal board delays. The pad drive of the FPGA is taken
  // from the ports of rsp_shell, because a resolved bus cannot tell who
  // drives it.
  logic [35:0] sram_dq_in;
  sram_board board (
    .backend_clk   (dut.u_shell_io.u_shell.backend_clk),
    .sram_clk, .sram_address, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_bw_n, .sram_oe_n,
    .sram_dq_out   (dut.u_shell_io.u_shell.sram_dq_out),
    .sram_dq_t     (dut.u_shell_io.u_shell.sram_dq_t),
    .sram_dq_in    (sram_dq_in)
  );
  assign sram_dq = board.sram_driving ? sram_dq_in : 36'bz;

  // Converter SPI: each frame to the converters toggles the test pattern
  // while the pattern-on and pattern-off frames are equal, as after reset
  int spi_frames = 0;
  always @(posedge adc_spi_cs_n[0]) begin
    spi_frames++;
    converter_h.test_pattern_on = !converter_h.test_pattern_on;
    converter_v.test_pattern_on = !converter_v.test_pattern_on;
    converter_b.test_pattern_on = !converter_b.test_pattern_on;
  end

  // ==========================================================================
  // Host side
  // ==========================================================================

  localparam logic [47:0] HOST_MAC    = 48'h02_11_22_33_44_55;
  localparam logic [31:0] HOST_IP     = 32'hC0A8_0101;
  localparam logic [47:0] STATION_MAC = 48'h02_00_00_52_53_50;
  localparam logic [31:0] STATION_IP  = 32'hC0A8_0164;

  task automatic send_arp_request();
    bytes_t frame;
    for (int b = 0; b < 6; b++) frame.push_back(8'hFF);
    for (int b = 5; b >= 0; b--) frame.push_back(HOST_MAC[8*b +: 8]);
    frame.push_back(8'h08); frame.push_back(8'h06);
    frame.push_back(8'h00); frame.push_back(8'h01); frame.push_back(8'h08); frame.push_back(8'h00);
    frame.push_back(8'h06); frame.push_back(8'h04); frame.push_back(8'h00); frame.push_back(8'h01);
    for (int b = 5; b >= 0; b--) frame.push_back(HOST_MAC[8*b +: 8]);
    for (int b = 3; b >= 0; b--) frame.push_back(HOST_IP[8*b +: 8]);
    for (int b = 0; b < 6; b++) frame.push_back(8'h00);
    for (int b = 3; b >= 0; b--) frame.push_back(STATION_IP[8*b +: 8]);
    phy.send_frame(frame);
  endtask

  function automatic bit is_arp_reply(input bytes_t f);
    if (f.size() < 42) return 1'b0;
    return {f[12], f[13]} == 16'h0806 && {f[20], f[21]} == 16'h0002 &&
           {f[0], f[1], f[2], f[3], f[4], f[5]} == HOST_MAC &&
           {f[22], f[23], f[24], f[25], f[26], f[27]} == STATION_MAC &&
           {f[28], f[29], f[30], f[31]} == STATION_IP &&
           {f[32], f[33], f[34], f[35], f[36], f[37]} == HOST_MAC &&
           {f[38], f[39], f[40], f[41]} == HOST_IP;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  realtime running_at = 0.0;

  initial begin
    converter_h.start_ns = 7.0;
    converter_v.start_ns = 8.5;
    converter_b.start_ns = 9.5;
    converter_h.test_pattern = 14'h2AAA;
    converter_v.test_pattern = 14'h2AAA;
    converter_b.test_pattern = 14'h2AAA;
    azimuth_encoder.angle   = 16'h1234;
    elevation_encoder.angle = 16'h0E38;

    // Power-up: locks, monitors, alignment, pattern check, release
    fork
      begin
        wait (!dut.rst_sample && !dut.rst_backend);
        running_at = $realtime;
      end
      #3ms;
    join_any
    disable fork;
    check(running_at > 0.0, "sample and back-end domains not released within 3 ms");
    $display("domains released at %0.1f us, %0d converter SPI frames", running_at / 1000.0, spi_frames);
    check(phy_reset_n, "PHY held in reset after power-up");
    check(trigger == 4'b0000, $sformatf("triggers 0x%h with RUN clear", trigger));

    // Address resolution
    send_arp_request();
    #20us;
    begin
      int replies = 0;
      foreach (phy.other_frames[n]) replies += is_arp_reply(phy.other_frames[n]);
      check(replies == 1, $sformatf("%0d ARP replies, %0d other frames, %0d FCS errors", replies,
                                    phy.other_frames.size(), phy.fcs_errors));
    end

    // Pedestal frames run from reset
    check(azimuth_encoder.frames > 0 && elevation_encoder.frames > 0,
          $sformatf("%0d pedestal frames", azimuth_encoder.frames));

    check(board.sram.timing_violations == 0,
          $sformatf("%0d SRAM timing violations", board.sram.timing_violations));
    check(board.contentions == 0, $sformatf("%0d SRAM bus contentions", board.contentions));
    check(phy.tx_timing_violations == 0,
          $sformatf("%0d RGMII transmit timing violations", phy.tx_timing_violations));
    check(phy.fcs_errors == 0 && phy.format_errors == 0,
          $sformatf("%0d FCS and %0d format errors from the image", phy.fcs_errors, phy.format_errors));
    finish_report();
  end

  initial begin
    #10ms;
    $display("FAIL time limit");
    checks_failed++;
    finish_report();
  end

endmodule
