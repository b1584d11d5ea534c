// ============================================================================
// tb_release.sv : pin-level smoke and four-state run of an image
// ============================================================================

`timescale 1ns / 1ps

`ifndef RELEASE_TOP
`define RELEASE_TOP rsp_top_g
`endif

module tb_release;

  // Image letter of IDENTITY, and whether recohered time series must leave
  parameter logic [7:0] IMAGE_LETTER = 8'h47;
  parameter bit         EXPECT_SERIES = 1'b0;
  parameter bit         EXPECT_PRODUCTS = 1'b0;

  // Cycles of its own clock after a domain's reset release from which every
  // control output of the domain must be known
  localparam int SETTLE_CYCLES = 16;

  int checks_passed = 0, checks_failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      checks_passed++;
      $display("ok   %s", what);
    end else begin
      checks_failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic finish_report();
    if (checks_passed + checks_failed == 0) begin
      $display("FAIL no check was run");
      checks_failed++;
    end
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) $fatal(1, "testbench failed");
    $finish(0);
  endtask

  // ==========================================================================
  // Board
  // ==========================================================================

  logic board_osc = 1'b0, sample_ref = 1'b0;

  always #20 board_osc = ~board_osc;
  initial begin
    #1.0;
    forever #5 sample_ref = ~sample_ref;
  end

  wire        adc_h_clk_p, adc_v_clk_p, adc_b_clk_p;
  wire  [6:0] adc_h_data_p, adc_v_data_p, adc_b_data_p;
  wire        adc_spi_sclk, adc_spi_mosi;
  wire  [2:0] adc_spi_cs_n;
  wire  [7:0] led;
  logic       rgmii_rxc = 1'b0, rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = 4'h0;
  wire        rgmii_txc, rgmii_tx_ctl;
  wire  [3:0] rgmii_txd;
  wire        mdc, phy_reset_n;
  tri1        mdio;
  wire [35:0] sram_dq;
  wire  [3:0] sram_bw_n;
  wire        sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, sram_cke_n, sram_zz, sram_mode;
  wire [19:0] sram_address;
  wire  [3:0] trigger;
  wire        ssi_clk, ssi_azimuth, ssi_elevation, programn_request;
  wire        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;

  adc_lvds_model converter_h (.dclk_p (adc_h_clk_p), .dclk_n (), .data_p (adc_h_data_p), .data_n ());
  adc_lvds_model converter_v (.dclk_p (adc_v_clk_p), .dclk_n (), .data_p (adc_v_data_p), .data_n ());
  adc_lvds_model converter_b (.dclk_p (adc_b_clk_p), .dclk_n (), .data_p (adc_b_data_p), .data_n ());

  // The receive clock reaches the input cells in the middle of the data eye
  wire rgmii_rxc_at_cells;
  assign #(1.9) rgmii_rxc_at_cells = rgmii_rxc;

  `RELEASE_TOP dut (
    .adc_h_clk_p, .adc_h_data_p, .adc_v_clk_p, .adc_v_data_p, .adc_b_clk_p, .adc_b_data_p,
    .sample_ref_p (sample_ref), .adc_spi_sclk, .adc_spi_mosi, .adc_spi_miso (1'b0), .adc_spi_cs_n,
    .board_osc, .led,
    .rgmii_rxc (rgmii_rxc_at_cells), .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n,
    .sram_dq, .sram_bw_n, .sram_clk, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_ld_n,
    .sram_cke_n, .sram_zz, .sram_mode, .sram_address,
    .trigger, .ssi_clk, .ssi_azimuth, .ssi_elevation, .programn_request,
    .flash_cs_n, .flash_mosi, .flash_miso (1'b0), .flash_wp_n, .flash_hold_n
  );

  // SRAM behind the nominal clock delay of the board
  wire sram_clk_at_device;
  assign #(3.5) sram_clk_at_device = sram_clk;

  zbt_sram_model sram (
    .clk (sram_clk_at_device), .cke_n (sram_cke_n), .ce_n (sram_ce_n), .we_n (sram_we_n),
    .adv_ld_n (sram_adv_ld_n), .oe_n (sram_oe_n), .bw_n (sram_bw_n), .addr (sram_address),
    .dq (sram_dq)
  );

  ssi_encoder_model azimuth_encoder (.ssi_clk, .data (ssi_azimuth));
  ssi_encoder_model elevation_encoder (.ssi_clk, .data (ssi_elevation));

  // Each converter SPI frame with clock edges toggles the test pattern,
  // because the pattern-on and pattern-off frames are equal after reset
  int spi_bits = 0, spi_frames = 0;
  always @(negedge adc_spi_cs_n[0]) spi_bits = 0;
  always @(posedge adc_spi_sclk) if (adc_spi_cs_n[0] === 1'b0) spi_bits++;
  always @(posedge adc_spi_cs_n[0]) begin
    if (spi_bits != 0) begin
      spi_frames++;
      converter_h.test_pattern_on = !converter_h.test_pattern_on;
      converter_v.test_pattern_on = !converter_v.test_pattern_on;
      converter_b.test_pattern_on = !converter_b.test_pattern_on;
    end
  end

  // ==========================================================================
  // Four-state watch of the control outputs (RTL only)
  // ==========================================================================

`ifdef RELEASE_FOURSTATE
  // The flattened elaboration keeps the hierarchical names as escaped identifiers
  wire ctrl_clk    = dut.\u_shell_io.u_shell.ctrl_clk ;
  wire rst_ctrl    = dut.\u_shell_io.u_shell.rst_ctrl ;
  wire sample_clk  = dut.\u_shell_io.u_shell.sample_clk ;
  wire rst_sample  = dut.\u_shell_io.u_shell.rst_sample ;
  wire backend_clk = dut.\u_shell_io.u_shell.backend_clk ;
  wire rst_backend = dut.\u_shell_io.u_shell.rst_backend ;
  wire eth_tx_clk  = dut.\u_shell_io.u_shell.eth_tx_clk ;
  wire rst_eth_tx  = dut.\u_shell_io.u_shell.rst_eth_tx ;

  wire [19:0] ctrl_outputs = {adc_spi_sclk, adc_spi_mosi, adc_spi_cs_n, led, mdc, phy_reset_n, ssi_clk,
                              programn_request, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n};
  wire [3:0]  sample_outputs = trigger;
  wire [31:0] backend_outputs = {sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, sram_cke_n,
                                 sram_zz, sram_mode, sram_bw_n, sram_address};
  wire [5:0]  eth_outputs = {rgmii_txc, rgmii_tx_ctl, rgmii_txd};

  int unknown_events[4] = '{0, 0, 0, 0};
  int releases[4] = '{0, 0, 0, 0};
  bit watching[4] = '{0, 0, 0, 0};

  task automatic report_unknown(input int domain, input string name, input logic [31:0] value);
    unknown_events[domain]++;
    if (unknown_events[domain] <= 3)
      $display("FAIL %0.3f us: %s control outputs unknown: %b", $realtime / 1000.0, name, value);
  endtask

  // Domain watch: armed SETTLE_CYCLES after each release, disarmed at reset
  `define WATCH_DOMAIN(INDEX, CLOCK, RESET, OUTPUTS, NAME)                       \
    always @(posedge CLOCK or posedge RESET)                                      \
      if (RESET === 1'b1) watching[INDEX] <= 1'b0;                               \
    initial forever begin                                                         \
      wait (RESET === 1'b0);                                                      \
      releases[INDEX]++;                                                          \
      repeat (SETTLE_CYCLES) @(posedge CLOCK);                                    \
      if (RESET === 1'b0) watching[INDEX] = 1'b1;                                 \
      wait (RESET !== 1'b0);                                                      \
    end                                                                           \
    always @(OUTPUTS or watching[INDEX])                                          \
      if (watching[INDEX] && $isunknown(OUTPUTS)) report_unknown(INDEX, NAME, 32'(OUTPUTS));

  `WATCH_DOMAIN(0, ctrl_clk, rst_ctrl, ctrl_outputs, "ctrl_clk")
  `WATCH_DOMAIN(1, sample_clk, rst_sample, sample_outputs, "sample_clk")
  `WATCH_DOMAIN(2, backend_clk, rst_backend, backend_outputs, "backend_clk")
  `WATCH_DOMAIN(3, eth_tx_clk, rst_eth_tx, eth_outputs, "eth_tx_clk")
`endif

  // ==========================================================================
  // Rate counters (RTL of variant S only)
  // ==========================================================================

  bit      counting = 1'b0;
  longint  series_packets = 0, series_bytes = 0, product_bytes = 0;

