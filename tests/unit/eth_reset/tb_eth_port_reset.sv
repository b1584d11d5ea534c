// ============================================================================
// tb_eth_port_reset.sv : packet FIFOs of eth_port across one-sided resets
// ============================================================================

`timescale 1ns / 1ps

module tb_eth_port_reset;

  `include "tb_report.svh"

  `include "eth_port_bench.svh"

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int sends, cut_before, writes_before;

    foreach (registers[a]) registers[a] = '0;
    repeat (10) @(posedge ctrl_clk);
    #1 rst_ctrl = 1'b0;
    repeat (2) @(posedge ctrl_clk);
    #1;
    rst_eth_rx = 1'b0; rst_eth_tx = 1'b0; rst_backend = 1'b0;
    repeat (100) @(posedge ctrl_clk);

    write_exchange(1, 32'hA000_0000, "opening", sends);
    write_exchange(8, 32'hA100_0000, "eight writes", sends);

    stream_on = 1'b1;
    expect_products_flow("products at the start");

    // Transmit reset while the formatter copies a packet into the product
    // FIFO: the rest of that packet is dropped, the next ones are whole.
    wait (dut.product_format.state == FLUSH_WRITE && dut.product_format.flush_word == 9'd40);
    pulse_tx_reset();
    expect_products_flow("transmit reset in a product copy");

    // Back-end reset while a product frame is on the wire: the frame is cut
    cut_before = phy.fcs_errors + phy.format_errors;
    wait (dut.tx_frame.state == TX_PAYLOAD && dut.tx_frame.source == SOURCE_PRODUCT &&
          dut.tx_frame.words_left == 16'd20);
    pulse_backend_reset();
    expect_products_flow("back-end reset in a product frame");
    check(phy.fcs_errors + phy.format_errors == cut_before + 1,
          $sformatf("back-end reset in a product frame: %0d frames cut, want 1",
                    phy.fcs_errors + phy.format_errors - cut_before));

    // Back-end reset while a product frame waits for its words
    wait (dut.tx_frame.state == TX_PREPARE && dut.tx_frame.source == SOURCE_PRODUCT);
    pulse_backend_reset();
    expect_products_flow("back-end reset in a waiting product frame");

    // Receive reset while the engine reads a request from the command FIFO:
    // the request is dropped whole, and the resent copy is executed once.
    writes_before = writes_executed;
    load_reset_armed = 1'b1;
    write_exchange(8, 32'hA200_0000, "receive reset in a request load", sends);
    check(sends == 2, $sformatf("receive reset in a request load: answered after %0d copies, want 2", sends));
    check(writes_executed - writes_before == 8,
          $sformatf("receive reset in a request load: %0d writes, want 8", writes_executed - writes_before));
    write_exchange(3, 32'hA300_0000, "request after the receive reset", sends);
    check(sends == 1, $sformatf("request after the receive reset: answered after %0d copies", sends));

    // Transmit reset while a response is written: the resend gets the replay
    writes_before = writes_executed;
    response_reset_armed = 1'b1;
    write_exchange(8, 32'hA400_0000, "transmit reset in a response", sends);
    check(writes_executed - writes_before == 8,
          $sformatf("transmit reset in a response: %0d writes, want 8", writes_executed - writes_before));
    write_exchange(2, 32'hA500_0000, "request after the transmit reset", sends);
    check(sends == 1, $sformatf("request after the transmit reset: answered after %0d copies", sends));

    expect_products_flow("products at the end");
    stream_on = 1'b0;
    #100us;
    check_products("at the end");
    check(product_errors == 0, $sformatf("%0d product records out of place", product_errors));
    $display("%0d product packets, %0d UDP packets, %0d FCS and %0d format errors at the PHY, %0d dwells",
             product_packets(), phy.udp_packets.size(), phy.fcs_errors, phy.format_errors, dwells_started);
    finish_report();
  end

  initial begin
    #20ms;
    $display("FAIL time limit");
    checks_failed++;
    finish_report();
  end

endmodule
