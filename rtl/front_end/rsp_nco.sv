// ============================================================================
// rsp_nco.sv : phase accumulator with sine and cosine
// ============================================================================

module rsp_nco #(
  parameter TABLE_FILE = "rtl/tables/fe_qsin.hex"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               load,
  input  logic [31:0]        increment,
  output logic [31:0]        phase,
  output logic signed [17:0] sin_out,
  output logic signed [17:0] cos_out
);

  // The phase in a cycle belongs to the sample in that cycle. A load takes
  // effect on the step to the next cycle, and sin_out and cos_out follow
  // phase by 10 cycles.

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  logic [31:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      step  <= '0;
    end else begin
      phase <= phase + (load ? increment : step);
      if (load) step <= increment;
    end
  end

  // ==========================================================================
  // Sine and cosine
  // ==========================================================================

  rsp_sincos #(.TABLE_FILE(TABLE_FILE)) sincos (
    .clk     (clk),
    .phase   (phase),
    .sin_out (sin_out),
    .cos_out (cos_out)
  );

endmodule
