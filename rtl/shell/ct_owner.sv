// ============================================================================
// ct_owner.sv : ownership of the two corner-turn halves
// ============================================================================

module ct_owner (
  input  logic        clk,
  input  logic        rst,

  input  logic        claim,
  output logic        claim_granted,
  output logic        claim_half,
  input  logic        finish,
  input  logic        finish_invalid,

  output logic        offer_valid,
  output logic        offer_half,
  output logic        offer_invalid,
  input  logic        take,
  input  logic        release_half,

  output logic [15:0] status_overruns,
  output logic [15:0] status_dwells_written
);

  typedef enum logic [1:0] {FREE, WRITING, FULL, READING} owner_t;

  owner_t owner [2];
  logic   invalid [2];
  logic   write_half;
  logic   read_half;
  logic   target;

  assign target        = !write_half;
  assign claim_half    = target;
  assign claim_granted = owner[target] == FREE;

  // Halves are granted alternately and finished in the order granted, so the
  // reader takes them alternately too.
  always_comb begin
    offer_valid   = owner[read_half] == FULL;
    offer_half    = read_half;
    offer_invalid = invalid[read_half];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner[0]              <= FREE;
      owner[1]              <= FREE;
      invalid[0]            <= 1'b0;
      invalid[1]            <= 1'b0;
      write_half            <= 1'b1;
      read_half             <= 1'b0;
      status_overruns       <= '0;
      status_dwells_written <= '0;
    end else begin
      if (release_half)
        for (int h = 0; h < 2; h++)
          if (owner[h] == READING)
            owner[h] <= FREE;

      if (take) begin
        owner[read_half] <= READING;
        read_half        <= !read_half;
      end

      if (finish) begin
        owner[write_half]     <= FULL;
        invalid[write_half]   <= finish_invalid;
        status_dwells_written <= status_dwells_written + 1'b1;
      end

      if (claim) begin
        if (claim_granted) begin
          owner[target] <= WRITING;
          write_half    <= target;
        end else begin
          status_overruns <= status_overruns + 1'b1;
        end
      end
    end
  end

endmodule
