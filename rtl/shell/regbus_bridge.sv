// ============================================================================
// regbus_bridge.sv : register access from ctrl_clk into one domain
// ============================================================================

module regbus_bridge #(
  parameter int TIMEOUT_CYCLES = 4096,
  parameter int READ_LATENCY   = 1
) (
  // ctrl_clk side
  input  logic        ctrl_clk,
  input  logic        rst_ctrl,
  input  logic        domain_released,
  input  logic        start,
  input  logic        start_write,
  input  logic [11:0] start_address,
  input  logic [31:0] start_write_data,
  output logic        done,
  output logic        error,
  output logic [31:0] read_data,
  output logic        ready,

  // destination side
  input  logic        dest_clk,
  input  logic        rst_dest,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  // ==========================================================================
  // Resets seen by the destination half
  // ==========================================================================

  logic ctrl_reset_in_dest;
  logic rst_dest_both;

  shell_reset_sync u_ctrl_reset_sync (
    .clk      (dest_clk),
    .reset_in (rst_ctrl),
    .rst      (ctrl_reset_in_dest)
  );

  assign rst_dest_both = rst_dest | ctrl_reset_in_dest;

  // ==========================================================================
  // ctrl_clk half
  // ==========================================================================

  typedef enum logic [1:0] {IDLE, WAIT_ACK, WAIT_RELEASE, CONFIRM} ctrl_state_t;

  ctrl_state_t state;
  logic        request;
  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic        failed;
  logic [31:0] answer;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        dest_reset_done;
  logic        dest_done_seen;
  logic [32:0] read_hold;
  logic [$clog2(TIMEOUT_CYCLES+1)-1:0] timer;

  shell_sync u_done_sync (
    .clk (ctrl_clk),
    .rst (rst_ctrl),
    .d   (dest_reset_done),
    .q   (dest_done_seen)
  );

  shell_sync u_ack_sync (
    .clk (ctrl_clk),
    .rst (rst_ctrl),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign ready = domain_released & dest_done_seen;

  // An access completes only after its acknowledge has fallen again. A
  // destination reset clears the acknowledge and the reset-done flag on the
  // same edge, and their synchronizers differ by at most one cycle, so the
  // check of ready one cycle after the fall catches a reset that arrived at
  // any time before the destination finished the handshake.
  always_ff @(posedge ctrl_clk) begin
    done  <= 1'b0;
    error <= 1'b0;
    if (rst_ctrl) begin
      state           <= IDLE;
      request         <= 1'b0;
      command_write   <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
      failed          <= 1'b0;
      answer          <= '0;
      read_data       <= '0;
      timer           <= '0;
    end else begin
      case (state)
        IDLE: begin
          timer  <= '0;
          failed <= 1'b0;
          if (start) begin
            if (ready && !acknowledge_seen) begin
              request         <= 1'b1;
              command_write   <= start_write;
              command_address <= start_address;
              command_data    <= start_write_data;
              state           <= WAIT_ACK;
            end else begin
              done      <= 1'b1;
              error     <= 1'b1;
              read_data <= '0;
            end
          end
        end

        WAIT_ACK: begin
          timer <= timer + 1'b1;
          if (!ready || timer == TIMEOUT_CYCLES[$bits(timer)-1:0]) begin
            request <= 1'b0;
            failed  <= 1'b1;
            state   <= WAIT_RELEASE;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            failed  <= read_hold[32];
            answer  <= read_hold[31:0];
            state   <= WAIT_RELEASE;
          end
        end

        WAIT_RELEASE: begin
          if (!acknowledge_seen || !ready) state <= CONFIRM;
        end

        default: begin
          done      <= 1'b1;
          error     <= failed || !ready;
          read_data <= failed || !ready ? 32'd0 : answer;
          state     <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Destination half
  // ==========================================================================

  logic                    request_seen;
  logic                    armed;
  logic [READ_LATENCY-1:0] access_age;
  logic                    access_complete;

  assign access_complete = access_age[READ_LATENCY-1];

  shell_sync u_request_sync (
    .clk (dest_clk),
    .rst (rst_dest_both),
    .d   (request),
    .q   (request_seen)
  );

  // A request is taken only after it was seen low since the last reset, so
  // a request left high across a one-sided reset is never repeated.
  always_ff @(posedge dest_clk) begin
    access_valid <= 1'b0;
    if (rst_dest_both) begin
      access_age        <= '0;
      armed             <= 1'b0;
      acknowledge       <= 1'b0;
      dest_reset_done   <= 1'b0;
      access_write      <= 1'b0;
      access_address    <= '0;
      access_write_data <= '0;
    end else begin
      dest_reset_done <= 1'b1;
      access_age      <= READ_LATENCY'({access_age, access_valid});
      if (!request_seen) begin
        armed       <= 1'b1;
        acknowledge <= 1'b0;
      end else if (armed) begin
        armed             <= 1'b0;
        access_valid      <= 1'b1;
        access_write      <= command_write;
        access_address    <= command_address;
        access_write_data <= command_data;
      end
      if (access_complete) acknowledge <= 1'b1;
    end
  end

  // The register file answers READ_LATENCY cycles after access_valid, and
  // the answer is held from then until the next access.
  always_ff @(posedge dest_clk) begin
    if (rst_dest_both)        read_hold <= '0;
    else if (access_complete) read_hold <= {access_error, access_read_data};
  end

endmodule
