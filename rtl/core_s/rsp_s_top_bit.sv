// ============================================================================
// rsp_s_top_bit.sv : index of the highest set bit, two-level
// ============================================================================

// Groups of eight bits are encoded in parallel and the highest non-empty
// group is chosen, which keeps a 72-bit search to about ten logic levels.
// With REGISTERED set, the group results are registered and the index is
// valid one cycle after the value.
module rsp_s_top_bit #(
  parameter int WIDTH       = 72,
  parameter int INDEX_WIDTH = 7,
  parameter bit REGISTERED  = 1'b0
) (
  input  logic                   clk,
  input  logic [WIDTH-1:0]       value,
  output logic [INDEX_WIDTH-1:0] index,
  output logic                   any
);

  localparam int GROUPS = (WIDTH + 7) / 8;

  logic [8*GROUPS-1:0] padded;
  logic [GROUPS-1:0]   group_any_next, group_any;
  logic [2:0]          group_index_next [GROUPS];
  logic [2:0]          group_index [GROUPS];

  assign padded = (8*GROUPS)'(value);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any_next[g]   = padded[8*g +: 8] != '0;
      group_index_next[g] = '0;
      for (int b = 0; b < 8; b++) if (padded[8*g + b]) group_index_next[g] = 3'(b);
    end
  end

  if (REGISTERED) begin : g_registered
    always_ff @(posedge clk) begin
      group_any <= group_any_next;
      for (int g = 0; g < GROUPS; g++) group_index[g] <= group_index_next[g];
    end
  end else begin : g_direct
    assign group_any = group_any_next;
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_index[g] = group_index_next[g];
    end
  end

  always_comb begin
    index = '0;
    for (int g = 0; g < GROUPS; g++)
      if (group_any[g]) index = INDEX_WIDTH'({g[INDEX_WIDTH-4:0], group_index[g]});
  end

  assign any = group_any != '0;

endmodule
