// ============================================================================
// zbt_sram_model.sv : 1M x 36 pipelined ZBT SRAM with timing checks
// ============================================================================

`timescale 1ns / 1ps

module zbt_sram_model #(
  // Assumed data-sheet figures of a 200 MHz-class pipelined ZBT part
  parameter real T_SETUP_NS = 1.4,
  parameter real T_HOLD_NS  = 0.4,
  parameter real T_CO_NS    = 3.2,   // clock to data valid, maximum
  parameter real T_DOH_NS   = 1.5,   // data hold after clock, minimum
  parameter real T_CLZ_NS   = 1.3,   // clock to low impedance
  parameter real T_CHZ_NS   = 3.0,   // clock to high impedance
  parameter real T_CYCLE_NS = 7.5,   // minimum clock period
  parameter int  ADDR_WIDTH = 20
) (
  input  wire                  clk,
  input  wire                  cke_n,
  input  wire                  ce_n,
  input  wire                  we_n,
  input  wire                  adv_ld_n,
  input  wire                  oe_n,
  input  wire [3:0]            bw_n,
  input  wire [ADDR_WIDTH-1:0] addr,
  inout  wire [35:0]           dq
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [35:0] memory [DEPTH];
  bit          written [DEPTH];

  int unsigned timing_violations = 0;
  int unsigned protocol_errors   = 0;
  int unsigned reads             = 0;
  int unsigned writes            = 0;
  int unsigned unwritten_reads   = 0;
  bit          report_violations = 1'b1;

  // Words never written read as a pattern derived from the address, so a
  // read of a stale or unwritten location does not look like zero data.
  function automatic logic [35:0] fill_word(input logic [ADDR_WIDTH-1:0] a);
    return {4'hD, 12'(a * 7 + 5), a[19:0]};
  endfunction

  function automatic logic [35:0] peek(input int unsigned a);
    return written[a] ? memory[a] : fill_word(ADDR_WIDTH'(a));
  endfunction

  task automatic poke(input int unsigned a, input logic [35:0] w);
    memory[a]  = w;
    written[a] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Setup and hold checks
  // --------------------------------------------------------------------------

  realtime last_edge      = -1000.0;
  realtime last_ctrl_move = -1000.0;
  realtime last_addr_move = -1000.0;
  realtime last_data_move = -1000.0;
  bit      data_sampled_at_edge = 1'b0;
  bit      write_data_due;

  task automatic violation(input string what);
    timing_violations++;
    if (report_violations && timing_violations <= 10)
      $display("SRAM %0t: %s (control moved %0t, address %0t, data %0t)", $realtime, what,
               last_ctrl_move, last_addr_move, last_data_move);
  endtask

  always @(cke_n or ce_n or we_n or adv_ld_n or bw_n) begin
    last_ctrl_move = $realtime;
    if ($realtime - last_edge < T_HOLD_NS && last_edge > 0.0)
      violation("control hold");
  end

  always @(addr) begin
    last_addr_move = $realtime;
    if ($realtime - last_edge < T_HOLD_NS && last_edge > 0.0)
      violation("address hold");
  end

  // Write data is checked only at edges that sample it
  always @(dq) begin
    last_data_move = $realtime;
    if (data_sampled_at_edge && $realtime - last_edge < T_HOLD_NS)
      violation("write data hold");
  end

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                  active;
    logic                  write;
    logic [ADDR_WIDTH-1:0] address;
    logic [3:0]            byte_write_n;
  } operation_t;

  operation_t stage1, stage2;        // commands of the last two edges
  logic [ADDR_WIDTH-1:0] burst_base;
  logic [1:0]            burst_count;
  bit                    last_was_read, last_active;

  logic [35:0] drive_value;
  bit          drive_on;
  realtime     output_changed = 0.0;   // last change of the driven word
  assign dq = (drive_on && !oe_n) ? drive_value : 36'bz;

  realtime period;

  operation_t  now;
  logic [35:0] launch_word, old_word, merged_word, byte_mask;

  always @(posedge clk) begin
    period = $realtime - last_edge;
    if (last_edge > 0.0 && period < T_CYCLE_NS - 0.001)
      violation($sformatf("clock period %0.3f ns", period));

    if ($realtime - last_ctrl_move < T_SETUP_NS) violation("control setup");
    if (!cke_n && $realtime - last_addr_move < T_SETUP_NS) violation("address setup");

    write_data_due = stage2.active && stage2.write && !cke_n;
    if (write_data_due && $realtime - last_data_move < T_SETUP_NS)
      violation("write data setup");
    last_edge = $realtime;

    if (!cke_n) begin
      // Command decode
      now = '0;
      if (!adv_ld_n) begin
        if (!ce_n) begin
          now.active       = 1'b1;
          now.write        = !we_n;
          now.address      = addr;
          now.byte_write_n = bw_n;
          burst_base       = addr;
          burst_count      = 2'd0;
        end
      end else if (last_active) begin
        burst_count      = burst_count + 2'd1;
        now.active       = 1'b1;
        now.write        = !last_was_read;
        now.address      = {burst_base[ADDR_WIDTH-1:2], burst_base[1:0] + burst_count};
        now.byte_write_n = bw_n;
      end
      if (now.active) begin
        last_active   = 1'b1;
        last_was_read = !now.write;
      end else begin
        last_active = 1'b0;
      end

      // Write completes with data two edges after its address
      data_sampled_at_edge = stage2.active && stage2.write;
      if (stage2.active && stage2.write) begin
        if ($isunknown(dq) && report_violations)
          violation("unknown write data");
        old_word    = peek(stage2.address);
        byte_mask   = {{9{!stage2.byte_write_n[3]}}, {9{!stage2.byte_write_n[2]}},
                       {9{!stage2.byte_write_n[1]}}, {9{!stage2.byte_write_n[0]}}};
        merged_word = (old_word & ~byte_mask) | (dq & byte_mask);
        poke(stage2.address, merged_word);
        writes++;
      end

      // Read data leaves the output register at the edge after the address
      // and is captured at the second edge, the same slot as write data.
      // Delayed non-blocking assignments keep the word of this edge.
      if (stage1.active && !stage1.write) begin
        launch_word = peek(stage1.address);
        if (!written[stage1.address]) unwritten_reads++;
        reads++;
        drive_value    <= #(T_DOH_NS) 36'hBAD_BAD_BAD;
        drive_on       <= #(T_DOH_NS) 1'b1;
        output_changed <= #(T_DOH_NS) $realtime + T_DOH_NS;
        drive_value    <= #(T_CO_NS) launch_word;
        output_changed <= #(T_CO_NS) $realtime + T_CO_NS;
      end else if (drive_on) begin
        drive_value    <= #(T_DOH_NS) 36'hBAD_BAD_BAD;
        output_changed <= #(T_DOH_NS) $realtime + T_DOH_NS;
        drive_on       <= #(T_CHZ_NS) 1'b0;
        output_changed <= #(T_CHZ_NS) $realtime + T_CHZ_NS;
      end

      stage2 = stage1;
      stage1 = now;
    end else begin
      data_sampled_at_edge = 1'b0;
    end
  end

  initial begin
    drive_on    = 1'b0;
    drive_value = '0;
    stage1      = '0;
    stage2      = '0;
    last_active = 1'b0;
  end

endmodule
