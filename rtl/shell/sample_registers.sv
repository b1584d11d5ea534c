// ============================================================================
// sample_registers.sv : sample_clk register file, domain 1
// ============================================================================

module sample_registers
  import rsp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             access_valid,
  input  logic             access_write,
  input  logic [11:0]      access_address,
  input  logic [31:0]      access_write_data,
  output logic [31:0]      access_read_data,
  output logic             access_error,

  // timing generator, next dwell
  output logic             run,
  output sample_settings_t next_settings,
  output logic [3:0]       trigger_enable,
  output logic [3:0]       trigger_invert,
  output logic [79:0]      trigger_delay,
  output logic [63:0]      trigger_width,
  input  logic [31:0]      timing_status,

  // front-end coefficients
  output logic             coef_write,
  output logic             coef_filter,
  output logic [7:0]       coef_address,
  output logic [17:0]      coef_data,
  input  logic [31:0]      front_end_increment,
  input  logic [31:0]      front_end_burst,
  input  logic [31:0]      front_end_events,

  // capture
  output logic [3:0]       latency_target,
  output logic             phase_wrap,
  output logic [2:0]       realign,
  output logic [13:0]      pattern,
  input  logic [3*32-1:0]  capture_status,
  input  logic [3*32-1:0]  capture_phase,
  input  logic [3*32-1:0]  capture_events,

  // corner-turn entry
  input  logic [15:0]      overflow_pulses
);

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
  // across the die to the capture channels and the front end. A read sees
  // them one cycle old.
  logic [3*32-1:0] copy_capture_status;
  logic [3*32-1:0] copy_capture_phase;
  logic [3*32-1:0] copy_capture_events;
  logic [31:0]     copy_timing;
  logic [31:0]     copy_increment;
  logic [31:0]     copy_burst;
  logic [31:0]     copy_events;
  logic [15:0]     copy_overflow;

  always_ff @(posedge clk) begin
    copy_capture_status <= capture_status;
    copy_capture_phase  <= capture_phase;
    copy_capture_events <= capture_events;
    copy_timing         <= timing_status;
    copy_increment      <= front_end_increment;
    copy_burst          <= front_end_burst;
    copy_events         <= front_end_events;
    copy_overflow       <= overflow_pulses;
  end

  // ==========================================================================
  // Read and decode
  // ==========================================================================

  logic        hit;
  logic        writable;
  logic [31:0] read_value;
  logic [1:0]  channel;
  logic [19:0] delay_word [4];
  logic [15:0] width_word [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      trigger_delay[20*i +: 20] = delay_word[i];
      trigger_width[16*i +: 16] = width_word[i];
    end
  end

  assign channel = address[5:4] - 2'd1;

  always_comb begin
    hit        = 1'b1;
    writable   = 1'b1;
    read_value = '0;
    case (address)
      12'h000: read_value = {31'd0, run};
      12'h004: read_value = {12'd0, next_settings.prt};
      12'h008: read_value = {21'd0, next_settings.gate_count_m1};
      12'h00c: read_value = {27'd0, next_settings.decimation};
      12'h010: read_value = {26'd0, next_settings.dwell_length_m1};
      12'h014: read_value = {16'd0, next_settings.range_zero};
      12'h018: read_value = {20'd0, next_settings.burst_start};
      12'h01c: read_value = {24'd0, next_settings.burst_length};
      12'h020: read_value = {16'd0, next_settings.burst_threshold};
      12'h024: read_value = next_settings.nco_increment;
      12'h028: read_value = {24'd0, next_settings.afc_shift, 3'd0, next_settings.afc_enable};
      12'h02c: read_value = {16'd0, next_settings.mf_half_taps, 7'd0, next_settings.mf_bank};
      12'h040, 12'h048, 12'h050, 12'h058:
               read_value = {12'd0, delay_word[address[4:3]]};
      12'h044, 12'h04c, 12'h054, 12'h05c:
               read_value = {16'd0, width_word[address[4:3]]};
      12'h060: read_value = {24'd0, trigger_invert, trigger_enable};
      12'h080: writable = 1'b1;
      12'h100: read_value = {27'd0, phase_wrap, latency_target};
      12'h104: read_value = {18'd0, pattern};
      12'h110, 12'h120, 12'h130: begin
        read_value = copy_capture_status[32*channel +: 32];
        writable   = 1'b0;
      end
      12'h114, 12'h124, 12'h134: begin
        read_value = copy_capture_phase[32*channel +: 32];
        writable   = 1'b0;
      end
      12'h118, 12'h128, 12'h138: begin
        read_value = copy_capture_events[32*channel +: 32];
        writable   = 1'b0;
      end
      12'h140: begin read_value = copy_timing;              writable = 1'b0; end
      12'h144: begin read_value = copy_increment;           writable = 1'b0; end
      12'h148: begin read_value = copy_burst;               writable = 1'b0; end
      12'h14c: begin read_value = copy_events;              writable = 1'b0; end
      12'h150: begin read_value = {16'd0, copy_overflow};  writable = 1'b0; end
      default: begin hit = 1'b0; writable = 1'b0; end
    endcase
  end

  // The answer is registered, so the bridge takes it two cycles after the
  // access.
  always_ff @(posedge clk) begin
    access_read_data <= read_value;
    access_error     <= !hit || (request_write && !writable);
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  // The write is decoded into one enable per register in the cycle after
  // the local copy and applied in the next, so the decode and the wide
  // clock-enable fan-out are timed as two paths.
  localparam int SLOTS = 24;

  function automatic logic [SLOTS-1:0] slot_of(input logic [11:0] target);
    logic [SLOTS-1:0] slot;
    slot = '0;
    case (target)
      12'h000: slot[0]  = 1'b1;
      12'h004: slot[1]  = 1'b1;
      12'h008: slot[2]  = 1'b1;
      12'h00c: slot[3]  = 1'b1;
      12'h010: slot[4]  = 1'b1;
      12'h014: slot[5]  = 1'b1;
      12'h018: slot[6]  = 1'b1;
      12'h01c: slot[7]  = 1'b1;
      12'h020: slot[8]  = 1'b1;
      12'h024: slot[9]  = 1'b1;
      12'h028: slot[10] = 1'b1;
      12'h02c: slot[11] = 1'b1;
      12'h040: slot[12] = 1'b1;
      12'h048: slot[13] = 1'b1;
      12'h050: slot[14] = 1'b1;
      12'h058: slot[15] = 1'b1;
      12'h044: slot[16] = 1'b1;
      12'h04c: slot[17] = 1'b1;
      12'h054: slot[18] = 1'b1;
      12'h05c: slot[19] = 1'b1;
      12'h060: slot[20] = 1'b1;
      12'h080: slot[21] = 1'b1;
      12'h100: slot[22] = 1'b1;
      12'h104: slot[23] = 1'b1;
      default: ;
    endcase
    return slot;
  endfunction

  logic [SLOTS-1:0] write_slot;

  always_ff @(posedge clk) begin
    if (rst) write_slot <= '0;
    else     write_slot <= request && request_write && hit && writable ? slot_of(address) : '0;
  end

  always_ff @(posedge clk) begin
    coef_write <= 1'b0;
    realign    <= '0;
    if (rst) begin
      run            <= 1'b0;
      next_settings.prt             <= 20'd100000;
      next_settings.gate_count_m1   <= 11'd2047;
      next_settings.decimation      <= 5'd10;
      next_settings.dwell_length_m1 <= 6'd63;
      next_settings.range_zero      <= 16'd1024;
      next_settings.burst_start     <= 12'd0;
      next_settings.burst_length    <= 8'd32;
      next_settings.burst_threshold <= 16'd256;
      next_settings.nco_increment   <= 32'd0;
      next_settings.afc_enable      <= 1'b0;
      next_settings.afc_shift       <= 4'd4;
      next_settings.mf_bank         <= 1'b0;
      next_settings.mf_half_taps    <= 8'd40;
      trigger_enable <= '0;
      trigger_invert <= '0;
      for (int i = 0; i < 4; i++) begin
        delay_word[i] <= '0;
        width_word[i] <= 16'd100;
      end
      coef_filter    <= 1'b0;
      coef_address   <= '0;
      coef_data      <= '0;
      latency_target <= 4'd8;
      phase_wrap     <= 1'b0;
      pattern        <= 14'h2aaa;
    end else begin
      if (write_slot[0])  run                           <= data[0];
      if (write_slot[1])  next_settings.prt             <= data[19:0];
      if (write_slot[2])  next_settings.gate_count_m1   <= data[10:0];
      if (write_slot[3])  next_settings.decimation      <= data[4:0];
      if (write_slot[4])  next_settings.dwell_length_m1 <= data[5:0];
      if (write_slot[5])  next_settings.range_zero      <= data[15:0];
      if (write_slot[6])  next_settings.burst_start     <= data[11:0];
      if (write_slot[7])  next_settings.burst_length    <= data[7:0];
      if (write_slot[8])  next_settings.burst_threshold <= data[15:0];
      if (write_slot[9])  next_settings.nco_increment   <= data;
      if (write_slot[10]) begin
        next_settings.afc_enable <= data[0];
        next_settings.afc_shift  <= data[7:4];
      end
      if (write_slot[11]) begin
        next_settings.mf_bank      <= data[0];
        next_settings.mf_half_taps <= data[15:8];
      end
      for (int i = 0; i < 4; i++) begin
        if (write_slot[12 + i]) delay_word[i] <= data[19:0];
        if (write_slot[16 + i]) width_word[i] <= data[15:0];
      end
      if (write_slot[20]) begin
        trigger_enable <= data[3:0];
        trigger_invert <= data[7:4];
      end
      if (write_slot[21]) begin
        coef_write   <= 1'b1;
        coef_data    <= data[17:0];
        coef_address <= data[27:20];
        coef_filter  <= data[31];
      end
      if (write_slot[22]) begin
        latency_target <= data[3:0];
        phase_wrap     <= data[4];
        realign        <= data[10:8];
      end
      if (write_slot[23]) pattern <= data[13:0];
    end
  end

endmodule
