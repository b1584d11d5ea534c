// ============================================================================
// shell_sync_skew.sv : level synchronizer with random resolution delay
// ============================================================================

`timescale 1ns / 1ps

// Stands in for shell_sync in the register bridge testbench. A change of d
// is taken by the first register one edge late with probability
// +sync_skew=PERCENT, as a metastable first stage would resolve it, so two
// synchronizers fed on the same edge can deliver one cycle apart. The seed
// is +seed=N mixed with the instance path.
module shell_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  int unsigned skew_percent = 0;
  int unsigned late_changes = 0;
  int          seed = 1;

  // Each instance draws from its own seed, taken from its path, so a run
  // repeats exactly whatever else the testbench draws.
  initial begin
    string path = $sformatf("%m");
    if (!$value$plusargs("sync_skew=%d", skew_percent)) skew_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    foreach (path[i]) seed = seed * 31 + int'(path[i]);
  end

  function automatic bit late();
    int draw = $random(seed);
    return (draw & 32'h7fff_ffff) % 100 < skew_percent;
  endfunction

  logic [WIDTH-1:0] meta, stable;
  logic             held;

  always @(posedge clk) begin
    if (rst) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
      held   <= 1'b0;
    end else begin
      // A change is held for one edge at most, as a first stage resolves
      // within one period.
      if (d != meta && !held && late()) begin
        held <= 1'b1;
        late_changes++;
      end else begin
        held <= 1'b0;
        meta <= d;
      end
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
