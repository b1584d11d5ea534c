// ============================================================================
// shell_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

// The chain asserts without a clock so that a domain whose clock has stopped
// is already in reset when the clock returns. Release is synchronous, and
// the domain logic itself only sees a synchronous reset.
module shell_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_in,
  output logic rst
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain = '1;

  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) chain <= '1;
    else          chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule
