// ============================================================================
// rsp_fe_pkg.sv : front-end constants and rounding functions
// ============================================================================

package rsp_fe_pkg;

  // ==========================================================================
  // Pipeline offsets, in sample clocks
  // ==========================================================================

  // Cycles from a sample on the converter port to its mixer output on
  // the low-pass delay line input
  localparam int MIX_LATENCY   = 18;

  // Cycles from a trigger on the converter inputs to low-pass output 0 on
  // the converter output, less range zero
  localparam int LP_LATENCY    = MIX_LATENCY + 21;

  // Delay line of the gates: first H1 word at R + 4*D*(g + 1) + GATE_DELAY
  localparam int GATE_DELAY    = 9601;

  // ==========================================================================
  // Saturation to the symmetric range
  // ==========================================================================

  // The limits are found from the bits above the result, so a sign-extended
  // argument costs a few LUTs rather than a 48-bit comparison.
  function automatic logic signed [17:0] sat18(input logic signed [47:0] x);
    logic above, below;
    above = !x[47] && (|x[46:17]);
    below = x[47] && (!(&x[46:17]) || x[16:0] == '0);
    if (above)      return 18'sd131071;
    else if (below) return -18'sd131071;
    else            return x[17:0];
  endfunction

  function automatic logic signed [16:0] sat17(input logic signed [47:0] x);
    logic above, below;
    above = !x[47] && (|x[46:16]);
    below = x[47] && (!(&x[46:16]) || x[15:0] == '0);
    if (above)      return 17'sd65535;
    else if (below) return -17'sd65535;
    else            return x[16:0];
  endfunction

endpackage
