// ============================================================================
// rsp_top_s.sv : variant S image, spectral back end
// ============================================================================

module rsp_top_s
  import rsp_pkg::*;
(
  // converters
  input  logic        adc_h_clk_p,
  input  logic [6:0]  adc_h_data_p,
  input  logic        adc_v_clk_p,
  input  logic [6:0]  adc_v_data_p,
  input  logic        adc_b_clk_p,
  input  logic [6:0]  adc_b_data_p,
  input  logic        sample_ref_p,
  output logic        adc_spi_sclk,
  output logic        adc_spi_mosi,
  input  logic        adc_spi_miso,
  output logic [2:0]  adc_spi_cs_n,

  // board
  input  logic        board_osc,
  output logic [7:0]  led,

  // Ethernet PHY
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  // SRAM
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_clk,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv_ld_n,
  output logic        sram_cke_n,
  output logic        sram_zz,
  output logic        sram_mode,
  output logic [19:0] sram_address,

  // triggers, pedestal and reload
  output logic [3:0]  trigger,
  output logic        ssi_clk,
  input  logic        ssi_azimuth,
  input  logic        ssi_elevation,
  output logic        programn_request,

  // configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n
);

  // ==========================================================================
  // Boundary between the shell, the front end and the core
  // ==========================================================================

  logic             sample_clk;
  logic             rst_sample;
  logic             backend_clk;
  logic             rst_backend;
  logic [13:0]      adc_h_sample;
  logic             adc_h_good;
  logic [13:0]      adc_v_sample;
  logic             adc_v_good;
  logic [13:0]      adc_b_sample;
  logic             adc_b_good;
  logic             pulse_trigger;
  logic             dwell_start;
  sample_settings_t settings;
  logic [15:0]      azimuth;
  logic [15:0]      elevation;
  logic             coef_write;
  logic             coef_filter;
  logic [7:0]       coef_address;
  logic [17:0]      coef_data;
  logic             rc_valid;
  logic [37:0]      rc_word;
  logic [31:0]      status_increment;
  logic [15:0]      status_burst_phase;
  logic [15:0]      status_burst_freq;
  logic             status_burst_valid;
  logic             status_pulse_cut;
  logic             ct_valid;
  logic             ct_ready;
  logic [1:0]       ct_kind;
  logic [10:0]      ct_gate;
  logic [1:0]       ct_stream;
  logic [5:0]       ct_pulse;
  logic [35:0]      ct_data;
  logic             pr_valid;
  logic             pr_ready;
  logic             pr_trip;
  logic [10:0]      pr_gate;
  logic             pr_last;
  logic [127:0]     pr_field;
  logic [1023:0]    backend_regs;
  logic [511:0]     backend_status;

  // ==========================================================================
  // Pins, PLLs and shell
  // ==========================================================================

  shell_io #(.IMAGE(8'h53)) u_shell_io (
    .adc_h_clk_p        (adc_h_clk_p),
    .adc_h_data_p       (adc_h_data_p),
    .adc_v_clk_p        (adc_v_clk_p),
    .adc_v_data_p       (adc_v_data_p),
    .adc_b_clk_p        (adc_b_clk_p),
    .adc_b_data_p       (adc_b_data_p),
    .sample_ref_p       (sample_ref_p),
    .adc_spi_sclk       (adc_spi_sclk),
    .adc_spi_mosi       (adc_spi_mosi),
    .adc_spi_miso       (adc_spi_miso),
    .adc_spi_cs_n       (adc_spi_cs_n),
    .board_osc          (board_osc),
    .led                (led),
    .rgmii_rxc          (rgmii_rxc),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_rxd          (rgmii_rxd),
    .rgmii_txc          (rgmii_txc),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .rgmii_txd          (rgmii_txd),
    .mdc                (mdc),
    .mdio               (mdio),
    .phy_reset_n        (phy_reset_n),
    .sram_dq            (sram_dq),
    .sram_bw_n          (sram_bw_n),
    .sram_clk           (sram_clk),
    .sram_ce_n          (sram_ce_n),
    .sram_we_n          (sram_we_n),
    .sram_oe_n          (sram_oe_n),
    .sram_adv_ld_n      (sram_adv_ld_n),
    .sram_cke_n         (sram_cke_n),
    .sram_zz            (sram_zz),
    .sram_mode          (sram_mode),
    .sram_address       (sram_address),
    .trigger            (trigger),
    .ssi_clk            (ssi_clk),
    .ssi_azimuth        (ssi_azimuth),
    .ssi_elevation      (ssi_elevation),
    .programn_request   (programn_request),
    .flash_cs_n         (flash_cs_n),
    .flash_mosi         (flash_mosi),
    .flash_miso         (flash_miso),
    .flash_wp_n         (flash_wp_n),
    .flash_hold_n       (flash_hold_n),
    .sample_clk         (sample_clk),
    .rst_sample         (rst_sample),
    .backend_clk        (backend_clk),
    .rst_backend        (rst_backend),
    .adc_h_sample       (adc_h_sample),
    .adc_h_good         (adc_h_good),
    .adc_v_sample       (adc_v_sample),
    .adc_v_good         (adc_v_good),
    .adc_b_sample       (adc_b_sample),
    .adc_b_good         (adc_b_good),
    .pulse_trigger      (pulse_trigger),
    .dwell_start        (dwell_start),
    .settings           (settings),
    .dwell_number       (),
    .pulse_number       (),
    .azimuth            (azimuth),
    .elevation          (elevation),
    .coef_write         (coef_write),
    .coef_filter        (coef_filter),
    .coef_address       (coef_address),
    .coef_data          (coef_data),
    .rc_valid           (rc_valid),
    .rc_word            (rc_word),
    .status_increment   (status_increment),
    .status_burst_phase (status_burst_phase),
    .status_burst_freq  (status_burst_freq),
    .status_burst_valid (status_burst_valid),
    .status_pulse_cut   (status_pulse_cut),
    .ct_valid           (ct_valid),
    .ct_ready           (ct_ready),
    .ct_kind            (ct_kind),
    .ct_gate            (ct_gate),
    .ct_stream          (ct_stream),
    .ct_pulse           (ct_pulse),
    .ct_data            (ct_data),
    .pr_valid           (pr_valid),
    .pr_ready           (pr_ready),
    .pr_trip            (pr_trip),
    .pr_gate            (pr_gate),
    .pr_last            (pr_last),
    .pr_field           (pr_field),
    .backend_regs       (backend_regs),
    .backend_status     (backend_status)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  rsp_front_end u_front_end (
    .sample_clk         (sample_clk),
    .rst_sample         (rst_sample),
    .adc_h_sample       (adc_h_sample),
    .adc_h_good         (adc_h_good),
    .adc_v_sample       (adc_v_sample),
    .adc_v_good         (adc_v_good),
    .adc_b_sample       (adc_b_sample),
    .adc_b_good         (adc_b_good),
    .pulse_trigger      (pulse_trigger),
    .dwell_start        (dwell_start),
    .settings           (settings),
    .azimuth            (azimuth),
    .elevation          (elevation),
    .coef_write         (coef_write),
    .coef_filter        (coef_filter),
    .coef_address       (coef_address),
    .coef_data          (coef_data),
    .rc_valid           (rc_valid),
    .rc_word            (rc_word),
    .status_increment   (status_increment),
    .status_burst_phase (status_burst_phase),
    .status_burst_freq  (status_burst_freq),
    .status_burst_valid (status_burst_valid),
    .status_pulse_cut   (status_pulse_cut)
  );

  // ==========================================================================
  // Spectral core
  // ==========================================================================

