// ============================================================================
// eth_rgmii_rx.sv : RGMII receive DDR capture
// ============================================================================

// Q0 of each IDDRX1F holds the rising-edge half (low nibble, RX_DV) and Q1
// the falling-edge half that follows it (high nibble, RX_DV xor RX_ER). The
// PHY's receive delay is off, because the insertion delay of the primary
// clock network already places the capture edge inside the data window.

module eth_rgmii_rx (
  input  logic       eth_rx_clk,
  input  logic       rst_eth_rx,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_data
);

  logic [3:0] rising_data, falling_data;
  logic       rising_ctl, falling_ctl;

  for (genvar i = 0; i < 4; i++) begin : data_cell
    IDDRX1F capture (
      .D    (rgmii_rxd[i]),
      .SCLK (eth_rx_clk),
      .RST  (1'b0),
      .Q0   (rising_data[i]),
      .Q1   (falling_data[i])
    );
  end

  IDDRX1F control_cell (
    .D    (rgmii_rx_ctl),
    .SCLK (eth_rx_clk),
    .RST  (1'b0),
    .Q0   (rising_ctl),
    .Q1   (falling_ctl)
  );

  always_ff @(posedge eth_rx_clk) begin
    if (rst_eth_rx) begin
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end else begin
      rx_dv <= rising_ctl;
      rx_er <= rising_ctl ^ falling_ctl;
    end
    rx_data <= {falling_data, rising_data};
  end

endmodule
