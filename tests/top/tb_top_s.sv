// ============================================================================
// tb_top_s.sv : variant S image with its board models
// ============================================================================

`timescale 1ns / 1ps

module tb_top_s;

  `include "tb_report.svh"
  `include "tb_vectors.svh"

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
    .rgmii_rxc (rgmii_rxc_at_cells), .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_reset_n,
    .sram_dq, .sram_bw_n, .sram_clk, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_ld_n,
    .sram_cke_n, .sram_zz, .sram_mode, .sram_address,
    .trigger, .ssi_clk, .ssi_azimuth, .ssi_elevation, .programn_request,
    .flash_cs_n, .flash_mosi, .flash_miso (1'b0), .flash_wp_n, .flash_hold_n
  );

  rgmii_phy_model phy (.rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd);

  // The receive clock reaches the input cells 0.8 to 2.6 ns after a data
  // transition (clock insertion less the data path, I/O budget section 3.3).
  // Simulation has no insertion delay, so the middle of that window is put
  // on the board instead.
  wire rgmii_rxc_at_cells;
  assign #(1.9) rgmii_rxc_at_cells = rgmii_rxc;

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

  // Converter SPI. Each converter takes the frames of its own chip select,
  // mode 0, MSB first. A 24-bit write of data 0x04 to register 0x00D
  // selects the test pattern and data 0x00 restores normal output.
  logic [31:0] spi_shift[3];
  int          spi_bits[3];
  int          spi_frames_each[3] = '{0, 0, 0};
  int          spi_frames = 0, chip_select_glitches = 0, split_selects = 0, clock_high_at_select = 0;
  logic [31:0] spi_frame_log[$];
  int          spi_length_log[$];
  realtime     spi_frame_end[$], spi_rising_edges[$];
  logic [2:0]  selects_before = 3'b111;

  always @(adc_spi_cs_n) begin
    if (adc_spi_cs_n !== 3'b111 && adc_spi_cs_n !== 3'b000) split_selects++;
    for (int k = 0; k < 3; k++) begin
      if (selects_before[k] !== 1'b0 && adc_spi_cs_n[k] === 1'b0) begin
        spi_bits[k]  = 0;
        spi_shift[k] = '0;
        if (adc_spi_sclk !== 1'b0) clock_high_at_select++;
      end
      if (selects_before[k] === 1'b0 && adc_spi_cs_n[k] !== 1'b0) take_spi_frame(k);
    end
    selects_before = adc_spi_cs_n;
  end

  always @(posedge adc_spi_sclk) begin
    if (adc_spi_cs_n[0] === 1'b0 && spi_frames == 0) spi_rising_edges.push_back($realtime);
    for (int k = 0; k < 3; k++)
      if (adc_spi_cs_n[k] === 1'b0) begin
        spi_shift[k] = {spi_shift[k][30:0], adc_spi_mosi};
        spi_bits[k]++;
      end
  end

  // Chip selects are high from configuration on, before ctrl_clk runs
  int chip_selects_low_early = 0;
  initial begin
    #1ns;
    while (dut.u_shell_io.u_shell.ctrl_clk !== 1'b1) begin
      if (adc_spi_cs_n !== 3'b111) chip_selects_low_early++;
      #10ns;
    end
  end

  function automatic void take_spi_frame(input int k);
    bit pattern;
    if (spi_bits[k] == 0) begin
      chip_select_glitches++;
      return;
    end
    spi_frames_each[k]++;
    if (k == 0) begin
      spi_frames++;
      spi_frame_log.push_back(spi_shift[0]);
      spi_length_log.push_back(spi_bits[0]);
      spi_frame_end.push_back($realtime);
    end
    if (spi_bits[k] != 24 || spi_shift[k][23:8] != 16'h000D || !(spi_shift[k][7:0] inside {8'h00, 8'h04}))
      return;
    pattern = spi_shift[k][7:0] == 8'h04;
    case (k)
      0: converter_h.test_pattern_on = pattern;
      1: converter_v.test_pattern_on = pattern;
      default: converter_b.test_pattern_on = pattern;
    endcase
  endfunction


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
  // Register protocol
  // ==========================================================================

  localparam logic [15:0] HOST_PORT    = 16'd5000;
  localparam logic [15:0] STATION_PORT = 16'd21075;
  localparam int          MAX_ACCESSES = 8;

  localparam logic [7:0] EXECUTED     = 8'd0;
  localparam logic [7:0] REPLAYED     = 8'd1;
  localparam logic [7:0] OUT_OF_ORDER = 8'd2;
  localparam logic [7:0] OPENED       = 8'd3;

  // Any first number will do, since the answer names the one to use
  logic [15:0] sequence_number = 16'hA5C3;
  int          requests_sent = 0, resends = 0, entries_opened = 0, malformed_sent = 0;
  bytes_t      last_payload;

  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] value;
  } operation_t;

  // Register bus of the shell, driven directly in the +backdoor mode. The
  // mode exists to run the rest of the chain while the host port does not
  // answer, so the protocol checks then count as failed, never as passed.
  bit backdoor = 1'b0;
  wire ctrl_clk = dut.u_shell_io.u_shell.ctrl_clk;

  task automatic bus_access(input operation_t operation, output logic [7:0] status,
                            output logic [31:0] value);
    int waited = 0;
    @(posedge ctrl_clk);
    force dut.u_shell_io.u_shell.bus_write      = operation.write;
    force dut.u_shell_io.u_shell.bus_address    = operation.address;
    force dut.u_shell_io.u_shell.bus_write_data = operation.value;
    force dut.u_shell_io.u_shell.bus_request    = 1'b1;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (!dut.u_shell_io.u_shell.bus_done && waited < 5000);
    status = {7'd0, !dut.u_shell_io.u_shell.bus_done || dut.u_shell_io.u_shell.bus_error};
    value  = dut.u_shell_io.u_shell.bus_read_data;
    force dut.u_shell_io.u_shell.bus_request = 1'b0;
    repeat (3) @(posedge ctrl_clk);
  endtask

  function automatic bytes_t request_payload(input logic [15:0] number, input operation_t operations[$]);
    bytes_t payload;
    payload = '{number[15:8], number[7:0], 8'h00, 8'(operations.size())};
    foreach (operations[n]) begin
      payload.push_back(operations[n].address[15:8]);
      payload.push_back(operations[n].address[7:0]);
      payload.push_back(8'(operations[n].write));
      payload.push_back(8'h00);
      for (int b = 3; b >= 0; b--)
        payload.push_back(operations[n].write ? operations[n].value[8*b +: 8] : 8'h00);
    end
    return payload;
  endfunction

  task automatic send_request(input bytes_t payload);
    phy.send_udp(STATION_MAC, HOST_MAC, HOST_IP, STATION_IP, HOST_PORT, STATION_PORT, payload);
  endtask

  // First response to sequence number `number` among the packets from
  // index `first` on, waiting up to 200 us
  task automatic await_response(input logic [15:0] number, input int first, output bit found,
                                output bytes_t answer);
    found = 1'b0;
    for (int waited = 0; waited < 200 && !found; waited++) begin
      #1us;
      for (int k = first; k < phy.udp_packets.size() && !found; k++)
        if (phy.udp_packets[k].destination_port == HOST_PORT && phy.udp_packets[k].payload.size() >= 4 &&
            {phy.udp_packets[k].payload[0], phy.udp_packets[k].payload[1]} == number) begin
          found  = 1'b1;
          answer = phy.udp_packets[k].payload;
          check(phy.udp_packets[k].destination_mac == HOST_MAC &&
                phy.udp_packets[k].destination_ip == HOST_IP &&
                phy.udp_packets[k].source_mac == STATION_MAC && phy.udp_packets[k].source_ip == STATION_IP &&
                phy.udp_packets[k].source_port == STATION_PORT,
                $sformatf("response to sequence number %0d addresses", number));
        end
    end
  endtask

  // Accesses of an executed or replayed response, checked against the request
  task automatic take_results(input bytes_t answer, input operation_t operations[$],
                              output logic [7:0] status[$], output logic [31:0] values[$], input string label);
    int count = operations.size();
    status.delete();
    values.delete();
    check(answer[3] == 8'(count) && answer.size() == 4 + 8 * count,
          $sformatf("%s: response count %0d and %0d bytes, want %0d and %0d", label, answer[3], answer.size(),
                    count, 4 + 8 * count));
    for (int k = 0; k < count && 11 + 8 * k < answer.size(); k++) begin
      logic [31:0] data;
      data = {answer[8 + 8 * k], answer[9 + 8 * k], answer[10 + 8 * k], answer[11 + 8 * k]};
      check({answer[4 + 8 * k], answer[5 + 8 * k]} == operations[k].address &&
            answer[6 + 8 * k] == 8'(operations[k].write) && answer[7 + 8 * k] <= 8'd1 &&
            ((!operations[k].write && answer[7 + 8 * k] == 8'd0) || data == 32'h0),
            $sformatf("%s: access %0d echoes 0x%04h op %0d status %0d data 0x%08h", label, k,
                      {answer[4 + 8 * k], answer[5 + 8 * k]}, answer[6 + 8 * k], answer[7 + 8 * k], data));
      status.push_back(answer[7 + 8 * k]);
      values.push_back(data);
    end
  endtask

  // One request of 1 to 8 accesses, resent unchanged until its response
  // arrives. An entry opened for this host, or an out-of-order answer,
  // gives the number to use next and the request goes again under it.
  task automatic request(input operation_t operations[$], output logic [7:0] status[$],
                         output logic [31:0] values[$], input string label);
    bytes_t answer;
    bit     found, done = 1'b0;
    int     first, attempts = 0;
    status.delete();
    values.delete();
    if (backdoor) begin
      foreach (operations[n]) begin
        logic [7:0]  one_status;
        logic [31:0] one_value;
        bus_access(operations[n], one_status, one_value);
        status.push_back(one_status);
        values.push_back(one_value);
      end
      return;
    end
    while (!done && attempts < 6) begin
      last_payload = request_payload(sequence_number, operations);
      first = phy.udp_packets.size();
      send_request(last_payload);
      requests_sent++;
      attempts++;
      await_response(sequence_number, first, found, answer);
      if (!found) begin
        resends++;
        continue;
      end
      case (answer[2])
        EXECUTED: begin
          take_results(answer, operations, status, values, label);
          done = 1'b1;
        end
        // The first copy was executed and its response lost
        REPLAYED: begin
          check(attempts > 1 && answer[3] != 8'd0,
                $sformatf("%s: replayed answer to a first copy, or to an opened entry", label));
          take_results(answer, operations, status, values, label);
          done = 1'b1;
        end
        OPENED, OUT_OF_ORDER: begin
          check(answer.size() == 8 && answer[3] == 8'd0 && {answer[6], answer[7]} == 16'h0,
                $sformatf("%s: request status %0d answer of %0d bytes", label, answer[2], answer.size()));
          if (answer[2] == OPENED) begin
            check(entries_opened == 0 && {answer[4], answer[5]} == sequence_number + 16'd1,
                  $sformatf("%s: entry opened again (%0d before), next number %0d for %0d", label,
                            entries_opened, {answer[4], answer[5]}, sequence_number));
            entries_opened++;
          end else begin
            check(1'b0, $sformatf("%s: sequence number %0d out of order, the port wants %0d", label,
                                  sequence_number, {answer[4], answer[5]}));
          end
          if (answer.size() >= 6) sequence_number = {answer[4], answer[5]};
        end
        default: begin
          check(1'b0, $sformatf("%s: request status %0d", label, answer[2]));
          attempts = 6;
        end
      endcase
    end
    check(done, $sformatf("%s: no executed response to sequence number %0d", label, sequence_number));
    // Without the register protocol the case cannot go on
    if (!done) begin
      $display("FAIL the run stops: no register access (%0d transmit enables, PHY took %0d frames, %0d UDP, %0d FCS errors; Ethernet resets %b%b, received %0d, errors %0d, requests %0d, replays %0d)",
               transmit_enables, phy.frames_received, phy.udp_packets.size(), phy.fcs_errors,
               dut.u_shell_io.u_shell.rst_eth_tx,
               dut.u_shell_io.u_shell.rst_eth_rx, dut.u_shell_io.u_shell.u_eth.status_rx_frames,
               dut.u_shell_io.u_shell.u_eth.status_rx_errors, dut.u_shell_io.u_shell.u_eth.status_host_requests,
               dut.u_shell_io.u_shell.u_eth.status_host_replays);
      $display("     response FIFO: write ready %b, info ready %b, read info valid %b, level %0d",
               dut.u_shell_io.u_shell.u_eth.response_write_ready,
               dut.u_shell_io.u_shell.u_eth.response_info_write_ready,
               dut.u_shell_io.u_shell.u_eth.response_info_valid, dut.u_shell_io.u_shell.u_eth.response_level);
      checks_failed++;
      finish_report();
    end
    sequence_number++;
  endtask

  task automatic write_registers(input operation_t operations[$], input string label);
    logic [7:0]  status[$];
    logic [31:0] values[$];
    for (int first = 0; first < operations.size(); first += MAX_ACCESSES) begin
      operation_t part[$];
      for (int n = first; n < operations.size() && n < first + MAX_ACCESSES; n++) part.push_back(operations[n]);
      request(part, status, values, label);
      foreach (status[n])
        check(status[n] == 8'h00, $sformatf("%s: write of 0x%08h to 0x%04h failed", label,
                                            part[n].value, part[n].address));
    end
  endtask

  task automatic read_one(input logic [15:0] address, output logic [7:0] status, output logic [31:0] value,
                          input string label);
    logic [7:0]  statuses[$];
    logic [31:0] values[$];
    request('{'{write: 1'b0, address: address, value: 32'h0}}, statuses, values, label);
    status = statuses.size() ? statuses[0] : 8'hFF;
    value  = values.size() ? values[0] : 32'h0;
  endtask

  int transmit_enables = 0;
  always @(posedge rgmii_tx_ctl) transmit_enables++;

  // A resent copy of the last executed request is answered from the host
  // table with status 1 and is not executed again. The request read
  // HOST_COUNTS, so a second execution would show a higher count.
  task automatic replay_check();
    logic [7:0]  status;
    logic [31:0] counts_before, counts_after;
    bytes_t      answer;
    bit          found;
    int          first;
    if (backdoor) return;
    read_one(16'h3040, status, counts_before, "HOST_COUNTS read");
    first = phy.udp_packets.size();
    send_request(last_payload);
    requests_sent++;
    await_response(sequence_number - 16'd1, first, found, answer);
    check(found && answer.size() == 12 && answer[2] == REPLAYED && answer[3] == 8'd1 &&
          {answer[8], answer[9], answer[10], answer[11]} == counts_before,
          $sformatf("resent request: status %0d, %0d bytes, read 0x%08h, want status 1 and 0x%08h",
                    found ? answer[2] : 8'hFF, answer.size(),
                    answer.size() >= 12 ? {answer[8], answer[9], answer[10], answer[11]} : 32'h0, counts_before));
    read_one(16'h3040, status, counts_after, "HOST_COUNTS read");
    check(status == 8'h00 && counts_after[15:0] == counts_before[15:0] + 16'd1 &&
          counts_after[31:16] == counts_before[31:16] + 16'd1,
          $sformatf("HOST_COUNTS 0x%08h after a replay, 0x%08h before", counts_after, counts_before));
  endtask

  // Status polls while the case runs. Their responses go ahead of the
  // product and time-series frames on the link, so the packet FIFOs are
  // stalled for a frame time at every poll. No pulse may be cut, no dwell
  // overrun and no time-series packet dropped in the case.
  int polls = 0, poll_errors = 0;

  task automatic poll_status();
    logic [7:0]  status[$];
    logic [31:0] values[$];
    bit          fault;
    request('{'{write: 1'b0, address: 16'h1140, value: 32'h0}, '{write: 1'b0, address: 16'h114C, value: 32'h0},
              '{write: 1'b0, address: 16'h1150, value: 32'h0}, '{write: 1'b0, address: 16'h2180, value: 32'h0},
              '{write: 1'b0, address: 16'h2184, value: 32'h0}, '{write: 1'b0, address: 16'h2188, value: 32'h0},
              '{write: 1'b0, address: 16'h0004, value: 32'h0}, '{write: 1'b0, address: 16'h3044, value: 32'h0}},
            status, values, "status poll");
    polls++;
    fault = status.size() != 8;
    foreach (status[n]) fault |= status[n] != 8'h00;
    if (!fault)
      fault = !values[0][31] || values[0][15:0] >= 16'(dwell_count) || values[1][15:0] != 0 || values[2][15:0] != 0 ||
              values[3] != 0 || values[4][31:16] != 0 || values[6][14:4] != 0;
    if (fault) begin
      poll_errors++;
      if (poll_errors <= 3)
        $display("status poll %0d: statuses %p, timing 0x%08h, pulses cut 0x%08h, sample FIFO cuts 0x%08h, CT counts 0x%08h 0x%08h 0x%08h, sequence 0x%08h",
                 polls, status, values[0], values[1], values[2], values[3], values[4], values[5], values[6]);
    end
    #5us;
  endtask

  // Frames the port must drop without an answer and without disturbing the
  // run: a bad FCS, an ARP for another address, and five malformed
  // requests, which HOST_MALFORMED counts
  task automatic send_bad_frames();
    bytes_t      frame, payload;
    logic [7:0]  status;
    logic [31:0] malformed_before, malformed_after;
    int          packets_before, arp_before;
    logic [15:0] number = sequence_number;
    if (!backdoor) read_one(16'h3044, status, malformed_before, "HOST_MALFORMED read");
    number = sequence_number;
    packets_before = phy.udp_packets.size();
    arp_before = phy.other_frames.size();

    for (int b = 5; b >= 0; b--) frame.push_back(STATION_MAC[8*b +: 8]);
    for (int b = 5; b >= 0; b--) frame.push_back(HOST_MAC[8*b +: 8]);
    frame.push_back(8'h08); frame.push_back(8'h00);
    repeat (50) frame.push_back(8'hA5);
    phy.send_frame(frame, 1'b1);

    // Count 0
    send_request('{number[15:8], number[7:0], 8'h00, 8'h00});
    // Count 9 with a length that fits it
    payload = request_payload(number, '{9{'{write: 1'b0, address: 16'h0000, value: 32'h0}}});
    send_request(payload);
    // Count 2 with one access
    payload = request_payload(number, '{'{write: 1'b0, address: 16'h0000, value: 32'h0}});
    payload[3] = 8'd2;
    send_request(payload);
    // Operation byte 2
    payload[3] = 8'd1;
    payload[6] = 8'd2;
    send_request(payload);
    // The older draft format with its 8-byte header
    send_request('{8'h52, 8'h51, 8'h00, 8'h00, number[15:8], number[7:0], 8'h00, 8'h01,
                   8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    malformed_sent += 5;

    frame.delete();
    for (int b = 0; b < 6; b++) frame.push_back(8'hFF);
    for (int b = 5; b >= 0; b--) frame.push_back(HOST_MAC[8*b +: 8]);
    frame = '{frame[0], frame[1], frame[2], frame[3], frame[4], frame[5], frame[6], frame[7], frame[8],
              frame[9], frame[10], frame[11], 8'h08, 8'h06, 8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04,
              8'h00, 8'h01, frame[6], frame[7], frame[8], frame[9], frame[10], frame[11],
              8'hC0, 8'hA8, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
              8'hC0, 8'hA8, 8'h01, 8'h63};
    phy.send_frame(frame);
    #30us;
    for (int k = packets_before; k < phy.udp_packets.size(); k++)
      check(phy.udp_packets[k].destination_port != HOST_PORT, "a malformed request was answered");
    check(phy.other_frames.size() == arp_before, "an ARP request for another address was answered");
    if (!backdoor) begin
      read_one(16'h3044, status, malformed_after, "HOST_MALFORMED read");
      check(status == 8'h00 && malformed_after[15:0] == malformed_before[15:0] + 16'd5,
            $sformatf("HOST_MALFORMED 0x%08h after five malformed requests, 0x%08h before", malformed_after,
                      malformed_before));
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  string       case_dir;
  vector_t     case_info[$], register_list[$], rc_expected[$], ct_expected[$], record_expected[$];
  vector_t     product_lengths[$], product_bytes[$], series_lengths[$], series_bytes[$];
  vector_t     codes_h[], codes_v[], codes_b[];
  int          sample_count, dwell_count, pulse_count = 0;
  longint      dwell_prt[$], dwell_pulses[$];
  real         case_time_ns = 0.0;
  operation_t  groups[int][$];

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/top/short";
    read_vectors({case_dir, "/case.hex"}, case_info);
    sample_count = case_info[0];
    dwell_count  = case_info[1];
    read_vectors({case_dir, "/registers.hex"}, register_list);
    read_vectors({case_dir, "/rc_words.hex"}, rc_expected);
    read_vectors({case_dir, "/ct_stream.hex"}, ct_expected);
    read_vectors({case_dir, "/records.hex"}, record_expected);
    read_vectors({case_dir, "/product_lengths.hex"}, product_lengths);
    read_vectors({case_dir, "/product_payloads.hex"}, product_bytes);
    read_vectors({case_dir, "/series_lengths.hex"}, series_lengths);
    read_vectors({case_dir, "/series_payloads.hex"}, series_bytes);
    read_sparse({case_dir, "/adc_h.hex"}, sample_count, 256'h2000, codes_h);
    read_sparse({case_dir, "/adc_v.hex"}, sample_count, 256'h2000, codes_v);
    read_sparse({case_dir, "/adc_b.hex"}, sample_count, 256'h2000, codes_b);
    if ($test$plusargs("corrupt_expected")) begin
      int middle = series_bytes.size() / 2;
      series_bytes[middle][0] ^= 1'b1;
      middle = record_expected.size() / 2;
      record_expected[middle][20] ^= 1'b1;
    end
    foreach (register_list[n])
      groups[int'(register_list[n][55:48])].push_back('{write: 1'b1, address: register_list[n][47:32],
                                                        value: register_list[n][31:0]});
    // Pulses and PRT of each dwell from the settings its group leaves in force
    begin
      longint prt = 100000, length_m1 = 63;
      for (int k = 0; k < dwell_count; k++) begin
        if (groups.exists(k))
          foreach (groups[k][n]) begin
            if (groups[k][n].address == 16'h1004) prt = groups[k][n].value;
            if (groups[k][n].address == 16'h1010) length_m1 = groups[k][n].value;
          end
        dwell_prt.push_back(prt);
        dwell_pulses.push_back(length_m1 + 1);
        pulse_count += length_m1 + 1;
        case_time_ns += (length_m1 + 1) * prt * 10.0;
      end
    end
    check(product_lengths.size() == case_info[3] && series_lengths.size() == case_info[4] &&
          record_expected.size() == case_info[5], "case counts disagree with the files");
    converter_h.codes = new[sample_count];
    converter_v.codes = new[sample_count];
    converter_b.codes = new[sample_count];
    for (int n = 0; n < sample_count; n++) begin
      converter_h.codes[n] = codes_h[n][13:0];
      converter_v.codes[n] = codes_v[n][13:0];
      converter_b.codes[n] = codes_b[n][13:0];
    end
    // The 256-bit copies take a gigabyte for the full-size case
    codes_h.delete();
    codes_v.delete();
    codes_b.delete();
  endtask

  // ==========================================================================
  // Internal stream monitors
  // ==========================================================================

  // The streams between units are compared at the documented ports of
  // rsp_front_end and rsp_core_s, so a mismatch names the unit.
  wire        sample_clk   = dut.u_front_end.sample_clk;
  wire        backend_clk  = dut.u_shell_io.u_shell.backend_clk;
  longint     sample_cycle = 0;
  int         triggers = 0, dwell_starts = 0;
  longint     first_trigger = -1, trigger_cycle[$];
  int         rc_seen = 0, rc_errors = 0, ct_seen = 0, ct_errors = 0, records_seen = 0, record_errors = 0;
  longint     play_start = -1;
  longint     header_offset = -1;
  int         headers_seen = 0, header_offset_errors = 0;
  bit         case_done = 1'b0;
  logic [35:0] fault_headers[$];
  int         samples_late = -1;

  realtime running_at = 0.0;

  // The channels are aligned before the sample domain is released and the
  // case holds no fault, so every sample from the release at power-up to
  // the end of the case is valid
  int      good_low_in_case = 0;
  longint  first_good_low = -1, release_cycle = -1;
  always @(posedge sample_clk) begin
    if (release_cycle < 0 && running_at > 0.0) release_cycle = sample_cycle;
    if (release_cycle >= 0 && !case_done &&
        !(dut.u_front_end.adc_h_good && dut.u_front_end.adc_v_good && dut.u_front_end.adc_b_good)) begin
      if (first_good_low < 0) begin
        first_good_low = sample_cycle - release_cycle;
        $display("adc_x_good low (H %b V %b B %b) %0d sample clocks after the release, %0d triggers so far",
                 dut.u_front_end.adc_h_good, dut.u_front_end.adc_v_good, dut.u_front_end.adc_b_good,
                 first_good_low, triggers);
      end
      good_low_in_case++;
    end
  end

  always @(posedge sample_clk) begin
    sample_cycle++;
    if (dut.u_front_end.pulse_trigger) begin
      triggers++;
      trigger_cycle.push_back(sample_cycle);
      if (dut.u_front_end.dwell_start) dwell_starts++;
      if (first_trigger < 0) begin
        // The ramp names the converter period the front end takes in this
        // cycle; sample 0 of the case belongs to that period
        automatic int  seen = int'(dut.u_front_end.adc_h_sample ^ 14'h2000) - (8192 - 512);
        automatic longint now = converter_h.sample_index;
        first_trigger = sample_cycle;
        play_start    = now - ((now - seen) % 1024 + 1024) % 1024;
        samples_late  = int'(now - play_start);
        converter_h.play_from = play_start;
        converter_v.play_from = play_start;
        converter_b.play_from = play_start;
      end
    end
    if (dut.u_front_end.rc_valid && dut.u_front_end.rc_word[37]) begin
      // Header word 0 leaves R + 4*D + L - 4 cycles after its trigger. With
      // R fixed in the cases, the part apart from 4*D is measured once and
      // must not change across faults and resets.
      automatic bit matched = 1'b0;
      automatic longint decimation = dut.u_front_end.rc_word[7:3];
      if (header_offset < 0) header_offset = sample_cycle - trigger_cycle[0] - 4 * decimation;
      foreach (trigger_cycle[n]) matched |= sample_cycle - trigger_cycle[n] == header_offset + 4 * decimation;
      headers_seen++;
      if (!matched) begin
        header_offset_errors++;
        if (header_offset_errors <= 3)
          check(1'b0, $sformatf("header at cycle %0d is not %0d cycles after a trigger", sample_cycle,
                                header_offset + 4 * decimation));
      end
      if (case_done) begin
        fault_headers.push_back(dut.u_front_end.rc_word[35:0]);
      end
    end
    if (dut.u_front_end.rc_valid && !case_done) begin
      if (rc_seen < rc_expected.size() && dut.u_front_end.rc_word != rc_expected[rc_seen][37:0]) begin
        rc_errors++;
        if (rc_errors <= 3)
          check(1'b0, $sformatf("recohered word %0d: 0x%010h, want 0x%010h", rc_seen, dut.u_front_end.rc_word,
                                rc_expected[rc_seen][37:0]));
      end
      rc_seen++;
    end
  end

  // Backend cycles from the last sample of gate 0 to its first record
  longint backend_cycle = 0, first_complete = -1, first_latency = -1;
  always @(posedge backend_clk) begin
    backend_cycle++;
    if (first_complete < 0 && dut.ct_valid && dut.ct_ready && dut.ct_kind == 2'd1 && dut.ct_gate == '0 &&
        dut.ct_stream == 2'd3 && dut.ct_pulse == 6'(dwell_pulses[0] - 1))
      first_complete = backend_cycle;
    if (first_latency < 0 && first_complete >= 0 && dut.pr_valid) first_latency = backend_cycle - first_complete;
  end

  always @(posedge backend_clk) begin
    if (dut.ct_valid && dut.ct_ready) begin
      automatic logic [56:0] seen = {dut.ct_kind, dut.ct_gate, dut.ct_stream, dut.ct_pulse, dut.ct_data};
      if (ct_seen < ct_expected.size() && seen != ct_expected[ct_seen][56:0]) begin
        ct_errors++;
        if (ct_errors <= 3)
          check(1'b0, $sformatf("corner-turn transfer %0d: 0x%015h, want 0x%015h", ct_seen, seen,
                                ct_expected[ct_seen][56:0]));
      end
      ct_seen++;
    end
    if (dut.pr_valid && dut.pr_ready) begin
      automatic logic [143:0] seen = {dut.pr_trip ? 4'd1 : 4'd0, 1'b0, dut.pr_gate, dut.pr_field};
      if (records_seen < record_expected.size() && seen != record_expected[records_seen][143:0]) begin
        record_errors++;
        if (record_errors <= 3)
          check(1'b0, $sformatf("product record %0d: trip %0d gate %0d 0x%032h, want 0x%036h", records_seen,
                                dut.pr_trip, dut.pr_gate, dut.pr_field, record_expected[records_seen][143:0]));
      end
      records_seen++;
    end
  end

  // ==========================================================================
  // Packets at the PHY
  // ==========================================================================

  task automatic compare_packets(input logic [15:0] port, input vector_t lengths[$], input vector_t bytes[$],
                                 input string kind);
    int index = 0, offset = 0, errors = 0;
    foreach (phy.udp_packets[k]) begin
      if (phy.udp_packets[k].destination_port != port) continue;
      if (index < lengths.size()) begin
        bytes_t payload;
        payload = phy.udp_packets[k].payload;
        if (payload.size() != int'(lengths[index])) begin
          errors++;
          if (errors <= 3) check(1'b0, $sformatf("%s packet %0d: %0d bytes, want %0d", kind, index,
                                                 payload.size(), int'(lengths[index])));
        end else begin
          foreach (payload[b])
            if (payload[b] != bytes[offset + b][7:0]) begin
              errors++;
              if (errors <= 3)
                check(1'b0, $sformatf("%s packet %0d byte %0d: 0x%02h, want 0x%02h", kind, index, b,
                                      payload[b], bytes[offset + b][7:0]));
              break;
            end
        end
        check(phy.udp_packets[k].destination_mac == 48'hFFFF_FFFF_FFFF &&
              phy.udp_packets[k].destination_ip == 32'hC0A8_0101 &&
              phy.udp_packets[k].source_mac == STATION_MAC && phy.udp_packets[k].source_ip == STATION_IP &&
              phy.udp_packets[k].source_port == STATION_PORT,
              $sformatf("%s packet %0d addresses", kind, index));
        offset += int'(lengths[index]);
      end
      index++;
    end
    check(index == lengths.size(), $sformatf("%0d %s packets, want %0d", index, kind, lengths.size()));
    check(errors == 0, $sformatf("%0d %s packets differ from the model", errors, kind));
  endtask

  // ==========================================================================
  // Reset of each domain alone
  // ==========================================================================

  // One request writes the reset bit and then reads the probe seven times.
  // A read while the domain is held completes with ERROR and reads 0, a
  // read right after the release may still fail until the reset-done flag
  // is back, and every later read succeeds with the reset value. The
  // Ethernet reset may also lose the response, which is then resent.
  task automatic domain_resets(input int domains[$]);
    logic [7:0]  status, statuses[$];
    logic [31:0] value, values[$];
    logic [15:0] probe[4]       = '{16'h0000, 16'h1004, 16'h2104, 16'h3020};
    logic [31:0] probe_value[4] = '{32'h0, 32'h0000_1234, 32'h0020_0004, 32'h1234_5678};
    logic [31:0] reset_value[4] = '{32'h0, 32'h0001_86A0, 32'h07FF_0000, 32'hFFFF_FFFF};
    foreach (domains[d]) begin
      int         domain = domains[d];
      operation_t operations[$];
      bit         released;
      int         first_ok;
      write_registers('{'{write: 1'b1, address: probe[domain], value: probe_value[domain]}}, "probe write");
      read_one(probe[domain], status, value, "probe read");
      check(status == 8'h00 && value == probe_value[domain],
            $sformatf("domain %0d probe 0x%04h reads 0x%08h, want 0x%08h", domain, probe[domain], value,
                      probe_value[domain]));

      operations.push_back('{write: 1'b1, address: 16'h0008, value: 32'(1 << domain)});
      repeat (MAX_ACCESSES - 1) operations.push_back('{write: 1'b0, address: probe[domain], value: 32'h0});
      request(operations, statuses, values, $sformatf("reset of domain %0d", domain));
      check(statuses.size() == MAX_ACCESSES && statuses[0] == 8'h00 && statuses[1] == 8'h01 && values[1] == 0,
            $sformatf("domain %0d reset: write status %0d, first read status %0d value 0x%08h, want 0, then 1 and 0",
                      domain, statuses.size() ? statuses[0] : 8'hFF, statuses.size() > 1 ? statuses[1] : 8'hFF,
                      values.size() > 1 ? values[1] : 32'h0));
      released = 1'b0;
      first_ok = -1;
      for (int k = 1; k < statuses.size(); k++) begin
        if (statuses[k] == 8'h00 && first_ok < 0) first_ok = k;
        check(statuses[k] == 8'h00 ? values[k] == reset_value[domain] : statuses[k] == 8'h01 && values[k] == 0 &&
              first_ok < 0,
              $sformatf("domain %0d reset: read %0d status %0d value 0x%08h after the first success at %0d",
                        domain, k, statuses[k], values[k], first_ok));
      end

      for (int attempt = 0; attempt < 4 && !released; attempt++) begin
        #2us;
        read_one(probe[domain], status, value, $sformatf("read of domain %0d after its reset", domain));
        released = status == 8'h00;
      end
      check(released && value == reset_value[domain],
            $sformatf("domain %0d after reset: status %0d value 0x%08h, want 0 and the reset value 0x%08h",
                      domain, status, value, reset_value[domain]));
    end
  endtask

  // Triggers stay low while the sample domain is held
  int triggers_in_reset = 0;
  always @(posedge board_osc) if (dut.rst_sample && trigger != 4'b0000) triggers_in_reset++;

  // ==========================================================================
  // Clock faults with the radar running
  // ==========================================================================

  // Converter period that the front end takes now, from the narrow ramp
  function automatic longint capture_latency();
    automatic int seen = int'(dut.u_front_end.adc_h_sample ^ 14'h2000) - (8192 - 512);
    return ((converter_h.sample_index - seen) % 1024 + 1024) % 1024;
  endfunction

  task automatic faults();
    longint latency_before, latency_after;
    int     triggers_before, good_low;
    realtime lost_at;
    converter_h.play_from = -1;
    converter_v.play_from = -1;
    converter_b.play_from = -1;
    #20us;
    @(posedge sample_clk);
    latency_before = capture_latency();
    write_registers(groups[0], "run again");
    wait (triggers >= pulse_count + 4);

    // Converter H drops 3 cycles: samples invalid, realigned without the
    // host at the same latency
    good_low = 0;
    converter_h.stop_cycles = 3;
    repeat (6000) begin
      @(posedge sample_clk);
      good_low += !dut.u_front_end.adc_h_good;
    end
    check(good_low > 0, "a 3-cycle drop of the H converter clock left every sample valid");
    check(dut.u_front_end.adc_h_good, "H samples still invalid 60 us after a 3-cycle drop");
    latency_after = capture_latency();
    check(latency_after == latency_before,
          $sformatf("H capture latency %0d after the drop, %0d before", latency_after, latency_before));

    // Reference lost for 20 us in mid-pulse: the sample domain is held and
    // released again without the host, with its settings kept
    triggers_before = triggers;
    lost_at = $realtime;
    reference_on = 1'b0;
    #20us;
    reference_on = 1'b1;
    check(dut.rst_sample, "sample domain not held after the reference was lost");
    for (int waited = 0; waited < 3000 && dut.rst_sample; waited++) #1us;
    check(!dut.rst_sample, "sample domain not released within 3 ms after the reference returned");
    $display("reference restored, sample domain released %0.1f us after the loss",
             ($realtime - lost_at) / 1000.0);
    for (int waited = 0; waited < 2000 && triggers < triggers_before + 4; waited++) #1us;
    check(triggers >= triggers_before + 4, "no triggers after the reference returned");
    @(posedge sample_clk);
    check(capture_latency() == latency_before,
          $sformatf("H capture latency %0d after the reference loss, %0d before", capture_latency(),
                    latency_before));

    // Back-end reset with the radar running: its registers return to reset
    // values and are written again, the sample side keeps triggering, and
    // the corner turn starts over with whole dwells
    begin
      operation_t  backend_settings[$];
      logic [7:0]  status;
      logic [31:0] counts;
      foreach (groups[0][n])
        if (groups[0][n].address[15:12] == 4'd2) backend_settings.push_back(groups[0][n]);
      triggers_before = triggers;
      domain_resets('{2});
      write_registers(backend_settings, "back-end settings after its reset");
      counts = 0;
      for (int waited = 0; waited < 40 && counts[15:0] < 2; waited++) begin
        #50us;
        read_one(16'h2184, status, counts, "CT_COUNTS_1 read");
      end
      check(counts[15:0] >= 2, $sformatf("%0d dwells written within 2 ms of the back-end reset", counts[15:0]));
      read_one(16'h2188, status, counts, "CT_COUNTS_2 read");
      check(status == 0 && counts[15:0] >= 1,
            $sformatf("%0d dwells read within 2 ms of the back-end reset", counts[15:0]));
      check(triggers > triggers_before + 16, "triggers stopped during the back-end reset");
    end

    // Sample reset with the radar running: RUN returns to 0, so triggers
    // stop within a PRT, and capture keeps its alignment
    domain_resets('{1});
    triggers_before = triggers;
    #100us;
    check(triggers == triggers_before, "triggers went on after the sample reset cleared RUN");
    write_registers(groups[0], "group 0 after the sample reset");
    for (int waited = 0; waited < 2000 && triggers < triggers_before + 4; waited++) #1us;
    check(triggers >= triggers_before + 4, "no triggers after the sample reset");
    @(posedge sample_clk);
    check(capture_latency() == latency_before,
          $sformatf("H capture latency %0d after the sample reset, %0d before", capture_latency(),
                    latency_before));

    write_registers('{'{write: 1'b1, address: 16'h1000, value: 32'h0}}, "RUN clear");
    #200us;
    check(header_offset_errors == 0 && headers_seen > pulse_count,
          $sformatf("%0d headers, %0d off the trigger latency", headers_seen, header_offset_errors));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    load_case();
    converter_h.start_ns = 7.0;
    converter_v.start_ns = 8.5;
    converter_b.start_ns = 9.5;
    converter_h.test_pattern = 14'h2AAA;
    converter_v.test_pattern = 14'h2AAA;
    converter_b.test_pattern = 14'h2AAA;
    // A narrow ramp names the converter period without reaching the
    // overrange codes, which the front end would flag
    converter_h.ramp_span = 1024;
    converter_v.ramp_span = 1024;
    converter_b.ramp_span = 1024;
    azimuth_encoder.angle   = case_info[2][31:16];
    elevation_encoder.angle = case_info[2][15:0];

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
    // Two frames at power-up, pattern on then normal mode, each to the three
    // converters at once, then 1,024 ctrl_clk cycles before the release
    check(spi_frames == 2 && spi_frames_each[1] == 2 && spi_frames_each[2] == 2,
          $sformatf("%0d, %0d and %0d converter SPI frames during power-up, want 2 to each", spi_frames,
                    spi_frames_each[1], spi_frames_each[2]));
    for (int n = 0; n < spi_frames && n < 2; n++)
      check(spi_length_log[n] == 24 && spi_frame_log[n][23:0] == (n == 0 ? 24'h000D04 : 24'h000D00),
            $sformatf("power-up SPI frame %0d: %0d bits 0x%06h, want 24 bits 0x%06h", n, spi_length_log[n],
                      spi_frame_log[n][23:0], n == 0 ? 24'h000D04 : 24'h000D00));
    check(split_selects == 0, $sformatf("converter chip selects apart %0d times", split_selects));
    check(clock_high_at_select == 0, "converter SPI clock high when a chip select fell");
    check(spi_rising_edges.size() >= 2 && spi_rising_edges[1] - spi_rising_edges[0] == 400.0,
          $sformatf("converter SPI clock period %0.1f ns, want 400", spi_rising_edges.size() >= 2 ?
                    spi_rising_edges[1] - spi_rising_edges[0] : 0.0));
    // The pattern check takes 1,024 plus 4,096 cycles, at least 51.2 us
    // even if they are sample clocks
    if (spi_frames >= 2)
      check(spi_frame_end[1] - spi_frame_end[0] >= 5120 * 10.0,
            $sformatf("normal-mode frame %0.2f us after the pattern frame, want at least 51.2",
                      (spi_frame_end[1] - spi_frame_end[0]) / 1000.0));
    if (spi_frames >= 2)
      check(running_at - spi_frame_end[1] >= 1024 * 20.0,
            $sformatf("domains released %0.2f us after the normal-mode frame, want at least 20.48",
                      (running_at - spi_frame_end[1]) / 1000.0));
    check(chip_select_glitches == 0 && chip_selects_low_early == 0,
          $sformatf("converter chip selects low %0d times without a frame, %0d times before ctrl_clk ran",
                    chip_select_glitches, chip_selects_low_early));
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

    // Slow wander of the converter clocks for the rest of the run
    converter_h.drift_limit_ns = 1.0;  converter_h.drift_ps_per_cycle = 0.05;
    converter_v.drift_limit_ns = 1.5;  converter_v.drift_ps_per_cycle = -0.08;

    // Identity over the register protocol
    if ($test$plusargs("backdoor")) begin
      check(1'b0, "register protocol not used: +backdoor drives the register bus directly");
      backdoor = 1'b1;
    end
    begin
      logic [7:0]  status[$];
      logic [31:0] values[$];
      request('{'{write: 1'b0, address: 16'h0000, value: 32'h0}}, status, values, "identity read");
      check(status.size() == 1 && status[0] == 0 && values[0] == 32'h5253_5053,
            $sformatf("identity read status %p value %p", status, values));
      request('{'{write: 1'b0, address: 16'h0004, value: 32'h0}}, status, values, "SEQUENCE_STATUS read");
      check(status.size() == 1 && status[0] == 0 && values[0][3:0] == 4'd7 && values[0][14:4] == 11'd0,
            $sformatf("SEQUENCE_STATUS 0x%08h after power-up, want state 7 and no fault",
                      values.size() ? values[0] : 32'h0));
    end
    if (!backdoor) check(entries_opened == 1, $sformatf("%0d host entries opened, want 1", entries_opened));
    replay_check();

    // The case: configuration and RUN, then each dwell's group, then RUN clear
    write_registers(groups[0], "group 0");
    for (int k = 1; k < dwell_count; k++) begin
      while (dwell_starts < k) poll_status();
      if (groups.exists(k)) write_registers(groups[k], $sformatf("group %0d", k));
      if (k == 1) send_bad_frames();
    end
    while (triggers < pulse_count) poll_status();
    if (groups.exists(dwell_count)) write_registers(groups[dwell_count], "last group");
    check(polls > 0 && poll_errors == 0,
          $sformatf("%0d of %0d status polls during the case found a fault", poll_errors, polls));
    check(samples_late >= 0 && samples_late < 40,
          $sformatf("converter playback started %0d samples after sample 0", samples_late));

    // Wait for every packet, then compare. The counts must be automatic to
    // restart in every pass, because a static initializer runs only once
    // and the sums of earlier passes then end the wait within microseconds.
    begin
      int waited;
      for (waited = 0; waited < 3000 + case_time_ns / 1000.0; waited++) begin
        automatic int products = 0, series = 0;
        #1us;
        foreach (phy.udp_packets[k]) begin
          products += phy.udp_packets[k].destination_port == 16'd21076;
          series   += phy.udp_packets[k].destination_port == 16'd21077;
        end
        if (products >= product_lengths.size() && series >= series_lengths.size()) break;
      end
      $display("packets of the case complete %0d us after the last trigger, %0d records by then", waited,
               records_seen);
      $display("first record %0d backend cycles after the last sample of its gate", first_latency);
    end
    #50us;

    // No gate of the case may be late at its hand-off or dropped by the record queue
    begin
      logic [7:0]  queue_status, late_status;
      logic [31:0] queue_counts, late_counts;
      read_one(16'h2090, queue_status, queue_counts, "CORE_STATUS_4 read");
      read_one(16'h2098, late_status, late_counts, "CORE_STATUS_6 read");
      check(queue_status == 8'h00 && late_status == 8'h00 && queue_counts[15:0] == 0 && late_counts[15:0] == 0,
            $sformatf("%0d records dropped by the core's queue, %0d gates late from the spectral unit",
                      queue_counts[15:0], late_counts[15:0]));
    end

    check(triggers == pulse_count, $sformatf("%0d triggers, want %0d", triggers, pulse_count));
    begin
      int dwell = 0, in_dwell = 0;
      for (int n = 1; n < trigger_cycle.size(); n++) begin
        if (trigger_cycle[n] - trigger_cycle[n-1] != dwell_prt[dwell]) begin
          check(1'b0, $sformatf("trigger %0d came %0d cycles after the one before, want %0d", n,
                                trigger_cycle[n] - trigger_cycle[n-1], dwell_prt[dwell]));
          break;
        end
        in_dwell++;
        if (in_dwell == dwell_pulses[dwell] && dwell + 1 < dwell_count) begin
          dwell++;
          in_dwell = 0;
        end
      end
    end
    check(good_low_in_case == 0,
          $sformatf("adc_x_good low in %0d sample clocks of the case, first %0d after the release",
                    good_low_in_case, first_good_low));
    check(rc_seen == rc_expected.size() && rc_errors == 0,
          $sformatf("%0d recohered words, want %0d, %0d differ", rc_seen, rc_expected.size(), rc_errors));
    check(ct_seen == ct_expected.size() && ct_errors == 0,
          $sformatf("%0d corner-turn transfers, want %0d, %0d differ", ct_seen, ct_expected.size(), ct_errors));
    check(records_seen == record_expected.size() && record_errors == 0,
          $sformatf("%0d product records, want %0d, %0d differ", records_seen, record_expected.size(),
                    record_errors));
    compare_packets(16'd21077, series_lengths, series_bytes, "time-series");
    compare_packets(16'd21076, product_lengths, product_bytes, "product");

    case_done = 1'b1;
    faults();
    // Last, because a port that stays silent after it ends the run
    domain_resets('{3});

    check(board.sram.timing_violations == 0,
          $sformatf("%0d SRAM timing violations", board.sram.timing_violations));
    check(board.contentions == 0, $sformatf("%0d SRAM bus contentions", board.contentions));
    check(board.capture_violations == 0,
          $sformatf("%0d SRAM read captures outside the pad window", board.capture_violations));
    check(phy.tx_timing_violations == 0,
          $sformatf("%0d RGMII transmit timing violations", phy.tx_timing_violations));
    check(phy.fcs_errors == 0 && phy.format_errors == 0,
          $sformatf("%0d FCS and %0d format errors from the image", phy.fcs_errors, phy.format_errors));
    check(triggers_in_reset == 0, $sformatf("triggers high in %0d board clocks of sample reset",
                                            triggers_in_reset));
    $display("%0d converter SPI frames in all, %0d chip-select pulses without a clock", spi_frames,
             chip_select_glitches);
    $display("%0d requests (%0d resent), %0d triggers, %0d recohered words, %0d corner-turn transfers, %0d records",
             requests_sent, resends, triggers, rc_seen, ct_seen, records_seen);
    finish_report();
  end

  initial begin
    #5ms;
    wait (case_time_ns > 0.0);
    #(2.0 * case_time_ns + 5.0e6);
    $display("FAIL time limit");
    checks_failed++;
    finish_report();
  end

endmodule