`ifdef RELEASE_RATE
  wire rate_sample_clk = dut.u_front_end.sample_clk;

  longint  converter_samples [3] = '{0, 0, 0};
  longint  sram_writes = 0, sram_reads = 0, sample_cycles = 0;
  int      dwells_started = 0, pulses_counted = 0, short_pulses = 0;
  int      gate_words = 0, gates_h = 0, gates_v = 0;
  realtime first_gate = 0.0, last_gate = 0.0, slowest_gate_rate = 1.0e12;

  always @(posedge rate_sample_clk) begin
    if (dut.u_front_end.pulse_trigger && dut.u_front_end.dwell_start) dwells_started++;
    if (counting) begin
      sample_cycles++;
      converter_samples[0] += dut.adc_h_good;
      converter_samples[1] += dut.adc_v_good;
      converter_samples[2] += dut.adc_b_good;
    end
  end

  // In-pulse gate rate from the first and last gate of each pulse
  task automatic close_pulse();
    if (counting && gates_h > 0) begin
      pulses_counted++;
      if (gates_h != 2048 || gates_v != 2048) short_pulses++;
      if (gates_h > 1 && (gates_h - 1) / ((last_gate - first_gate) * 1.0e-9) < slowest_gate_rate)
        slowest_gate_rate = (gates_h - 1) / ((last_gate - first_gate) * 1.0e-9);
    end
    gate_words = 0;
    gates_h = 0;
    gates_v = 0;
  endtask

  always @(posedge rate_sample_clk)
    if (dut.u_front_end.rc_valid) begin
      if (dut.u_front_end.rc_word[37]) begin
        close_pulse();
      end else if (!dut.u_front_end.rc_word[36]) begin
        if (gate_words % 4 == 0) begin
          if (gates_h == 0) first_gate = $realtime;
          last_gate = $realtime;
          gates_h++;
        end
        if (gate_words % 4 == 1) gates_v++;
        gate_words++;
      end
    end

  // SRAM commands at the pins
  always @(posedge sram_clk)
    if (counting && sram_ce_n === 1'b0 && sram_adv_ld_n === 1'b0) begin
      if (sram_we_n === 1'b0) sram_writes++;
      else sram_reads++;
    end
`endif

  // ==========================================================================
  // PHY: frames towards the image
  // ==========================================================================

  always #4 rgmii_rxc = ~rgmii_rxc;

  logic [7:0] send_buffer [0:1599];
  logic [7:0] wire_buffer [0:1599];
  logic [7:0] received [0:2047];

  function automatic logic [31:0] crc32(input int length, input bit from_wire, input int first);
    logic [31:0] crc;
    logic [7:0]  data;
    crc = 32'hFFFF_FFFF;
    for (int n = 0; n < length; n++) begin
      data = from_wire ? received[first + n] : send_buffer[n];
      crc ^= {24'd0, data};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // send_buffer holds the frame from the destination MAC on
  task automatic send_frame(input int length);
    logic [31:0] fcs;
    int          total;
    while (length < 60) begin
      send_buffer[length] = 8'h00;
      length++;
    end
    fcs = crc32(length, 1'b0, 0);
    for (int n = 0; n < 7; n++) wire_buffer[n] = 8'h55;
    wire_buffer[7] = 8'hD5;
    for (int n = 0; n < length; n++) wire_buffer[8 + n] = send_buffer[n];
    for (int b = 0; b < 4; b++) wire_buffer[8 + length + b] = fcs[8*b +: 8];
    total = 12 + length;
    for (int n = 0; n < total; n++) begin
      @(posedge rgmii_rxc);
      #0.2;
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd    = wire_buffer[n][3:0];
      @(negedge rgmii_rxc);
      #0.2;
      rgmii_rxd    = wire_buffer[n][7:4];
    end
    @(posedge rgmii_rxc);
    #0.2;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'h0;
    repeat (12) @(posedge rgmii_rxc);
  endtask

  localparam logic [47:0] HOST_MAC    = 48'h02_11_22_33_44_55;
  localparam logic [31:0] HOST_IP     = 32'hC0A8_0101;
  localparam logic [47:0] STATION_MAC = 48'h02_00_00_52_53_50;
  localparam logic [31:0] STATION_IP  = 32'hC0A8_0164;
  localparam logic [15:0] HOST_PORT    = 16'd5000;
  localparam logic [15:0] STATION_PORT = 16'd21075;

  task automatic put_bytes(inout int at, input logic [63:0] value, input int count);
    for (int b = count - 1; b >= 0; b--) begin
      send_buffer[at] = value[8*b +: 8];
      at++;
    end
  endtask

  task automatic send_arp_request();
    int at = 0;
    put_bytes(at, 48'hFFFF_FFFF_FFFF, 6);
    put_bytes(at, HOST_MAC, 6);
    put_bytes(at, 64'h0806_0001_0800_0604, 8);
    put_bytes(at, 16'h0001, 2);
    put_bytes(at, HOST_MAC, 6);
    put_bytes(at, HOST_IP, 4);
    put_bytes(at, 48'h0, 6);
    put_bytes(at, STATION_IP, 4);
    send_frame(at);
  endtask

  // One register operation in one request
  logic [15:0] sequence_number = 16'd1;

  task automatic send_request(input bit write, input logic [15:0] address, input logic [31:0] value);
    int          at = 0;
    logic [15:0] checksum_sum;
    logic [31:0] sum;
    put_bytes(at, STATION_MAC, 6);
    put_bytes(at, HOST_MAC, 6);
    put_bytes(at, 16'h0800, 2);
    put_bytes(at, 64'h4500_0028_1234_4000, 8);
    put_bytes(at, 32'h4011_0000, 4);
    put_bytes(at, HOST_IP, 4);
    put_bytes(at, STATION_IP, 4);
    sum = 0;
    for (int n = 14; n < 34; n += 2) sum += {send_buffer[n], send_buffer[n + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    checksum_sum = ~sum[15:0];
    send_buffer[24] = checksum_sum[15:8];
    send_buffer[25] = checksum_sum[7:0];
    put_bytes(at, {HOST_PORT, STATION_PORT, 16'd20, 16'h0000}, 8);
    put_bytes(at, {sequence_number, 16'd1}, 4);
    put_bytes(at, {address, 7'd0, write, 8'h00, value}, 8);
    send_frame(at);
  endtask

  // ==========================================================================
  // PHY: frames from the image
  // ==========================================================================

  int         received_length = 0;
  logic [3:0] low_nibble;
  logic       frame_enable = 1'b0;
  int         frames_received = 0, fcs_errors = 0, arp_replies = 0;
  int         udp_to_port [3] = '{0, 0, 0};
  logic [15:0] response_sequence = 16'hFFFF, response_expected = 16'h0;
  logic [7:0]  response_request = 8'hFF;
  logic [7:0]  response_status = 8'hFF;
  logic [31:0] response_value = 32'h0;
  int          responses = 0;

  always @(posedge rgmii_txc) begin
    low_nibble   = rgmii_txd;
    frame_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (frame_enable === 1'b1) begin
      if (received_length < 2048) received[received_length] = {rgmii_txd, low_nibble};
      received_length++;
    end else if (received_length != 0) begin
      take_frame();
      received_length = 0;
    end
  end

  function automatic logic [15:0] word_at(input int at);
    return {received[at], received[at + 1]};
  endfunction

  task automatic take_frame();
    int          first, length;
    logic [31:0] fcs;
    frames_received++;
    first = 8;
    length = received_length - 12;
    if (received_length < 72 || received[7] !== 8'hD5) begin
      fcs_errors++;
      return;
    end
    fcs = {received[first + length + 3], received[first + length + 2], received[first + length + 1],
           received[first + length]};
    if ($test$plusargs("show_frames"))
      $display("frame of %0d bytes: %h %h %h %h %h %h %h %h %h %h %h %h %h %h", length, received[first],
               received[first + 6], received[first + 12], received[first + 13], received[first + 14],
               received[first + 20], received[first + 21], received[first + 23], received[first + 28],
               received[first + 31], received[first + 36], received[first + 37], received[first + 42],
               received[first + 44]);
    // A frame with an unknown byte counts as bad, because its FCS would
    // compare equal to a CRC formed over the same unknown bytes
    for (int i = first; i < first + length + 4; i++)
      if ($isunknown(received[i])) begin
        fcs_errors++;
        return;
      end
    if (crc32(length, 1'b1, first) !== fcs) begin
      fcs_errors++;
      return;
    end
    if (word_at(first + 12) == 16'h0806 && word_at(first + 20) == 16'h0002 &&
        {word_at(first + 28), word_at(first + 30)} == STATION_IP)
      arp_replies++;
    if (word_at(first + 12) == 16'h0800 && received[first + 23] == 8'h11) begin
      case (word_at(first + 36))
        HOST_PORT: begin
          udp_to_port[0]++;
          response_sequence = word_at(first + 42);
          response_request  = received[first + 44];
          response_expected = word_at(first + 46);
          response_status   = received[first + 49];
          response_value    = {word_at(first + 50), word_at(first + 52)};
          responses++;
        end
        16'd21076: begin
          udp_to_port[1]++;
          if (counting) product_bytes += word_at(first + 38) - 16'd24;
        end
        16'd21077: begin
          udp_to_port[2]++;
          if (counting) begin
            series_packets++;
            series_bytes += word_at(first + 38) - 16'd24;
          end
        end
        default: ;
      endcase
    end
  endtask

  // Register access of one operation. The first request of a host opens its
  // entry in the host table without executing, and the answer names the
  // sequence number to use, so the request is sent again with it.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output logic [7:0] status, output logic [31:0] read_value);
    bit executed = 1'b0;
    for (int attempt = 0; attempt < 4 && !executed; attempt++) begin
      response_sequence = ~sequence_number;
      send_request(write, address, value);
      for (int waited = 0; waited < 100 && response_sequence != sequence_number; waited++) #1000;
      if (response_sequence == sequence_number) begin
        if (response_request == 8'd0 || response_request == 8'd1)
          executed = 1'b1;
        else if (response_request == 8'd2 || response_request == 8'd3)
          sequence_number = response_expected - 16'd1;
        sequence_number++;
      end
    end
    status     = executed ? response_status : 8'hFF;
    read_value = executed ? response_value : 32'h0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [7:0]  status;
  logic [31:0] value;
  realtime     trigger_time [0:3];
  int          trigger_count = 0;

`ifdef RELEASE_RATE
  // Full size: D = 10, 2,048 gates, 64-pulse dwells, back-to-back pulses
  // (PRT 83,968 samples with range zero at 1,024), and the time series of
  // H1 and V1 over gates 0 to 1,679, which is 160 Mb/s of samples.
  localparam int RATE_PRT = 83968;

  task automatic run_rates();
    logic [7:0]  status;
    logic [31:0] value;
    realtime     window;
    real         dwell_time;
    access(1'b1, 16'h1004, RATE_PRT, status, value);
    access(1'b1, 16'h1008, 32'd2047, status, value);
    access(1'b1, 16'h100C, 32'd10, status, value);
    access(1'b1, 16'h1010, 32'd63, status, value);
    access(1'b1, 16'h1060, 32'h1, status, value);
    access(1'b1, 16'h2104, {5'd0, 11'd1679, 16'd0}, status, value);
    access(1'b1, 16'h2100, 32'h0000_0033, status, value);
    access(1'b1, 16'h1000, 32'h1, status, value);
    check(status == 8'h00, "full-size settings and RUN");

    // Dwell 1 is measured whole, from its first trigger to that of dwell 2
    wait (dwells_started == 2);
    counting = 1'b1;
    window = $realtime;
    wait (dwells_started == 3);
    counting = 1'b0;
    window = $realtime - window;
    dwell_time = window * 1.0e-9;

    $display("RATE window %0.3f ms (one dwell)", window / 1.0e6);
    $display("RATE converter samples H %0d V %0d B %0d in %0d sample clocks: %0.3f %0.3f %0.3f MS/s",
             converter_samples[0], converter_samples[1], converter_samples[2], sample_cycles,
             converter_samples[0] / dwell_time / 1.0e6, converter_samples[1] / dwell_time / 1.0e6,
             converter_samples[2] / dwell_time / 1.0e6);
    $display("RATE pulses %0d, %0d not of 2,048 gates, slowest in-pulse gate rate %0.4f M gates/s per channel",
             pulses_counted, short_pulses, slowest_gate_rate / 1.0e6);
    $display("RATE SRAM writes %0d (%0.3f M/s over the dwell), reads %0d (%0.3f M/s)", sram_writes,
             sram_writes / dwell_time / 1.0e6, sram_reads, sram_reads / dwell_time / 1.0e6);
    $display("RATE time series %0d packets, %0d sample bytes: %0.2f Mb/s", series_packets, series_bytes,
             series_bytes * 8.0 / dwell_time / 1.0e6);
    $display("RATE products %0d bytes: %0.2f Mb/s", product_bytes, product_bytes * 8.0 / dwell_time / 1.0e6);

    check(converter_samples[0] == sample_cycles && converter_samples[1] == sample_cycles &&
          converter_samples[2] == sample_cycles, "every converter sample valid in the dwell");
    check(pulses_counted == 64 && short_pulses == 0, "64 pulses of 2,048 gates in the dwell");
    check(slowest_gate_rate >= 2.5e6 * 0.9999, "2.5 M gates/s per channel within each pulse");
    check(sram_writes == 64 * 2048 * 4, $sformatf("%0d SRAM writes in the dwell, want %0d", sram_writes,
                                                  64 * 2048 * 4));
    check(series_bytes * 8.0 / dwell_time >= 160.0e6, "time series at 160 Mb/s");
    if (EXPECT_PRODUCTS) begin
      check(product_bytes > 0, "product packets in the dwell");
      check(sram_reads == 64 * 2048 * 4, $sformatf("%0d SRAM reads in the dwell, want %0d", sram_reads,
                                                   64 * 2048 * 4));
    end
    access(1'b0, 16'h2184, 32'h0, status, value);
    check(status == 8'h00 && value[31:16] == 0, $sformatf("time-series packets dropped: %0d", value[31:16]));
  endtask
`endif

  always @(posedge trigger[0]) begin
    if (trigger_count < 4) trigger_time[trigger_count] = $realtime;
    trigger_count++;
  end

  initial begin
    converter_h.start_ns = 7.0;
    converter_v.start_ns = 8.5;
    converter_b.start_ns = 9.5;
    converter_h.test_pattern = 14'h2AAA;
    converter_v.test_pattern = 14'h2AAA;
    converter_b.test_pattern = 14'h2AAA;
    converter_h.ramp_span = 1024;
    converter_v.ramp_span = 1024;
    converter_b.ramp_span = 1024;

    // Power-up: the host port answers once the sequencer releases Ethernet
    #300_000;
    for (int attempt = 0; attempt < 40 && arp_replies == 0; attempt++) begin
      send_arp_request();
      #50_000;
    end
    check(arp_replies == 1, $sformatf("ARP reply at %0.1f us (%0d replies, %0d frames, %0d FCS errors)",
                                      $realtime / 1000.0, arp_replies, frames_received, fcs_errors));

    access(1'b0, 16'h0000, 32'h0, status, value);
    check(status == 8'h00 && value == {24'h525350, IMAGE_LETTER},
          $sformatf("IDENTITY status %0d value 0x%08h", status, value));

    for (int waited = 0; waited < 40; waited++) begin
      access(1'b0, 16'h0004, 32'h0, status, value);
      if (status == 8'h00 && value[3:0] == 4'd7 && value[12:11] == 2'b00) break;
      #50_000;
    end
    check(status == 8'h00 && value[3:0] == 4'd7 && value[12:11] == 2'b00,
          $sformatf("SEQUENCE_STATUS running at %0.1f us, value 0x%08h", $realtime / 1000.0, value));
    check(phy_reset_n === 1'b1, "PHY reset released after power-up");
    check(trigger === 4'b0000, $sformatf("triggers low with RUN clear (%b)", trigger));

    // LEDs set over the register bus appear on the pins
    access(1'b1, 16'h0038, 32'h5, status, value);
    #1000;
    check(status == 8'h00 && led[7:4] === 4'h5, $sformatf("LED write, status %0d pins %b", status, led));

    access(1'b1, 16'h2104, 32'h0010_0000, status, value);
    access(1'b0, 16'h2104, 32'h0, status, value);
    check(status == 8'h00 && value == 32'h0010_0000,
          $sformatf("back-end SERIES_GATES read back, status %0d value 0x%08h", status, value));
    if (EXPECT_SERIES) access(1'b1, 16'h2100, 32'h0000_0013, status, value);

`ifdef RELEASE_RATE
    run_rates();
`else
    // Short pulses with trigger 0 enabled, then RUN. Range zero 400 keeps
    // R + 4*D*G + 256 inside the 2,000-cycle PRT.
    access(1'b1, 16'h1004, 32'd2000, status, value);
    access(1'b1, 16'h1008, 32'd31, status, value);
    access(1'b1, 16'h1014, 32'd400, status, value);
    access(1'b1, 16'h1010, 32'd15, status, value);
    access(1'b1, 16'h1044, 32'd50, status, value);
    access(1'b1, 16'h1060, 32'h1, status, value);
    access(1'b1, 16'h1000, 32'h1, status, value);
    check(status == 8'h00, $sformatf("RUN set, status %0d", status));
    #100_000;
    check(trigger_count >= 4 && trigger_time[3] - trigger_time[2] > 19_999.0 &&
          trigger_time[3] - trigger_time[2] < 20_001.0,
          $sformatf("%0d triggers, period %0.1f ns", trigger_count, trigger_time[3] - trigger_time[2]));
    // The front end holds every pulse for its 9,601-cycle delay line, so the
    // first gate leaves about 100 us after its trigger
    if (EXPECT_SERIES) begin
      for (int wait_us = 0; wait_us < 200 && udp_to_port[2] == 0; wait_us++) #1000;
      check(udp_to_port[2] > 0, $sformatf("%0d time-series packets", udp_to_port[2]));
    end

    access(1'b1, 16'h1000, 32'h0, status, value);
    access(1'b0, 16'h1140, 32'h0, status, value);
    check(status == 8'h00 && value[21:16] >= 6'd4, $sformatf("TIMING_STATUS 0x%08h after RUN", value));
`endif
    check(fcs_errors == 0, $sformatf("%0d frames from the image, %0d FCS errors", frames_received, fcs_errors));
    $display("%0d converter SPI frames, %0d responses", spi_frames, responses);

`ifdef RELEASE_FOURSTATE
    // A planted unknown on one trigger output, to see the check fail
    if ($test$plusargs("plant_x")) begin
      force trigger = 4'b00x0;
      repeat (4) @(posedge sample_clk);
      release trigger;
    end

    // Host reset of the sample and back-end domains, then a quiet spell
    access(1'b1, 16'h0008, 32'h6, status, value);
    #20_000;
    for (int domain = 0; domain < 4; domain++)
      check(releases[domain] >= (domain == 1 || domain == 2 ? 2 : 1) && unknown_events[domain] == 0,
            $sformatf("domain %0d: %0d releases, %0d unknown control outputs after %0d cycles",
                      domain, releases[domain], unknown_events[domain], SETTLE_CYCLES));
`endif
    finish_report();
  end

  // Output reaches the log while a long netlist run is still going
  initial forever begin
    #100_000;
    $fflush;
  end

  initial begin
`ifdef RELEASE_RATE
    #200_000_000;
`else
    #3_000_000;
`endif
    $display("FAIL time limit");
    checks_failed++;
    finish_report();
  end

endmodule
