// ============================================================================
// shell_mailbox.sv : four-phase word transfer between two clocks
// ============================================================================

module shell_mailbox #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             rst_source,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,

  input  logic             dest_clk,
  input  logic             rst_dest,
  output logic             strobe,
  output logic [WIDTH-1:0] data
);

  // ==========================================================================
  // Resets from both sides
  // ==========================================================================

  logic dest_reset_in_source;
  logic source_reset_in_dest;
  logic rst_source_both;
  logic rst_dest_both;

  shell_reset_sync u_dest_reset_sync (
    .clk      (source_clk),
    .reset_in (rst_dest),
    .rst      (dest_reset_in_source)
  );

  shell_reset_sync u_source_reset_sync (
    .clk      (dest_clk),
    .reset_in (rst_source),
    .rst      (source_reset_in_dest)
  );

  assign rst_source_both = rst_source | dest_reset_in_source;
  assign rst_dest_both   = rst_dest   | source_reset_in_dest;

  // ==========================================================================
  // Source half
  // ==========================================================================

  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             pending;
  logic [WIDTH-1:0] hold;
  logic [WIDTH-1:0] newest;

  shell_sync u_ack_sync (
    .clk (source_clk),
    .rst (rst_source_both),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // the newest word waits while a transfer is in flight
  always_ff @(posedge source_clk) begin
    if (rst_source_both) begin
      request <= 1'b0;
      pending <= 1'b0;
      hold    <= '0;
      newest  <= '0;
    end else begin
      if (load) begin
        newest  <= load_data;
        pending <= 1'b1;
      end
      if (request && acknowledge_seen) begin
        request <= 1'b0;
      end else if (!request && !acknowledge_seen && (pending || load)) begin
        request <= 1'b1;
        hold    <= load ? load_data : newest;
        pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Destination half
  // ==========================================================================

  logic request_seen;

  shell_sync u_request_sync (
    .clk (dest_clk),
    .rst (rst_dest_both),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge dest_clk) begin
    strobe <= 1'b0;
    if (rst_dest_both) begin
      acknowledge <= 1'b1;
      data        <= '0;
    end else if (request_seen && !acknowledge) begin
      acknowledge <= 1'b1;
      strobe      <= 1'b1;
      data        <= hold;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
