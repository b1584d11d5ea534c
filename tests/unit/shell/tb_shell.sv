// ============================================================================
// tb_shell.sv : shell power-up, clock loss and recovery without the host
// ============================================================================

`timescale 1ps/1ps

module tb_shell;
  import rsp_pkg::*;

  localparam real PERIOD = 10000.0;

  // ==========================================================================
  // Board clocks
  // ==========================================================================

  logic ctrl_clk    = 1'b0;
  logic backend_clk = 1'b0;
  logic sram_clk_shifted = 1'b0;
  logic eth_clk     = 1'b0;
  logic eth_clk90   = 1'b0;

  always #10000 ctrl_clk = ~ctrl_clk;
  always #5556  backend_clk = ~backend_clk;
  always #5556  sram_clk_shifted = ~sram_clk_shifted;
  always #4000  eth_clk = ~eth_clk;
  always #4000  eth_clk90 = ~eth_clk90;

  // The sample PLL output and its quadrature copy stop while the reference
  // is lost.
  logic reference_present = 1'b1;
  logic sample_clk        = 1'b0;
  logic sample_clk_90     = 1'b0;

  // Both follow absolute time, so the PLL relocks with the same phase.
  initial forever begin
    #5000;
    sample_clk = reference_present && ($rtoi($realtime / 5000.0) % 2 == 1);
  end

  initial begin
    #7500;
    forever begin
      sample_clk_90 = reference_present && ($rtoi(($realtime - 7500.0) / 5000.0) % 2 == 0);
      #5000;
    end
  end

  logic ctrl_locked    = 1'b0;
  logic backend_locked = 1'b0;
  logic sample_locked  = 1'b0;

  // ==========================================================================
  // Converters
  // ==========================================================================

  // Converter c clock k rises (k + phase + 0.5) periods after time zero and
  // carries sample k. A stopped clock keeps the sample count running. The
  // converters are clocked from the reference, so they stop with it.
  logic       pattern_mode = 1'b0;
  logic [13:0] stuck_bit [3];
  real        phase   [3];
  logic       running [3];
  logic [2:0] adc_clk;
  logic [6:0] rise    [3];
  logic [6:0] fall    [3];

  for (genvar c = 0; c < 3; c++) begin : g_converter
    initial begin : generate_edges
      integer      k;
      logic [13:0] code;
      adc_clk[c] = 1'b0;
      rise[c]    = '0;
      fall[c]    = '0;
      k = 1;
      forever begin
        #((k + phase[c] + 0.5) * PERIOD - PERIOD / 4.0 - $realtime);
        code = pattern_mode ? 14'h2aaa & ~stuck_bit[c] : k[13:0];
        for (int i = 0; i < 7; i++) begin
          rise[c][i] = code[2*i];
          fall[c][i] = code[2*i+1];
        end
        #(PERIOD / 4.0);
        if (running[c] && reference_present) begin
          adc_clk[c] = 1'b1;
          #(PERIOD / 2.0);
          adc_clk[c] = 1'b0;
        end
        k = k + 1;
      end
    end
  end

  // ==========================================================================
  // Converter SPI, 24-bit frames to all three converters
  // ==========================================================================

  localparam logic [23:0] PATTERN_ON  = 24'h000d04;
  localparam logic [23:0] PATTERN_OFF = 24'h000d00;

  logic        spi_sclk;
  logic        spi_mosi;
  logic [2:0]  spi_cs_n;
  logic [23:0] spi_shift;
  integer      spi_frames = 0;

  always @(posedge spi_sclk) if (spi_cs_n == 3'b000) spi_shift <= {spi_shift[22:0], spi_mosi};

  always @(posedge spi_cs_n[0]) begin
    spi_frames = spi_frames + 1;
    if (spi_shift == PATTERN_ON)  pattern_mode = 1'b1;
    if (spi_shift == PATTERN_OFF) pattern_mode = 1'b0;
  end

  // ==========================================================================
  // Shell
  // ==========================================================================

  logic [13:0] sample [3];
  logic [2:0]  good;
  logic        pulse_trigger;
  logic        dwell_start;
  logic [15:0] dwell_number;
  logic        rst_sample;
  logic        rst_backend;
  logic [3:0]  trigger;

  rsp_shell u_shell (
    .image_id           (8'h47),
    .ctrl_clk           (ctrl_clk),
    .ctrl_locked        (ctrl_locked),
    .sample_clk         (sample_clk),
    .sample_clk_90      (sample_clk_90),
    .sample_locked      (sample_locked),
    .backend_clk        (backend_clk),
    .sram_clk_shifted   (sram_clk_shifted),
    .backend_locked     (backend_locked),
    .eth_tx_clk         (eth_clk),
    .eth_tx_clk90       (eth_clk90),
    .eth_rx_clk         (eth_clk),
    .adc_h_clk          (adc_clk[0]),
    .adc_v_clk          (adc_clk[1]),
    .adc_b_clk          (adc_clk[2]),
    .adc_h_rise         (rise[0]),
    .adc_h_fall         (fall[0]),
    .adc_v_rise         (rise[1]),
    .adc_v_fall         (fall[1]),
    .adc_b_rise         (rise[2]),
    .adc_b_fall         (fall[2]),
    .delay_loadn        (),
    .delay_direction    (),
    .delay_move         (),
    .adc_spi_sclk       (spi_sclk),
    .adc_spi_mosi       (spi_mosi),
    .adc_spi_miso       (1'b0),
    .adc_spi_cs_n       (spi_cs_n),
    .flash_sclk         (),
    .flash_cs_n         (),
    .flash_mosi         (),
    .flash_miso         (1'b0),
    .flash_wp_n         (),
    .flash_hold_n       (),
    .programn_request   (),
    .led                (),
    .trigger            (trigger),
    .ssi_clk            (),
    .ssi_azimuth        (1'b1),
    .ssi_elevation      (1'b1),
    .rgmii_txc          (),
    .rgmii_tx_ctl       (),
    .rgmii_txd          (),
    .rgmii_rx_ctl       (1'b0),
    .rgmii_rxd          (4'd0),
    .mdc                (),
    .mdio_out           (),
    .mdio_drive         (),
    .mdio_in            (1'b1),
    .phy_reset_n        (),
    .sram_clk           (),
    .sram_address       (),
    .sram_ce_n          (),
    .sram_we_n          (),
    .sram_oe_n          (),
    .sram_adv_ld_n      (),
    .sram_cke_n         (),
    .sram_zz            (),
    .sram_mode          (),
    .sram_bw_n          (),
    .sram_dq_out        (),
    .sram_dq_t          (),
    .sram_dq_in         (36'd0),
    .rst_sample         (rst_sample),
    .rst_backend        (rst_backend),
    .adc_h_sample       (sample[0]),
    .adc_h_good         (good[0]),
    .adc_v_sample       (sample[1]),
    .adc_v_good         (good[1]),
    .adc_b_sample       (sample[2]),
    .adc_b_good         (good[2]),
    .pulse_trigger      (pulse_trigger),
    .dwell_start        (dwell_start),
    .settings           (),
    .dwell_number       (dwell_number),
    .pulse_number       (),
    .azimuth            (),
    .elevation          (),
    .coef_write         (),
    .coef_filter        (),
    .coef_address       (),
    .coef_data          (),
    .rc_valid           (1'b0),
    .rc_word            (38'd0),
    .status_increment   (32'd0),
    .status_burst_phase (16'd0),
    .status_burst_freq  (16'd0),
    .status_burst_valid (1'b0),
    .status_pulse_cut   (1'b0),
    .ct_valid           (),
    .ct_ready           (1'b1),
    .ct_kind            (),
    .ct_gate            (),
    .ct_stream          (),
    .ct_pulse           (),
    .ct_data            (),
    .pr_valid           (1'b0),
    .pr_ready           (),
    .pr_trip            (1'b0),
    .pr_gate            (11'd0),
    .pr_last            (1'b0),
    .pr_field           (128'd0),
    .backend_regs       (),
    .backend_status     (512'd0)
  );

  // ==========================================================================
  // Register bus, driven in place of the host port
  // ==========================================================================

  integer errors = 0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output bit error, output logic [31:0] read_data);
    integer waited;
    @(posedge ctrl_clk);
    force u_shell.bus_request    = 1'b1;
    force u_shell.bus_write      = write;
    force u_shell.bus_address    = address;
    force u_shell.bus_write_data = data;
    waited = 0;
    do begin
      @(posedge ctrl_clk);
      waited = waited + 1;
    end while (!u_shell.bus_done && waited < 10000);
    error     = u_shell.bus_error;
    read_data = u_shell.bus_read_data;
    force u_shell.bus_request = 1'b0;
    if (!u_shell.bus_done) begin
      $display("FAIL access to %h never completed", address);
      errors = errors + 1;
    end
  endtask

  task automatic check(input string step, input bit condition);
    if (condition) $display("ok   %s (%0t ns)", step, $realtime / 1000);
    else begin
      $display("FAIL %s (%0t ns)", step, $realtime / 1000);
      errors = errors + 1;
    end
  endtask

  // ==========================================================================
  // Range zero checker
  // ==========================================================================

  logic [13:0] cycle;
  logic [13:0] offset [3];
  logic [13:0] reference_offset;
  logic        reference_set = 1'b0;
  integer      bad_good = 0;
  integer      pulses   = 0;

  always @(posedge sample_clk) begin
    // time-based, so a stopped sample clock does not shift the count
    cycle = 14'($rtoi($realtime / PERIOD));
    if (pulse_trigger) pulses = pulses + 1;
    for (int c = 0; c < 3; c++) begin
      offset[c] = cycle - {~sample[c][13], sample[c][12:0]};
      if (good[c] && !rst_sample) begin
        if (!reference_set) begin
          reference_offset = offset[c];
          reference_set    = 1'b1;
        end else if (offset[c] != reference_offset) begin
          bad_good = bad_good + 1;
        end
      end
    end
  end

  task automatic wait_running(input string step, input integer limit_us);
    integer waited;
    waited = 0;
    while (!(u_shell.sequence_state == 4'd7 && &good && !rst_sample) && waited < limit_us) begin
      #1000000;
      waited = waited + 1;
    end
    check(step, u_shell.sequence_state == 4'd7 && &good);
  endtask

  // watchdog
  initial begin
    #10_000_000_000;
    $display("FAIL tb_shell: watchdog");
    $finish;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit          error;
  logic [31:0] value;
  integer      pulses_before;
  integer      frames_before;

  initial begin
    phase[0] = 0.6;  phase[1] = 0.4;  phase[2] = 0.8;
    running[0] = 1'b1; running[1] = 1'b1; running[2] = 1'b1;
    stuck_bit[0] = '0; stuck_bit[1] = '0; stuck_bit[2] = '0;
    force u_shell.bus_request    = 1'b0;
    force u_shell.bus_write      = 1'b0;
    force u_shell.bus_address    = 16'd0;
    force u_shell.bus_write_data = 32'd0;

    #2000000;
    ctrl_locked = 1'b1;
    #3000000;
    backend_locked = 1'b1;
    sample_locked  = 1'b1;

    // power-up: monitors need two windows, then alignment
    wait_running("power-up reaches the running state with all channels good", 1200);
    access(1'b0, 16'h0000, 32'd0, error, value);
    check("identity reads through the bus", !error && value == 32'h5253_5047);

    access(1'b0, 16'h007c, 32'd0, error, value);
    check("sample_clk monitor counts 32,768 per window",
          !error && value[17:0] >= 18'd32735 && value[17:0] <= 18'd32801);
    access(1'b1, 16'h1050, 32'h0001_2345, error, value);
    access(1'b0, 16'h1050, 32'd0, error, value);
    check("trigger 2 delay reads back", !error && value == 32'h0001_2345);
    access(1'b0, 16'h1048, 32'd0, error, value);
    check("trigger 1 delay keeps its reset value", !error && value == 32'd0);
    access(1'b1, 16'h2004, 32'hcafe_0001, error, value);
    access(1'b0, 16'h2004, 32'd0, error, value);
    check("back-end core word reads back", !error && value == 32'hcafe_0001);
    access(1'b0, 16'h2104, 32'd0, error, value);
    check("series gate window keeps its reset value", !error && value == 32'h07ff_0000);
    access(1'b1, 16'h2180, 32'd1, error, value);
    check("write to a back-end counter completes with error", error);
    access(1'b1, 16'h0060, 32'd1, error, value);
    check("write to the PLL status completes with error", error);
    access(1'b0, 16'h0060, 32'd0, error, value);
    check("PLL status reads all three locked through its synchronizer", !error && value == 32'd7);
    access(1'b1, 16'h1000, 32'd0, error, value);
    access(1'b1, 16'h0070, 32'd0, error, value);
    check("write to a read-only monitor count completes with error", error);
    access(1'b1, 16'h1004, 32'd2000, error, value);
    check("PRT write to the sample domain", !error);
    access(1'b1, 16'h1000, 32'd1, error, value);
    check("run set", !error);
    #100000000;
    check("pulses are triggered", pulses >= 4);

    // converter V clock stops for 20 us
    running[1] = 1'b0;
    #3000000;
    check("all channels invalid while converter V is lost", good == 3'b000);
    check("no invalid sample was marked good", bad_good == 0);
    running[1] = 1'b1;
    wait_running("recovery after the converter clock returns, without the host", 1200);
    #20000000;
    check("range zero unchanged after the converter clock loss", bad_good == 0 && &good);

    // reference lost for 50 us
    reference_present = 1'b0;
    sample_locked     = 1'b0;
    #2000000;
    access(1'b1, 16'h1004, 32'd3000, error, value);
    check("sample-domain write while the reference is lost completes with error", error);
    #48000000;
    reference_present = 1'b1;
    #5000000;
    sample_locked = 1'b1;
    pulses_before = pulses;
    wait_running("recovery after the reference returns, without the host", 1500);
    #50000000;
    check("triggers resume with the settings kept", pulses - pulses_before >= 2);
    access(1'b0, 16'h1004, 32'd0, error, value);
    check("PRT setting survived the clock fault", !error && value == 32'd2000);
    check("range zero unchanged after the reference loss", bad_good == 0 && &good);
    $display("     offsets %0d %0d %0d, reference %0d, good samples off range zero %0d",
             offset[0], offset[1], offset[2], reference_offset, bad_good);

    // a host reset of the sample domain clears its registers
    access(1'b1, 16'h0008, 32'h2, error, value);
    #5000000;
    access(1'b0, 16'h1000, 32'd0, error, value);
    check("host reset of the sample domain clears run", !error && value == 32'd0);

    // pattern check through the converter SPI, frames left-justified
    frames_before = spi_frames;
    access(1'b1, 16'h000c, {PATTERN_ON, 8'd0}, error, value);
    access(1'b1, 16'h0010, {PATTERN_OFF, 8'd0}, error, value);
    access(1'b1, 16'h0008, 32'h1, error, value);
    #5000000;
    wait_running("restart with the pattern check reaches the running state", 1500);
    access(1'b0, 16'h0004, 32'd0, error, value);
    check("every channel passed the pattern check", !error && value[6:4] == 3'b000
          && spi_frames - frames_before == 2);
    check("converters are back in normal mode", !pattern_mode);

    stuck_bit[2] = 14'h0020;
    access(1'b1, 16'h0008, 32'h1, error, value);
    #5000000;
    wait (u_shell.sequence_state == 4'd7);
    #1000000;
    access(1'b0, 16'h0004, 32'd0, error, value);
    check("a stuck bit of converter B fails its pattern check", !error && value[6:4] == 3'b100);
    check("converter B is marked invalid and H, V stay valid", good == 3'b011);

    if (errors == 0) $display("PASS tb_shell");
    else             $display("FAIL tb_shell: %0d errors", errors);
    $finish;
  end

endmodule
