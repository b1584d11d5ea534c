// ============================================================================
// regbus_router.sv : register bus decode and completion in ctrl_clk
// ============================================================================

module regbus_router (
  input  logic        clk,
  input  logic        rst,

  // master
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_done,
  output logic [31:0] bus_read_data,
  output logic        bus_error,

  // ctrl_clk register files, one per domain number
  output logic        local_valid,
  output logic        local_network,
  output logic        local_write,
  output logic [11:0] local_address,
  output logic [31:0] local_write_data,
  input  logic [31:0] local_read_data,
  input  logic        local_error,
  input  logic        network_released,

  // bridges: 0 sample, 1 backend, 2 Ethernet receive
  output logic [2:0]  bridge_start,
  output logic        bridge_write,
  output logic [11:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic [2:0]  bridge_done,
  input  logic [2:0]  bridge_error,
  input  logic [95:0] bridge_read_data
);

  typedef enum logic [1:0] {IDLE, LOCAL, REMOTE, RELEASE} router_state_t;

  router_state_t state;
  logic          armed;
  logic [3:0]    domain;
  logic [1:0]    target;
  logic          misaligned;
  logic          local_refused;
  logic [1:0]    local_wait;

  assign domain     = bus_address[15:12];
  assign misaligned = bus_address[1:0] != 2'b00;

  // The master holds bus_request until bus_done. A new access starts only
  // after the request was seen low, so a slow release never repeats one.
  always_ff @(posedge clk) begin
    bus_done      <= 1'b0;
    local_valid   <= 1'b0;
    bridge_start  <= '0;
    if (rst) begin
      state             <= IDLE;
      armed             <= 1'b0;
      target            <= '0;
      bus_read_data     <= '0;
      bus_error         <= 1'b0;
      local_network     <= 1'b0;
      local_refused     <= 1'b0;
      local_wait        <= '0;
      local_write       <= 1'b0;
      local_address     <= '0;
      local_write_data  <= '0;
      bridge_write      <= 1'b0;
      bridge_address    <= '0;
      bridge_write_data <= '0;
    end else begin
      if (!bus_request) armed <= 1'b1;

      case (state)
        IDLE: begin
          if (bus_request && armed) begin
            armed             <= 1'b0;
            local_write       <= bus_write;
            local_address     <= bus_address[11:0];
            local_write_data  <= bus_write_data;
            bridge_write      <= bus_write;
            bridge_address    <= bus_address[11:0];
            bridge_write_data <= bus_write_data;
            if (misaligned || domain > 4'd3) begin
              bus_done      <= 1'b1;
              bus_error     <= 1'b1;
              bus_read_data <= '0;
            end else if (domain == 4'd0 || (domain == 4'd3 && !bus_address[8])) begin
              local_valid   <= domain == 4'd0 || network_released;
              local_network <= domain == 4'd3;
              local_refused <= domain == 4'd3 && !network_released;
              local_wait    <= 2'd2;
              state         <= LOCAL;
            end else begin
              target <= domain == 4'd1 ? 2'd0 : domain == 4'd2 ? 2'd1 : 2'd2;
              bridge_start[domain == 4'd1 ? 0 : domain == 4'd2 ? 1 : 2] <= 1'b1;
              state  <= REMOTE;
            end
          end
        end

        // The register file copies the access and registers its answer,
        // so the answer is there two cycles after local_valid.
        LOCAL: begin
          if (local_wait != 2'd0) begin
            local_wait <= local_wait - 2'd1;
          end else begin
            bus_done      <= 1'b1;
            bus_error     <= local_error || local_refused;
            bus_read_data <= local_error || local_refused ? '0 : local_read_data;
            state         <= IDLE;
          end
        end

        REMOTE: begin
          if (bridge_done[target]) begin
            bus_done      <= 1'b1;
            bus_error     <= bridge_error[target];
            bus_read_data <= bridge_read_data[32*target +: 32];
            state         <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
