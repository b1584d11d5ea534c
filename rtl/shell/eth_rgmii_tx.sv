// ============================================================================
// eth_rgmii_tx.sv : RGMII transmit DDR output and forwarded clock
// ============================================================================

// The data cells run on eth_tx_clk. The 90 degree copy drives only the
// clock pin, so the PHY samples each half in the middle of its 4 ns window
// and no data path crosses into the copy's domain.

module eth_rgmii_tx (
  input  logic       eth_tx_clk,
  input  logic       eth_tx_clk90,
  input  logic       rst_eth_tx,
  input  logic       tx_en,
  input  logic       tx_er,
  input  logic [7:0] tx_data,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_tx_clk
);

  logic [7:0] data;
  logic       enable, error;

  always_ff @(posedge eth_tx_clk) begin
    if (rst_eth_tx) begin
      enable <= 1'b0;
      error  <= 1'b0;
    end else begin
      enable <= tx_en;
      error  <= tx_er;
    end
    data <= tx_data;
  end

  for (genvar i = 0; i < 4; i++) begin : data_cell
    ODDRX1F drive (
      .D0   (data[i]),
      .D1   (data[i+4]),
      .SCLK (eth_tx_clk),
      .RST  (1'b0),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F control_cell (
    .D0   (enable),
    .D1   (enable ^ error),
    .SCLK (eth_tx_clk),
    .RST  (1'b0),
    .Q    (rgmii_tx_ctl)
  );

  ODDRX1F clock_cell (
    .D0   (1'b1),
    .D1   (1'b0),
    .SCLK (eth_tx_clk90),
    .RST  (1'b0),
    .Q    (rgmii_tx_clk)
  );

endmodule