`ifdef RSP_MISSING_CORE_S
  // Missing unit: the corner-turn stream is not read and no product leaves.
  initial $warning("rsp_top_s: rsp_core_s is missing, the image forms no products");

  assign ct_ready       = 1'b0;
  assign pr_valid       = 1'b0;
  assign pr_trip        = 1'b0;
  assign pr_gate        = '0;
  assign pr_last        = 1'b0;
  assign pr_field       = '0;
  assign backend_status = '0;

  logic unused_core;
  assign unused_core = ^{backend_clk, rst_backend, ct_valid, ct_kind, ct_gate, ct_stream, ct_pulse,
                        ct_data, pr_ready, backend_regs};
`else
  rsp_core_s u_core (
    .backend_clk    (backend_clk),
    .rst_backend    (rst_backend),
    .ct_valid       (ct_valid),
    .ct_ready       (ct_ready),
    .ct_kind        (ct_kind),
    .ct_gate        (ct_gate),
    .ct_stream      (ct_stream),
    .ct_pulse       (ct_pulse),
    .ct_data        (ct_data),
    .pr_valid       (pr_valid),
    .pr_ready       (pr_ready),
    .pr_trip        (pr_trip),
    .pr_gate        (pr_gate),
    .pr_last        (pr_last),
    .pr_field       (pr_field),
    .backend_regs   (backend_regs),
    .backend_status (backend_status)
  );
`endif

endmodule
