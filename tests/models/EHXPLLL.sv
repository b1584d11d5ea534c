// ============================================================================
// EHXPLLL.sv : behavioural ECP5 PLL for simulation
// ============================================================================

`timescale 1ns / 1ps

module EHXPLLL #(
  parameter integer CLKI_DIV      = 1,
  parameter integer CLKFB_DIV     = 1,
  parameter integer CLKOP_DIV     = 8,
  parameter integer CLKOS_DIV     = 8,
  parameter integer CLKOS2_DIV    = 8,
  parameter integer CLKOS3_DIV    = 8,
  parameter integer CLKOP_CPHASE  = 0,
  parameter integer CLKOP_FPHASE  = 0,
  parameter integer CLKOS_CPHASE  = 0,
  parameter integer CLKOS_FPHASE  = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter STDBY_ENABLE     = "DISABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // Lock after 16 reference edges at a steady period. The outputs start on a
  // reference edge, CLKOP in phase with it as the feedback from CLKOP makes
  // it, and every edge time is taken from that start so no rounding adds up.
  // A reference that stops for two periods drops the lock while the outputs
  // run on, and a returning reference locks again with a new start.
  localparam int LOCK_EDGES = 16;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKFB;

  realtime last_input_edge = -1.0, input_period = 0.0;
  int      steady_edges = 0;
  realtime start_time = 0.0;
  int      generation = 0;

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0; LOCK = 1'b0;
  end

  realtime period;

  always @(posedge CLKI) begin
    period = $realtime - last_input_edge;
    if (last_input_edge >= 0.0 && input_period > 0.0 &&
        period > 0.99 * input_period && period < 1.01 * input_period) begin
      steady_edges++;
    end else begin
      steady_edges = 0;
    end
    if (last_input_edge >= 0.0) input_period = period;
    last_input_edge = $realtime;
    if (!LOCK && steady_edges == LOCK_EDGES) begin
      start_time = $realtime;
      generation++;
      LOCK = 1'b1;
    end
  end

  // Loss of reference
  always begin
    #(input_period > 0.0 ? input_period : 10.0);
    if (LOCK && $realtime - last_input_edge > 2.0 * input_period) begin
      LOCK = 1'b0;
      steady_edges = 0;
    end
  end

  function automatic realtime vco_period();
    return input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  function automatic realtime offset(input integer cphase, input integer fphase);
    return ((cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0) * vco_period();
  endfunction

  task automatic run_output(input integer divider, input integer cphase, input integer fphase,
                            input integer which);
    forever begin
      int      mine;
      realtime half, first;
      longint  edge_count;
      wait (LOCK);
      mine  = generation;
      half  = vco_period() * divider / 2.0;
      first = start_time + offset(cphase, fphase);
      while (first < $realtime) first += 2.0 * half;
      edge_count = 0;
      while (mine == generation) begin
        realtime target;
        target = first + edge_count * half;
        if (target > $realtime) #(target - $realtime);
        case (which)
          0: CLKOP  = (edge_count % 2 == 0);
          1: CLKOS  = (edge_count % 2 == 0);
          2: CLKOS2 = (edge_count % 2 == 0);
          default: CLKOS3 = (edge_count % 2 == 0);
        endcase
        edge_count++;
      end
    end
  endtask

  initial run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
  initial if (CLKOS_ENABLE == "ENABLED") run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

endmodule
