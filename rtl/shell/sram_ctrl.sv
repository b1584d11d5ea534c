// ============================================================================
// sram_ctrl.sv : pipelined ZBT SRAM port with read/write scheduling
// ============================================================================

module sram_ctrl #(
  parameter int READ_CAPTURE = 3,
  parameter int BURST_LIMIT  = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sram_clk_shifted,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [19:0] wr_address,
  input  logic [35:0] wr_data,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [19:0] rd_address,
  output logic        rdata_valid,
  output logic [35:0] rdata,

  output logic        sram_clk,
  output logic [19:0] sram_address,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic [3:0]  sram_bw_n,
  output logic        sram_oe_n,
  output logic [35:0] sram_dq_out,
  output logic [35:0] sram_dq_t,
  input  logic [35:0] sram_dq_in
);

  // ==========================================================================
  // Direction choice
  // ==========================================================================

  // A change of direction leaves one command slot idle. Without it the write
  // data and the SRAM's read data would overlap on the bus by up to 6.8 ns at
  // the chosen clock phase.
  typedef enum logic [1:0] {IDLE, READ, WRITE} command_t;

  command_t   last_command;
  logic       last_was_write;
  logic [3:0] run_length;
  logic       choose_write;
  logic       turnaround;

  always_comb begin
    if (wr_valid && rd_valid)
      choose_write = (run_length >= 4'(BURST_LIMIT)) ? !last_was_write : last_was_write;
    else
      choose_write = wr_valid;

    turnaround = (last_command == WRITE && !choose_write) ||
                 (last_command == READ  &&  choose_write);

    wr_ready = !rst && !turnaround &&  choose_write && wr_valid;
    rd_ready = !rst && !turnaround && !choose_write && rd_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_command   <= IDLE;
      last_was_write <= 1'b0;
      run_length     <= '0;
    end else if (wr_ready || rd_ready) begin
      if (wr_ready)
        last_command <= WRITE;
      else
        last_command <= READ;
      last_was_write <= wr_ready;
      run_length     <= (wr_ready == last_was_write && run_length != 4'hf) ? run_length + 1'b1 : 4'd1;
    end else begin
      last_command <= IDLE;
    end
  end

  // ==========================================================================
  // Command registers, placed in the I/O logic
  // ==========================================================================

  // syn_useioff makes nextpnr place each pin register beside its pad, or
  // fail, so the I/O budget holds in every placement.
  (* syn_useioff *) logic [19:0] address_register;
  (* syn_useioff *) logic        ce_register, we_register;
  (* syn_useioff *) logic [35:0] data_register;
  (* syn_useioff *) logic [35:0] captured;

  assign sram_address  = address_register;
  assign sram_ce_n     = ce_register;
  assign sram_we_n     = we_register;
  assign sram_dq_out   = data_register;

  // The byte writes, load and output enable never change. The SRAM samples
  // the byte writes only with a write, so they are tied low rather than
  // registered, because identical registers would be merged into one that
  // cannot sit beside four pads.
  assign sram_adv_ld_n = 1'b0;
  assign sram_oe_n     = 1'b0;
  assign sram_bw_n     = 4'h0;

  // The accepted command waits one cycle in a fabric register, so the long
  // route to the pads starts from a register rather than from the arbiter.
  logic        command_valid, command_write;
  logic [19:0] command_address;
  logic [35:0] command_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid   <= 1'b0;
      command_address <= '0;
      ce_register     <= 1'b1;
      we_register     <= 1'b1;
    end else begin
      command_valid   <= wr_ready || rd_ready;
      if (wr_ready || rd_ready)
        command_address <= wr_ready ? wr_address : rd_address;
      ce_register     <= !command_valid;
      we_register     <= !(command_valid && command_write);
    end
    command_write    <= wr_ready;
    command_data     <= wr_data;
    address_register <= command_address;
  end

  // ==========================================================================
  // Write data, two cycles after the command
  // ==========================================================================

  logic [35:0] write_data_1, write_data_2;
  logic        write_1, write_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_1 <= 1'b0;
      write_2 <= 1'b0;
    end else begin
      write_1 <= command_valid && command_write;
      write_2 <= write_1;
    end
    write_data_1 <= command_data;
    write_data_2  <= write_data_1;
    data_register <= write_data_2;
  end

  // One tristate register per pin. These stay in the fabric, because the
  // I/O logic takes a tristate register only with an explicit pad cell, and
  // the turnaround budget has room for the routing.
  (* keep *) logic [35:0] tristate;
  always_ff @(posedge clk) begin
    if (rst)
      tristate <= '1;
    else
      tristate <= {36{!write_2}};
  end
  assign sram_dq_t = tristate;

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // Bit i is set in the cycle after edge k + i of a read registered at edge k
  logic [READ_CAPTURE:0] read_pending;

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= '0;
    else
      read_pending <= {read_pending[READ_CAPTURE-1:0], command_valid && !command_write};
    captured <= sram_dq_in;
  end

  assign rdata_valid = read_pending[READ_CAPTURE];
  assign rdata       = captured;

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================

  ODDRX1F clock_out (
    .D0   (1'b1),
    .D1   (1'b0),
    .SCLK (sram_clk_shifted),
    .RST  (1'b0),
    .Q    (sram_clk)
  );

endmodule
