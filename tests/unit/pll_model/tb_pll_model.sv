// ============================================================================
// tb_pll_model.sv : frequency, phase and lock of the PLL model
// ============================================================================

`timescale 1ns / 1ps

module tb_pll_model;

  `include "tb_report.svh"

  logic osc = 1'b0, osc_running = 1'b1;
  always #20 if (osc_running) osc = ~osc; else osc = 1'b0;

  logic clkop, clkos, clkos2, lock;

  EHXPLLL #(.CLKI_DIV (5), .CLKFB_DIV (18), .CLKOP_DIV (8), .CLKOP_CPHASE (3), .CLKOS_DIV (8),
            .CLKOS_CPHASE (9), .CLKOS_FPHASE (4), .CLKOS_ENABLE ("ENABLED"), .CLKOS2_DIV (16),
            .CLKOS2_CPHASE (3), .CLKOS2_ENABLE ("ENABLED"))
    pll (.CLKI (osc), .CLKFB (clkop), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
         .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
         .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
         .CLKOP (clkop), .CLKOS (clkos), .CLKOS2 (clkos2), .CLKOS3 (), .LOCK (lock),
         .INTLOCK (), .REFCLK (), .CLKINTFB ());

  realtime op_edges[$], os_edges[$], os2_edges[$];
  always @(posedge clkop)  op_edges.push_back($realtime);
  always @(posedge clkos)  os_edges.push_back($realtime);
  always @(posedge clkos2) os2_edges.push_back($realtime);

  function automatic bit near(input realtime a, input realtime b);
    return a - b < 0.002 && b - a < 0.002;
  endfunction

  initial begin
    wait (lock);
    op_edges.delete(); os_edges.delete(); os2_edges.delete();
    #100us;
    // 90 MHz over 100 us, no drift across 9,000 cycles
    check(op_edges.size() >= 8999 && op_edges.size() <= 9001,
          $sformatf("%0d CLKOP edges in 100 us", op_edges.size()));
    check(near(op_edges[op_edges.size() - 1] - op_edges[0], (op_edges.size() - 1) * 100.0 / 9.0),
          "CLKOP period drifts");
    // CLKOS lags by 6.5 VCO cycles of 1.3889 ns, 9.028 ns
    begin
      realtime lag;
      lag = os_edges[5] - op_edges[4];
      while (lag < 0.0) lag += 100.0 / 9.0;
      while (lag >= 100.0 / 9.0) lag -= 100.0 / 9.0;
      check(near(lag, 6.5 * 1000.0 / 720.0), $sformatf("CLKOS lag %0.4f ns", lag));
    end
    check(os2_edges.size() >= 4499 && os2_edges.size() <= 4501,
          $sformatf("%0d CLKOS2 edges in 100 us", os2_edges.size()));

    // Reference lost and back
    osc_running = 1'b0;
    #500;
    check(!lock, "lock held without a reference");
    osc_running = 1'b1;
    #2us;
    check(lock, "no lock after the reference returned");
    finish_report();
  end

endmodule
