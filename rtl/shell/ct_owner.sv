// ============================================================================
// ct_owner.sv : ownership of the two corner-turn halves
// ============================================================================

// The writer never waits. Its claim at a dwell start takes the next half
// whatever that half holds, and wins over a reader's take in the same cycle.
// A reader whose half is claimed sees it leave the reading state and ends
// its dwell as invalid. A cut dwell leaves its half empty, and the next
// claim takes the same half again.

module ct_owner (
  input  logic        clk,
  input  logic        rst,

  input  logic        claim,
  output logic        claim_half,
  input  logic        cut,
  input  logic        complete,

  output logic        offer_valid,
  output logic        offer_half,
  output logic        offer_gap,
  input  logic        take,
  input  logic        release_half,
  output logic [1:0]  reading,

  output logic [15:0] status_overruns,
  output logic [15:0] status_dwells_written
);

  typedef enum logic [1:0] {EMPTY, WRITER, FULL, READER} owner_t;

  owner_t owner [2];
  logic   write_half;
  logic   next_half;
  logic   gap;
  logic   target;

  // A claim in the cycle of a complete takes the other half
  assign target      = cut ? write_half : complete ? !write_half : next_half;
  assign claim_half  = target;
  assign offer_half  = !next_half;
  assign offer_valid = owner[!next_half] == FULL && !claim;
  assign offer_gap   = gap;
  assign reading     = {owner[1] == READER, owner[0] == READER};

  always_ff @(posedge clk) begin
    if (rst) begin
      owner[0]              <= EMPTY;
      owner[1]              <= EMPTY;
      write_half            <= 1'b0;
      next_half             <= 1'b0;
      gap                   <= 1'b0;
      status_overruns       <= '0;
      status_dwells_written <= '0;
    end else begin
      if (release_half)
        for (int h = 0; h < 2; h++)
          if (owner[h] == READER)
            owner[h] <= EMPTY;

      if (take && offer_valid) begin
        owner[!next_half] <= READER;
        gap               <= 1'b0;
      end

      if (complete) begin
        owner[write_half]     <= FULL;
        next_half             <= !write_half;
        status_dwells_written <= status_dwells_written + 1'b1;
      end

      if (cut) begin
        owner[write_half] <= EMPTY;
        next_half         <= write_half;
        gap               <= 1'b1;
      end

      // The claim comes last so that it wins
      if (claim) begin
        owner[target] <= WRITER;
        write_half    <= target;
        if (owner[target] == FULL || owner[target] == READER) begin
          status_overruns <= status_overruns + 1'b1;
          gap             <= 1'b1;
        end
      end
    end
  end

endmodule
