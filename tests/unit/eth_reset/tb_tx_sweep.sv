// ============================================================================
// tb_tx_sweep.sv : framer across back-end resets timed from PREPARE
// ============================================================================

`timescale 1ns / 1ps

module tb_tx_sweep;

  `include "tb_report.svh"

  localparam int DELAYS = 24;

  `include "eth_port_bench.svh"

  // Sweep of back-end resets from the entry of a product frame
  int seen_prepare = 0, seen_preamble = 0, seen_header = 0, seen_payload = 0;
  always @(posedge eth_tx_clk)
    if (dut.tx_frame.source_reset && dut.tx_frame.source == SOURCE_PRODUCT)
      case (dut.tx_frame.state)
        1: seen_prepare++;
        2: seen_preamble++;
        3: seen_header++;
        4: seen_payload++;
        default: ;
      endcase

  initial begin
    int cut_before;
    report_backend_resets = 1'b0;
    foreach (registers[a]) registers[a] = '0;
    repeat (10) @(posedge ctrl_clk);
    #1 rst_ctrl = 1'b0;
    repeat (2) @(posedge ctrl_clk);
    #1;
    rst_eth_rx = 1'b0; rst_eth_tx = 1'b0; rst_backend = 1'b0;
    repeat (100) @(posedge ctrl_clk);
    stream_on = 1'b1;
    expect_products_flow("products at the start");
    for (int d = 0; d < DELAYS; d++) begin
      cut_before = phy.fcs_errors + phy.format_errors;
      wait (dut.tx_frame.state == TX_PREPARE && dut.tx_frame.source == SOURCE_PRODUCT && dut.tx_frame.step == 3'd0);
      repeat (d) @(posedge eth_tx_clk);
      pulse_backend_reset();
      expect_products_flow($sformatf("reset %0d cycles after PREPARE", d));
      check(phy.fcs_errors + phy.format_errors <= cut_before + 1,
            $sformatf("reset %0d cycles after PREPARE: %0d frames cut", d, phy.fcs_errors + phy.format_errors - cut_before));
    end
    stream_on = 1'b0;
    #100us;
    check_products("at the end");
    check(product_errors == 0, $sformatf("%0d product records out of place", product_errors));
    $display("source reset seen in PREPARE %0d, PREAMBLE %0d, HEADER %0d, PAYLOAD %0d cycles",
             seen_prepare, seen_preamble, seen_header, seen_payload);
    $display("%0d product packets, %0d UDP packets, %0d FCS and %0d format errors at the PHY, %0d dwells",
             product_packets(), phy.udp_packets.size(), phy.fcs_errors, phy.format_errors, dwells_started);
    finish_report();
  end

  initial begin
    #80ms;
    $display("FAIL time limit");
    checks_failed++;
    finish_report();
  end

endmodule
