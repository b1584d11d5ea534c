// ============================================================================
// rsp_matched_filter.sv : folded Gaussian matched filter, decimation by D
// ============================================================================

module rsp_matched_filter
  import rsp_fe_pkg::*;
#(
  parameter COEF_FILE = "",
  // 1 where the taps come from shared_coef, the coefficient register of
  // another filter in lockstep, and the filter keeps no coefficient memory
  parameter bit SHARED_COEF = 1'b0
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [16:0] in_i,
  input  logic signed [16:0] in_q,

  // Latched with in_first
  input  logic [4:0]         decimation,
  input  logic [7:0]         half_taps,
  input  logic [10:0]        gate_count_m1,
  input  logic               bank,

  // Coefficient memory, one side left open with SHARED_COEF
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               coef_write,
  input  logic               coef_bank,
  input  logic [7:0]         coef_address,
  input  logic signed [17:0] coef_data,
  input  logic [35:0]        shared_coef,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [35:0]        coef,
  output logic               gate_valid,
  output logic signed [17:0] gate_i,
  output logic signed [17:0] gate_q,
  output logic [10:0]        gate_index
);

  // ==========================================================================
  // History ring, one copy per read stream
  // ==========================================================================

  // Four copies give the four reads of each cycle (newer and older sample
  // of both lanes). Each copy is one 512 x 36 block RAM.
  localparam int COPIES = 4;

  logic [8:0]  write_address;
  logic [33:0] read_word [COPIES];
  logic [8:0]  read_address [COPIES];

  always_ff @(posedge clk) begin
    if (rst)           write_address <= '0;
    else if (in_valid) write_address <= write_address + 9'd1;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_history
    // The read never meets the write address, so no_rw_check drops the
    // collision bypass that yosys would otherwise build around the block
    (* ram_style = "block", no_rw_check *) logic [33:0] history [0:511];

    always_ff @(posedge clk) begin
      if (in_valid) history[write_address] <= {in_i, in_q};
    end

    logic [33:0] word;

    always_ff @(posedge clk) begin
      word <= history[read_address[copy]];
    end

    assign read_word[copy] = word;
  end

  // ==========================================================================
  // Coefficients, word j holds c[2j+1] and c[2j] for both banks
  // ==========================================================================

  logic [35:0] coef_word_r;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  coef_read_address;
  /* verilator lint_on UNUSEDSIGNAL */

  if (SHARED_COEF) begin : g_shared_coef
    assign coef_word_r = shared_coef;
  end else begin : g_own_coef
    (* ram_style = "block", no_rw_check *) logic [35:0] coef_ram [0:255];
    logic [35:0] coef_word;
    logic [7:0]  coef_write_address;

    // Without a file the banks read zero until the host writes a set, as the
    // block RAM does after configuration
    initial begin
      if (COEF_FILE != "") $readmemh(COEF_FILE, coef_ram);
      else for (int word = 0; word < 256; word++) coef_ram[word] = '0;
    end

    assign coef_write_address = {coef_bank, coef_address[7:1]};

    always_ff @(posedge clk) begin
      if (coef_write & ~coef_address[0]) coef_ram[coef_write_address][17:0]  <= coef_data;
      if (coef_write &  coef_address[0]) coef_ram[coef_write_address][35:18] <= coef_data;
    end

    // Writes go to the other bank, so a read never meets a write
    always_ff @(posedge clk) begin
      coef_word   <= coef_ram[coef_read_address];
      coef_word_r <= coef_word;
    end
  end

  assign coef = coef_word_r;

  // ==========================================================================
  // Gate schedule
  // ==========================================================================

  logic [4:0]  decimation_r;
  logic [7:0]  half_taps_r;
  logic [10:0] gate_count_m1_r;
  logic        bank_r;
  logic        counting;
  logic [4:0]  sub_count;
  logic [10:0] gate_count;
  logic        job_start;
  logic [8:0]  job_end_address;
  logic [10:0] job_gate;

  always_ff @(posedge clk) begin
    job_start <= 1'b0;
    if (rst) begin
      counting   <= 1'b0;
      sub_count  <= '0;
      gate_count <= '0;
      bank_r     <= 1'b0;
    end else if (in_valid) begin
      if (in_first) begin
        decimation_r    <= decimation;
        half_taps_r     <= half_taps;
        gate_count_m1_r <= gate_count_m1;
        bank_r          <= bank;
        counting        <= 1'b1;
        sub_count       <= 5'd1;
        gate_count      <= '0;
      end else if (counting) begin
        sub_count <= sub_count + 5'd1;
      end

      if (counting && !in_first && sub_count == decimation_r - 5'd1) begin
        job_start       <= 1'b1;
        job_end_address <= write_address;
        job_gate        <= gate_count;
        sub_count       <= '0;
        gate_count      <= gate_count + 11'd1;
        if (gate_count == gate_count_m1_r) counting <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Job issue, one folded pair per lane and cycle
  // ==========================================================================

  logic       issuing;
  logic [6:0] pair;
  logic [6:0] pair_last;
  logic [8:0] newer_address, older_address;
  logic [8:0] two_half;

  assign two_half = {half_taps_r, 1'b0};

  logic        issue_valid, issue_first, issue_last, issue_lane_b;
  logic [10:0] issuing_gate, issue_gate;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (job_start) begin
      issuing       <= 1'b1;
      pair          <= '0;
      pair_last     <= 7'((half_taps_r + 8'd1) >> 1) - 7'd1;
      newer_address <= job_end_address;
      older_address <= job_end_address - two_half + 9'd1;
      issuing_gate  <= job_gate;
    end else if (issuing) begin
      pair          <= pair + 7'd1;
      newer_address <= newer_address - 9'd2;
      older_address <= older_address + 9'd2;
      if (pair == pair_last) issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    issue_valid        <= issuing & ~rst;
    issue_first        <= issuing && pair == 7'd0;
    issue_last         <= issuing && pair == pair_last;
    issue_lane_b       <= {pair, 1'b1} < half_taps_r;
    issue_gate         <= issuing_gate;
    read_address[0]    <= newer_address;
    read_address[1]    <= newer_address - 9'd1;
    read_address[2]    <= older_address;
    read_address[3]    <= older_address + 9'd1;
    coef_read_address  <= {bank_r, pair};
  end

  // ==========================================================================
  // Read, pre-add and products
  // ==========================================================================

  logic [6:0]  valid_pipe, first_pipe, last_pipe;
  logic [1:0]  lane_b_pipe;
  logic [10:0] gate_pipe [7];

  always_ff @(posedge clk) begin
    valid_pipe  <= {valid_pipe[5:0], issue_valid & ~rst};
    first_pipe  <= {first_pipe[5:0], issue_first};
    last_pipe   <= {last_pipe[5:0], issue_last};
    lane_b_pipe <= {lane_b_pipe[0], issue_lane_b};
    gate_pipe[0] <= issue_gate;
    for (int n = 1; n < 7; n++) gate_pipe[n] <= gate_pipe[n-1];
  end

  logic [33:0]        word_r [COPIES];
  logic signed [17:0] folded_i [2], folded_q [2];
  logic signed [17:0] tap [2];
  logic signed [35:0] product_i [2], product_q [2];

  always_ff @(posedge clk) begin
    for (int n = 0; n < COPIES; n++) word_r[n] <= read_word[n];

    folded_i[0] <= 18'($signed(word_r[0][33:17])) + 18'($signed(word_r[2][33:17]));
    folded_q[0] <= 18'($signed(word_r[0][16:0]))  + 18'($signed(word_r[2][16:0]));
    folded_i[1] <= 18'($signed(word_r[1][33:17])) + 18'($signed(word_r[3][33:17]));
    folded_q[1] <= 18'($signed(word_r[1][16:0]))  + 18'($signed(word_r[3][16:0]));
    tap[0]      <= $signed(coef_word_r[17:0]);
    tap[1]      <= lane_b_pipe[1] ? $signed(coef_word_r[35:18]) : 18'sd0;
  end

  for (genvar n = 0; n < 2; n++) begin : g_product
    rsp_mult i_mult (.clk(clk), .a(folded_i[n]), .b(tap[n]), .product(product_i[n]));
    rsp_mult q_mult (.clk(clk), .a(folded_q[n]), .b(tap[n]), .product(product_q[n]));
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  logic signed [36:0] lanes_i, lanes_q;
  logic signed [43:0] acc_i, acc_q;
  logic               lanes_valid, lanes_first, lanes_last, acc_done;
  logic [10:0]        lanes_gate, acc_gate;

  always_ff @(posedge clk) begin
    lanes_i     <= 37'(product_i[0]) + 37'(product_i[1]);
    lanes_q     <= 37'(product_q[0]) + 37'(product_q[1]);
    lanes_valid <= valid_pipe[6] & ~rst;
    lanes_first <= first_pipe[6];
    lanes_last  <= last_pipe[6];
    lanes_gate  <= gate_pipe[6];

    // A sum starts at the rounding constant, so no adder follows
    if (lanes_valid) begin
      acc_i <= (lanes_first ? 44'sd65536 : acc_i) + 44'(lanes_i);
      acc_q <= (lanes_first ? 44'sd65536 : acc_q) + 44'(lanes_q);
    end
    acc_done <= lanes_valid & lanes_last & ~rst;
    acc_gate <= lanes_gate;
  end

  // ==========================================================================
  // Round and saturate
  // ==========================================================================

  // The shift stage has no adder, so it also finds the saturation limits
  // of sat18 from the bits above the result, and the output stage is a
  // select
  logic signed [17:0] shifted_i, shifted_q;
  logic               above_i, above_q, below_i, below_q;
  logic               shifted_valid;
  logic [10:0]        shifted_gate;

  always_ff @(posedge clk) begin
    shifted_i     <= acc_i[34:17];
    shifted_q     <= acc_q[34:17];
    above_i       <= !acc_i[43] && (|acc_i[42:34]);
    above_q       <= !acc_q[43] && (|acc_q[42:34]);
    below_i       <= acc_i[43] && (!(&acc_i[42:34]) || acc_i[33:17] == '0);
    below_q       <= acc_q[43] && (!(&acc_q[42:34]) || acc_q[33:17] == '0);
    shifted_valid <= acc_done & ~rst;
    shifted_gate  <= acc_gate;

    gate_i     <= above_i ? 18'sd131071 : below_i ? -18'sd131071 : shifted_i;
    gate_q     <= above_q ? 18'sd131071 : below_q ? -18'sd131071 : shifted_q;
    gate_valid <= shifted_valid & ~rst;
    gate_index <= shifted_gate;
  end

endmodule
