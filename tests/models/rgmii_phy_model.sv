// ============================================================================
// rgmii_phy_model.sv : gigabit RGMII PHY with UDP send and collect
// ============================================================================

`timescale 1ns / 1ps

module rgmii_phy_model #(
  parameter real RX_SKEW_NS  = 0.2,    // data change after RXC edge, within 0.5
  parameter real SETUP_NS    = 1.0,    // PHY input setup at its pins
  parameter real HOLD_NS     = 1.0
) (
  // PHY to FPGA
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  // FPGA to PHY
  input  wire        rgmii_txc,
  input  wire        rgmii_tx_ctl,
  input  wire [3:0]  rgmii_txd
);

  typedef byte unsigned bytes_t[$];

  // ==========================================================================
  // CRC-32 of IEEE 802.3
  // ==========================================================================

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[n]) begin
      crc ^= 32'(data[n]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t header);
    logic [31:0] sum = 0;
    for (int n = 0; n + 1 < header.size(); n += 2) sum += {header[n], header[n+1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // ==========================================================================
  // Receive clock and frames towards the FPGA
  // ==========================================================================

  bit rx_running = 1'b1;

  initial begin
    rgmii_rxc = 1'b0;
    forever begin
      #4.0;
      if (rx_running) rgmii_rxc = ~rgmii_rxc;
    end
  end

  // Idle between frames: RX_CTL low, data zero
  initial begin
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'h0;
  end

  semaphore send_lock = new(1);

  // One frame from destination MAC to payload end; preamble, SFD and FCS
  // are added here. Low nibble on the rising edge, high on the falling.
  task automatic send_frame(input bytes_t frame, input bit corrupt_fcs = 1'b0);
    bytes_t      wire_bytes;
    logic [31:0] fcs;
    send_lock.get(1);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    if (corrupt_fcs) fcs ^= 32'h1;
    repeat (7) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[n]) wire_bytes.push_back(frame[n]);
    for (int b = 0; b < 4; b++) wire_bytes.push_back(fcs[8*b +: 8]);
    foreach (wire_bytes[n]) begin
      @(posedge rgmii_rxc);
      #(RX_SKEW_NS);
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd    = wire_bytes[n][3:0];
      @(negedge rgmii_rxc);
      #(RX_SKEW_NS);
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd    = wire_bytes[n][7:4];
    end
    @(posedge rgmii_rxc);
    #(RX_SKEW_NS);
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'h0;
    repeat (12) @(posedge rgmii_rxc);
    send_lock.put(1);
  endtask

  // IPv4 and UDP around a payload, with a correct header checksum
  task automatic send_udp(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                          input logic [31:0] source_ip, input logic [31:0] destination_ip,
                          input logic [15:0] source_port, input logic [15:0] destination_port,
                          input bytes_t payload);
    bytes_t frame, ip;
    logic [15:0] total = 16'(20 + 8 + payload.size());
    logic [15:0] checksum;
    for (int b = 5; b >= 0; b--) frame.push_back(destination_mac[8*b +: 8]);
    for (int b = 5; b >= 0; b--) frame.push_back(source_mac[8*b +: 8]);
    frame.push_back(8'h08); frame.push_back(8'h00);
    ip = '{8'h45, 8'h00, total[15:8], total[7:0], 8'h12, 8'h34, 8'h40, 8'h00, 8'h40, 8'h11,
           8'h00, 8'h00};
    for (int b = 3; b >= 0; b--) ip.push_back(source_ip[8*b +: 8]);
    for (int b = 3; b >= 0; b--) ip.push_back(destination_ip[8*b +: 8]);
    checksum = ip_checksum(ip);
    ip[10] = checksum[15:8];
    ip[11] = checksum[7:0];
    foreach (ip[n]) frame.push_back(ip[n]);
    frame.push_back(source_port[15:8]); frame.push_back(source_port[7:0]);
    frame.push_back(destination_port[15:8]); frame.push_back(destination_port[7:0]);
    frame.push_back(8'(total - 20 >> 8)); frame.push_back(8'(total - 20));
    frame.push_back(8'h00); frame.push_back(8'h00);
    foreach (payload[n]) frame.push_back(payload[n]);
    send_frame(frame);
  endtask

  // ==========================================================================
  // Transmit side: frames from the FPGA
  // ==========================================================================

  typedef struct {
    logic [47:0] destination_mac;
    logic [47:0] source_mac;
    logic [15:0] ethertype;
    logic [31:0] source_ip;
    logic [31:0] destination_ip;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    bytes_t      payload;
    realtime     time_received;
  } packet_t;

  packet_t     udp_packets[$];
  bytes_t      other_frames[$];
  int unsigned frames_received = 0, fcs_errors = 0, format_errors = 0;
  int unsigned tx_timing_violations = 0;

  // Setup and hold of TXD and TX_CTL against both TXC edges
  realtime tx_data_changed = 0.0, txc_edge = 0.0;
  always @(rgmii_txd or rgmii_tx_ctl) begin
    tx_data_changed = $realtime;
    if ($realtime - txc_edge < HOLD_NS && txc_edge > 0.0) begin
      tx_timing_violations++;
      if (tx_timing_violations <= 5) $display("PHY %0t: transmit data hold", $realtime);
    end
  end
  always @(rgmii_txc) begin
    txc_edge = $realtime;
    if ($realtime - tx_data_changed < SETUP_NS && rgmii_tx_ctl) begin
      tx_timing_violations++;
      if (tx_timing_violations <= 5) $display("PHY %0t: transmit data setup", $realtime);
    end
  end

  logic [3:0] low_nibble;
  logic       tx_enable, tx_error_bit;
  bytes_t     wire_in;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    tx_enable  = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    tx_error_bit = rgmii_tx_ctl ^ tx_enable;
    if (tx_enable) begin
      wire_in.push_back({rgmii_txd, low_nibble});
    end else if (wire_in.size() != 0) begin
      take_frame(wire_in);
      wire_in.delete();
    end
  end

  function automatic void take_frame(input bytes_t bytes);
    int      start = -1;
    bytes_t  frame;
    packet_t packet;
    logic [31:0] fcs;
    for (int n = 0; n < bytes.size() && n < 8; n++)
      if (bytes[n] == 8'hD5) begin start = n + 1; break; end
    if (start < 0 || bytes.size() < start + 64) begin
      format_errors++;
      return;
    end
    for (int n = start; n < bytes.size() - 4; n++) frame.push_back(bytes[n]);
    fcs = {bytes[bytes.size()-1], bytes[bytes.size()-2], bytes[bytes.size()-3], bytes[bytes.size()-4]};
    frames_received++;
    if (crc32(frame) != fcs) begin
      fcs_errors++;
      return;
    end
    packet.destination_mac = {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]};
    packet.source_mac      = {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]};
    packet.ethertype       = {frame[12], frame[13]};
    packet.time_received   = $realtime;
    if (packet.ethertype == 16'h0800 && frame[14] == 8'h45 && frame[23] == 8'h11) begin
      bytes_t header;
      int length;
      for (int n = 14; n < 34; n++) header.push_back(frame[n]);
      if (ip_checksum(header) != 16'h0000) begin
        format_errors++;
        return;
      end
      packet.source_ip        = {frame[26], frame[27], frame[28], frame[29]};
      packet.destination_ip   = {frame[30], frame[31], frame[32], frame[33]};
      packet.source_port      = {frame[34], frame[35]};
      packet.destination_port = {frame[36], frame[37]};
      length = {frame[38], frame[39]};
      if (length < 8 || 34 + length > frame.size()) begin
        format_errors++;
        return;
      end
      for (int n = 42; n < 34 + length; n++) packet.payload.push_back(frame[n]);
      udp_packets.push_back(packet);
    end else begin
      other_frames.push_back(frame);
    end
  endfunction

endmodule
