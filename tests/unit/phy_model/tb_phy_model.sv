// ============================================================================
// tb_phy_model.sv : PHY model loopback, framing, FCS and timing checks
// ============================================================================

`timescale 1ns / 1ps

module tb_phy_model;

  `include "tb_report.svh"

  logic       rxc, rx_ctl;
  logic [3:0] rxd;
  wire        txc, tx_ctl;
  wire  [3:0] txd;
  real        clock_lag_ns = 2.0;

  // Loopback with the transmit clock 2 ns after the data, as the FPGA sends
  assign tx_ctl = rx_ctl;
  assign txd    = rxd;
  logic  txc_delayed = 1'b0;
  always @(rxc) txc_delayed <= #(clock_lag_ns) rxc;
  assign txc = txc_delayed;

  rgmii_phy_model phy (
    .rgmii_rxc (rxc), .rgmii_rx_ctl (rx_ctl), .rgmii_rxd (rxd),
    .rgmii_txc (txc), .rgmii_tx_ctl (tx_ctl), .rgmii_txd (txd)
  );

  typedef byte unsigned bytes_t[$];

  initial begin
    bytes_t payload;
    for (int n = 0; n < 100; n++) payload.push_back(8'(n * 7 + 3));
    #100;
    phy.send_udp(48'h02_00_00_52_53_50, 48'h02_11_22_33_44_55, 32'hC0A8_0101, 32'hC0A8_0164,
                 16'd5000, 16'd21075, payload);
    #200;
    check(phy.udp_packets.size() == 1, $sformatf("%0d packets looped back", phy.udp_packets.size()));
    if (phy.udp_packets.size() == 1) begin
      check(phy.udp_packets[0].payload == payload, "payload changed in the loop");
      check(phy.udp_packets[0].destination_port == 16'd21075 &&
            phy.udp_packets[0].source_ip == 32'hC0A8_0101, "header fields changed in the loop");
    end
    check(phy.tx_timing_violations == 0, $sformatf("%0d timing violations", phy.tx_timing_violations));

    // Bad FCS is counted, and a clock placed on the data edge is flagged
    phy.send_frame('{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00,
                     8'h01, 8'h08, 8'h06}, 1'b1);
    #200;
    check(phy.fcs_errors == 1, $sformatf("%0d FCS errors counted", phy.fcs_errors));
    clock_lag_ns = 0.5;
    phy.send_udp(48'h02_00_00_52_53_50, 48'h02_11_22_33_44_55, 32'hC0A8_0101, 32'hC0A8_0164,
                 16'd5000, 16'd21075, payload);
    #200;
    check(phy.tx_timing_violations != 0, "late data not flagged");
    finish_report();
  end

endmodule
