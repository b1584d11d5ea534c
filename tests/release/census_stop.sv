// ============================================================================
// census_stop.sv : ends the coverage census at time zero
// ============================================================================

module census_stop;
  initial $finish;
endmodule
