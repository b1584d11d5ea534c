// ============================================================================
// tb_eth_reset.sv : host reset of the Ethernet domain through the shell
// ============================================================================

`timescale 1ns / 1ps

module tb_eth_reset;
  import rsp_pkg::*;

  `include "tb_report.svh"

  typedef byte unsigned bytes_t[$];

  localparam logic [47:0] STATION_MAC  = 48'h02_00_00_52_53_50;
  localparam logic [31:0] STATION_IP   = 32'hC0A8_0164;
  localparam logic [15:0] STATION_PORT = 16'd21075;
  localparam int          MAX_ACCESSES = 8;

  localparam logic [7:0] EXECUTED = 8'd0, REPLAYED = 8'd1, OUT_OF_ORDER = 8'd2, OPENED = 8'd3;

  // Domain 3 settings and their reset values
  localparam logic [15:0] SETTING_ADDRESS [12] = '{
    16'h3000, 16'h3004, 16'h3008, 16'h300C, 16'h3010, 16'h3014,
    16'h3018, 16'h301C, 16'h3020, 16'h3024, 16'h3028, 16'h302C};
  localparam logic [31:0] SETTING_RESET [12] = '{
    32'h0052_5350, 32'h0000_0200, 32'hC0A8_0164, 32'd21075, 32'hFFFF_FFFF, 32'h0000_FFFF,
    32'hC0A8_0101, 32'd21076, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'hC0A8_0101, 32'd21077};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic ctrl_clk = 1'b0, backend_clk = 1'b0, eth_tx_clk = 1'b0, eth_tx_clk90 = 1'b0;
  logic ctrl_locked = 1'b0;

  always #10.0 ctrl_clk = ~ctrl_clk;
  always #5.556 backend_clk = ~backend_clk;
  always #4.0 eth_tx_clk = ~eth_tx_clk;
  initial begin
    #2.0;
    forever #4.0 eth_tx_clk90 = ~eth_tx_clk90;
  end

  // ==========================================================================
  // PHY and shell
  // ==========================================================================

  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_rxd, rgmii_txd;
  wire        eth_rx_clk;

  // Receive clock 1.9 ns after the PHY's, the middle of the board window
  assign #1.9 eth_rx_clk = rgmii_rxc;

  rgmii_phy_model phy (.rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd);

  rsp_shell dut (
    .image_id           (8'h47),
    .ctrl_clk           (ctrl_clk),
    .ctrl_locked        (ctrl_locked),
    .sample_clk         (1'b0),
    .sample_clk_90      (1'b0),
    .sample_locked      (1'b0),
    .backend_clk        (backend_clk),
    .sram_clk_shifted   (backend_clk),
    .backend_locked     (1'b1),
    .eth_tx_clk         (eth_tx_clk),
    .eth_tx_clk90       (eth_tx_clk90),
    .eth_rx_clk         (eth_rx_clk),
    .adc_h_clk          (1'b0),
    .adc_v_clk          (1'b0),
    .adc_b_clk          (1'b0),
    .adc_h_rise         (7'd0),
    .adc_h_fall         (7'd0),
    .adc_v_rise         (7'd0),
    .adc_v_fall         (7'd0),
    .adc_b_rise         (7'd0),
    .adc_b_fall         (7'd0),
    .delay_loadn        (),
    .delay_direction    (),
    .delay_move         (),
    .adc_spi_sclk       (),
    .adc_spi_mosi       (),
    .adc_spi_miso       (1'b0),
    .adc_spi_cs_n       (),
    .flash_sclk         (),
    .flash_cs_n         (),
    .flash_mosi         (),
    .flash_miso         (1'b0),
    .flash_wp_n         (),
    .flash_hold_n       (),
    .programn_request   (),
    .led                (),
    .trigger            (),
    .ssi_clk            (),
    .ssi_azimuth        (1'b1),
    .ssi_elevation      (1'b1),
    .rgmii_txc          (rgmii_txc),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .rgmii_txd          (rgmii_txd),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_rxd          (rgmii_rxd),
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
    .rst_sample         (),
    .rst_backend        (),
    .adc_h_sample       (),
    .adc_h_good         (),
    .adc_v_sample       (),
    .adc_v_good         (),
    .adc_b_sample       (),
    .adc_b_good         (),
    .pulse_trigger      (),
    .dwell_start        (),
    .settings           (),
    .dwell_number       (),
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
  // Hosts and requests
  // ==========================================================================

  typedef struct {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    logic [15:0] next;
  } host_t;

  typedef struct {
    logic [15:0] address;
    bit          write;
    logic [31:0] data;
  } access_t;

  typedef access_t accesses_t[$];

  host_t host_a = '{48'h02_AA_00_00_00_01, 32'hC0A8_010A, 16'd40000, 16'd500};
  host_t host_b = '{48'h02_AA_00_00_00_02, 32'hC0A8_010B, 16'd40001, 16'd900};

  function automatic access_t write_of(input logic [15:0] address, input logic [31:0] data);
    return '{address, 1'b1, data};
  endfunction

  function automatic access_t read_of(input logic [15:0] address);
    return '{address, 1'b0, 32'd0};
  endfunction

  function automatic bytes_t payload_of(input logic [15:0] sequence_number, input accesses_t accesses);
    bytes_t payload = '{sequence_number[15:8], sequence_number[7:0], 8'd0, 8'(accesses.size())};
    foreach (accesses[k]) begin
      payload.push_back(accesses[k].address[15:8]);
      payload.push_back(accesses[k].address[7:0]);
      payload.push_back(8'(accesses[k].write));
      payload.push_back(8'd0);
      for (int b = 3; b >= 0; b--) payload.push_back(accesses[k].write ? accesses[k].data[8*b +: 8] : 8'd0);
    end
    return payload;
  endfunction

  task automatic send(input host_t host, input bytes_t payload);
    phy.send_udp(STATION_MAC, host.mac, host.ip, STATION_IP, host.port, STATION_PORT, payload);
  endtask

  // First packet to the host with this sequence number, from packet index first on
  task automatic await_answer(input host_t host, input logic [15:0] sequence_number, input int first,
                              input int limit_us, output bit found, output bytes_t answer);
    found = 1'b0;
    for (int waited = 0; waited < limit_us && !found; waited++) begin
      #1us;
      for (int k = first; k < phy.udp_packets.size() && !found; k++)
        if (phy.udp_packets[k].destination_port == host.port && phy.udp_packets[k].destination_ip == host.ip &&
            phy.udp_packets[k].payload.size() >= 4 &&
            {phy.udp_packets[k].payload[0], phy.udp_packets[k].payload[1]} == sequence_number) begin
          found  = 1'b1;
          answer = phy.udp_packets[k].payload;
          check(phy.udp_packets[k].destination_mac == host.mac && phy.udp_packets[k].source_mac == STATION_MAC &&
                phy.udp_packets[k].source_ip == STATION_IP && phy.udp_packets[k].source_port == STATION_PORT,
                $sformatf("port %0d sequence %0d: response addresses", host.port, sequence_number));
        end
    end
  endtask

  // A host resends until it is answered, up to six copies. sends counts the
  // copies it took, so a caller can require an answer to the first.
  task automatic exchange(inout host_t host, input accesses_t accesses, input string label,
                          output logic [7:0] status[$], output logic [31:0] values[$], output int sends,
                          output int replays);
    bytes_t answer;
    bit     found, done = 1'b0;
    int     first;
    status.delete();
    values.delete();
    sends   = 0;
    replays = 0;
    while (!done && sends < 6) begin
      first = phy.udp_packets.size();
      send(host, payload_of(host.next, accesses));
      sends++;
      await_answer(host, host.next, first, 200, found, answer);
      if (!found) continue;
      if (answer[2] == OPENED || answer[2] == OUT_OF_ORDER) begin
        check(answer.size() == 8, $sformatf("%s: status %0d answer of %0d bytes", label, answer[2], answer.size()));
        if (answer.size() >= 6) host.next = {answer[4], answer[5]};
        continue;
      end
      check(answer[2] == EXECUTED || (answer[2] == REPLAYED && sends > 1),
            $sformatf("%s: request status %0d after %0d copies", label, answer[2], sends));
      replays += answer[2] == REPLAYED;
      check(answer[3] == 8'(accesses.size()) && answer.size() == 4 + 8 * accesses.size(),
            $sformatf("%s: count %0d, %0d bytes, want %0d and %0d", label, answer[3], answer.size(),
                      accesses.size(), 4 + 8 * accesses.size()));
      for (int k = 0; k < accesses.size() && 11 + 8 * k < answer.size(); k++) begin
        check({answer[4 + 8 * k], answer[5 + 8 * k]} == accesses[k].address &&
              answer[6 + 8 * k] == 8'(accesses[k].write),
              $sformatf("%s: result %0d names 0x%02h%02h", label, k, answer[4 + 8 * k], answer[5 + 8 * k]));
        status.push_back(answer[7 + 8 * k]);
        values.push_back({answer[8 + 8 * k], answer[9 + 8 * k], answer[10 + 8 * k], answer[11 + 8 * k]});
      end
      done = 1'b1;
    end
    check(done, $sformatf("%s: no executed response to sequence %0d in %0d copies", label, host.next, sends));
    host.next++;
  endtask

  task automatic read_one(inout host_t host, input logic [15:0] address, input string label,
                          output logic [7:0] status, output logic [31:0] value);
    logic [7:0]  statuses[$];
    logic [31:0] values[$];
    int          sends, replays;
    exchange(host, '{read_of(address)}, label, statuses, values, sends, replays);
    status = statuses.size() == 1 ? statuses[0] : 8'hFF;
    value  = values.size() == 1 ? values[0] : 32'hDEAD_DEAD;
  endtask

  // ARP request from host A for the station address
  task automatic send_arp_request();
    bytes_t frame;
    for (int b = 0; b < 6; b++) frame.push_back(8'hFF);
    for (int b = 5; b >= 0; b--) frame.push_back(host_a.mac[8*b +: 8]);
    frame.push_back(8'h08); frame.push_back(8'h06);
    frame.push_back(8'h00); frame.push_back(8'h01); frame.push_back(8'h08); frame.push_back(8'h00);
    frame.push_back(8'h06); frame.push_back(8'h04); frame.push_back(8'h00); frame.push_back(8'h01);
    for (int b = 5; b >= 0; b--) frame.push_back(host_a.mac[8*b +: 8]);
    for (int b = 3; b >= 0; b--) frame.push_back(host_a.ip[8*b +: 8]);
    for (int b = 0; b < 6; b++) frame.push_back(8'h00);
    for (int b = 3; b >= 0; b--) frame.push_back(STATION_IP[8*b +: 8]);
    phy.send_frame(frame);
  endtask

  function automatic int arp_replies();
    int replies = 0;
    foreach (phy.other_frames[n]) begin
      bytes_t f = phy.other_frames[n];
      if (f.size() >= 42 && {f[12], f[13]} == 16'h0806 && {f[20], f[21]} == 16'h0002 &&
          {f[0], f[1], f[2], f[3], f[4], f[5]} == host_a.mac &&
          {f[28], f[29], f[30], f[31]} == STATION_IP && {f[38], f[39], f[40], f[41]} == host_a.ip)
        replies++;
    end
    return replies;
  endfunction

  // ==========================================================================
  // Host reset of domain 3
  // ==========================================================================

  // The reset request writes SEQUENCE_CONTROL bit 3 and then reads a setting
  // seven times. The first read meets the held domain, and every read after
  // the first success returns the reset value.
  task automatic ethernet_reset(inout host_t host, input logic [15:0] probe, input logic [31:0] probe_reset,
                                input string label, output int replays);
    logic [7:0]  statuses[$];
    logic [31:0] values[$];
    accesses_t   accesses;
    int          sends, first_ok = -1;
    int          frames_before = phy.frames_received;
    accesses.push_back(write_of(16'h0008, 32'h0000_0008));
    repeat (MAX_ACCESSES - 1) accesses.push_back(read_of(probe));
    exchange(host, accesses, label, statuses, values, sends, replays);
    $display("%s: answered after %0d copies, %0d replayed, statuses %p", label, sends, replays, statuses);
    check(phy.frames_received > frames_before, $sformatf("%s: no frame left the port after the reset", label));
    if (statuses.size() != MAX_ACCESSES) return;
    check(statuses[0] == 8'h00, $sformatf("%s: SEQUENCE_CONTROL write status %0d", label, statuses[0]));
    check(statuses[1] == 8'h01 && values[1] == 32'd0,
          $sformatf("%s: first read in the hold, status %0d value 0x%08h, want 1 and 0", label, statuses[1],
                    values[1]));
    for (int k = 1; k < MAX_ACCESSES; k++) begin
      if (statuses[k] == 8'h00 && first_ok < 0) first_ok = k;
      check(statuses[k] == 8'h00 ? values[k] == probe_reset : statuses[k] == 8'h01 && values[k] == 0 && first_ok < 0,
            $sformatf("%s: read %0d of 0x%04h status %0d value 0x%08h, first success at %0d, reset value 0x%08h",
                      label, k, probe, statuses[k], values[k], first_ok, probe_reset));
    end
  endtask

  task automatic second_reset();
    int replays;
    ethernet_reset(host_a, 16'h3024, 32'h0000_FFFF, "second Ethernet reset", replays);
  endtask

  // Host B's request runs in a process of its own, started with the reset
  bit hold_request_start = 1'b0, hold_request_done = 1'b0;

  initial begin
    wait (hold_request_start);
    request_in_hold();
    hold_request_done = 1'b1;
  end

  task automatic request_in_hold();
    logic [7:0]  statuses[$];
    logic [31:0] values[$];
    int          sends, replays;
    #1500;
    exchange(host_b, '{write_of(16'h3028, 32'hB000_3028), read_of(16'h3028)}, "B during the hold", statuses,
             values, sends, replays);
    check(values.size() == 2 && statuses[0] == 0 && statuses[1] == 0 && values[1] == 32'hB000_3028,
          $sformatf("B during the hold: statuses %p values %p", statuses, values));
    $display("B during the hold: answered after %0d copies", sends);
  endtask

  // Both packet FIFOs of the host path are empty, with no word left outside
  // a packet, once the port is idle
  task automatic check_idle_fifos(input string label);
    repeat (200) @(posedge ctrl_clk);
    check(dut.u_eth.response_level == 0 && !dut.u_eth.response_info_valid && !dut.u_eth.response_valid,
          $sformatf("%s: response FIFO holds %0d words, info valid %b", label, dut.u_eth.response_level,
                    dut.u_eth.response_info_valid));
    check(!dut.u_eth.command_info_valid && !dut.u_eth.command_valid,
          $sformatf("%s: command FIFO info valid %b, word valid %b", label, dut.u_eth.command_info_valid,
                    dut.u_eth.command_valid));
    check(dut.u_eth.tx_frame.state == 3'd0, $sformatf("%s: transmitter in state %0d", label, dut.u_eth.tx_frame.state));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [7:0]  status, statuses[$];
    logic [31:0] value, values[$], counts;
    int          sends, replays, reset_replays, arp_before;
    accesses_t   settings, part;

    #1us;
    ctrl_locked = 1'b1;

    // The Ethernet domains leave reset once their clock monitors read good
    for (int waited = 0; waited < 2000 && (dut.hold_eth || dut.hold_eth_rx); waited++) #1us;
    check(!dut.hold_eth && !dut.hold_eth_rx, "Ethernet domains still held 2 ms after lock");
    $display("Ethernet domains released at %0.1f us", $realtime / 1000.0);
    #5us;

    // Host A opens its entry; host B opens its own
    exchange(host_a, '{read_of(16'h0000)}, "A opens", statuses, values, sends, replays);
    check(statuses.size() == 1 && statuses[0] == 0 && values[0] == 32'h5253_5047,
          $sformatf("IDENTITY reads %p %p", statuses, values));
    exchange(host_b, '{read_of(16'h0000)}, "B opens", statuses, values, sends, replays);

    // Settings away from their reset values, and counts away from zero
    foreach (SETTING_ADDRESS[n])
      if (SETTING_ADDRESS[n] >= 16'h3010) settings.push_back(write_of(SETTING_ADDRESS[n], 32'h1234_5670 + n));
    for (int first = 0; first < settings.size(); first += MAX_ACCESSES) begin
      part.delete();
      for (int n = first; n < settings.size() && n < first + MAX_ACCESSES; n++) part.push_back(settings[n]);
      exchange(host_a, part, "settings written", statuses, values, sends, replays);
      foreach (statuses[n]) check(statuses[n] == 0, $sformatf("settings write %0d status %0d", first + n, statuses[n]));
    end
    begin
      bytes_t malformed = payload_of(16'd7, '{write_of(16'h3020, 32'h0BAD_0001)});
      malformed[3] = 8'd0;
      send(host_a, malformed);
      #50us;
    end
    read_one(host_a, 16'h3020, "SERIES_MAC_LOW before the reset", status, value);
    check(status == 0 && value == 32'h1234_5678, $sformatf("SERIES_MAC_LOW 0x%08h before the reset", value));
    read_one(host_a, 16'h3040, "HOST_COUNTS before the reset", status, counts);
    check(status == 0 && counts[15:0] >= 4, $sformatf("HOST_COUNTS 0x%08h before the reset", counts));
    read_one(host_a, 16'h3044, "HOST_MALFORMED before the reset", status, value);
    check(status == 0 && value == 1, $sformatf("HOST_MALFORMED %0d before the reset", value));

    // First reset: the answer to the request that made it, then the
    // registers at their reset values and the next request answered at once
    ethernet_reset(host_a, 16'h3020, 32'hFFFF_FFFF, "first Ethernet reset", reset_replays);
    check_idle_fifos("after the first reset");

    exchange(host_a, '{read_of(16'h3040), read_of(16'h3044)}, "counts after the reset", statuses, values, sends,
             replays);
    check(sends == 1, $sformatf("counts after the reset: answered after %0d copies, want 1", sends));
    if (values.size() == 2) begin
      check(values[0][15:0] == 16'd1 && values[0][31:16] == 16'(reset_replays),
            $sformatf("HOST_COUNTS 0x%08h after the reset, want the reset request and its %0d replays",
                      values[0], reset_replays));
      check(values[1] == 0, $sformatf("HOST_MALFORMED %0d after the reset, want 0", values[1]));
    end

    settings.delete();
    foreach (SETTING_ADDRESS[n]) settings.push_back(read_of(SETTING_ADDRESS[n]));
    for (int first = 0; first < settings.size(); first += MAX_ACCESSES) begin
      part.delete();
      for (int n = first; n < settings.size() && n < first + MAX_ACCESSES; n++) part.push_back(settings[n]);
      exchange(host_a, part, "settings after the reset", statuses, values, sends, replays);
      check(sends == 1, $sformatf("settings after the reset: answered after %0d copies, want 1", sends));
      foreach (statuses[n])
        check(statuses[n] == 0 && values[n] == SETTING_RESET[first + n],
              $sformatf("register 0x%04h after the reset: status %0d value 0x%08h, want 0x%08h",
                        SETTING_ADDRESS[first + n], statuses[n], values[n], SETTING_RESET[first + n]));
    end

    arp_before = arp_replies();
    send_arp_request();
    #30us;
    check(arp_replies() == arp_before + 1, $sformatf("%0d ARP replies after the reset, want 1",
                                                     arp_replies() - arp_before));

    // Second reset while host B's request arrives in the hold. B resends
    // until answered, and its write lands after the reset.
    hold_request_start = 1'b1;
    second_reset();
    wait (hold_request_done);
    read_one(host_a, 16'h3028, "SERIES_IP after B's write", status, value);
    check(status == 0 && value == 32'hB000_3028, $sformatf("SERIES_IP 0x%08h after B's write", value));
    check_idle_fifos("after the second reset");

    // Resets one after another, each followed by a request answered at once
    for (int round = 0; round < 3; round++) begin
      ethernet_reset(host_a, 16'h3010, 32'hFFFF_FFFF, $sformatf("reset %0d of a series", round), reset_replays);
      exchange(host_a, '{write_of(16'h3018, 32'hC0A8_0200 + round), read_of(16'h3018)},
               $sformatf("request after reset %0d", round), statuses, values, sends, replays);
      check(sends == 1 && values.size() == 2 && values[1] == 32'hC0A8_0200 + round,
            $sformatf("request after reset %0d: %0d copies, values %p", round, sends, values));
    end
    check_idle_fifos("at the end");

    $display("%0d frames, %0d UDP packets, %0d FCS and %0d format errors at the PHY", phy.frames_received,
             phy.udp_packets.size(), phy.fcs_errors, phy.format_errors);
    finish_report();
  end

  initial begin
    #20ms;
    $display("FAIL time limit");
    checks_failed++;
    finish_report();
  end

endmodule
