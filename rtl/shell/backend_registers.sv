// ============================================================================
// backend_registers.sv : backend_clk register file, domain 2
// ============================================================================

module backend_registers (
  input  logic          clk,
  input  logic          rst,

  input  logic          access_valid,
  input  logic          access_write,
  input  logic [11:0]   access_address,
  input  logic [31:0]   access_write_data,
  output logic [31:0]   access_read_data,
  output logic          access_error,

  // core
  output logic [1023:0] backend_regs,
  input  logic [511:0]  backend_status,

  // output selection
  output logic          product_enable,
  output logic          series_enable,
  output logic [3:0]    series_stream_mask,
  output logic [10:0]   series_gate_first,
  output logic [10:0]   series_gate_last,

  // memory and formatter counters
  input  logic [15:0]   partial_pulses,
  input  logic [15:0]   overruns,
  input  logic [15:0]   dwells_written,
  input  logic [15:0]   dwells_read,
  input  logic [15:0]   series_dropped
);

  logic [31:0] core_word [32];

  always_comb begin
    for (int i = 0; i < 32; i++) backend_regs[32*i +: 32] = core_word[i];
  end

  // ==========================================================================
  // Local copy of the access
  // ==========================================================================

  // The bridge sits far from this file, so the access is registered here
  // before any decode and the long route has a cycle of its own.
  logic        request;
  logic        request_write;
  logic [11:0] address;
  logic [31:0] data;

  always_ff @(posedge clk) begin
    request       <= access_valid & ~rst;
    request_write <= access_write;
    address       <= access_address;
    data          <= access_write_data;
  end

  // ==========================================================================
  // Status copies
  // ==========================================================================

  // Status words are copied next to the read mux, so the mux does not reach
  // the core and the memory counters in one cycle. A read sees them one
  // cycle old.
  logic [511:0] copy_status;
  logic [79:0]  copy_counts;

  always_ff @(posedge clk) begin
    copy_status <= backend_status;
    copy_counts <= {series_dropped, dwells_read, dwells_written, overruns, partial_pulses};
  end

  // ==========================================================================
  // Read and decode
  // ==========================================================================

  // The read is taken in two registered steps: one word from each of the
  // core words, the status words and the shell registers, then the group.
  logic        hit;
  logic        writable;
  logic [31:0] shell_value;
  logic [31:0] core_read;
  logic [31:0] status_read;
  logic [31:0] shell_read;
  logic [1:0]  group;
  logic        refusal;

  always_comb begin
    hit         = 1'b1;
    writable    = 1'b1;
    shell_value = '0;
    if (address >= 12'h080 && address < 12'h0c0) begin
      writable = 1'b0;
    end else if (address >= 12'h0c0) begin
      case (address)
        12'h100: shell_value = {24'd0, series_stream_mask, 2'd0, series_enable, product_enable};
        12'h104: shell_value = {5'd0, series_gate_last, 5'd0, series_gate_first};
        12'h180: begin shell_value = copy_counts[31:0];                         writable = 1'b0; end
        12'h184: begin shell_value = {copy_counts[79:64], copy_counts[47:32]};  writable = 1'b0; end
        12'h188: begin shell_value = {16'd0, copy_counts[63:48]};               writable = 1'b0; end
        default: begin hit = 1'b0; writable = 1'b0; end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    core_read   <= core_word[address[6:2]];
    status_read <= copy_status[32*address[5:2] +: 32];
    shell_read  <= shell_value;
    group       <= address < 12'h080 ? 2'd0 : address < 12'h0c0 ? 2'd1 : 2'd2;
    refusal     <= !hit || (request_write && !writable);
  end

  // The answer is ready three cycles after the access
  always_ff @(posedge clk) begin
    case (group)
      2'd0:    access_read_data <= core_read;
      2'd1:    access_read_data <= status_read;
      default: access_read_data <= shell_read;
    endcase
    access_error <= refusal;
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  // Decoded enables are registered and applied one cycle later
  logic [31:0] write_core;
  logic        write_output;
  logic        write_gates;
  logic        do_write;

  assign do_write = request && request_write && hit && writable;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_core   <= '0;
      write_output <= 1'b0;
      write_gates  <= 1'b0;
    end else begin
      for (int i = 0; i < 32; i++)
        write_core[i] <= do_write && address < 12'h080 && address[6:2] == 5'(i);
      write_output <= do_write && address == 12'h100;
      write_gates  <= do_write && address == 12'h104;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 32; i++) core_word[i] <= '0;
      product_enable     <= 1'b1;
      series_enable      <= 1'b0;
      series_stream_mask <= 4'hf;
      series_gate_first  <= '0;
      series_gate_last   <= 11'd2047;
    end else begin
      for (int i = 0; i < 32; i++)
        if (write_core[i]) core_word[i] <= data;
      if (write_output) begin
        product_enable     <= data[0];
        series_enable      <= data[1];
        series_stream_mask <= data[7:4];
      end
      if (write_gates) begin
        series_gate_first <= data[10:0];
        series_gate_last  <= data[26:16];
      end
    end
  end

endmodule
