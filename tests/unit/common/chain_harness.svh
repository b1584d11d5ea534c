// ============================================================================
// chain_harness.svh : corner turn, SRAM and core for chain testbenches
// ============================================================================

// The including testbench instantiates fmt_product on the pr_ and wr_
// signals. The packet checker is found through tests/unit/core_faults on
// the include path.

`include "tb_report.svh"

// ============================================================================
// Clocks and resets
// ============================================================================

logic sample_clk = 1'b0, clk = 1'b0, sram_clk_shifted = 1'b0;
logic rst_sample = 1'b1, rst_backend = 1'b1;

always #5.0 sample_clk = ~sample_clk;
initial begin
  #1.3;
  fork
    forever #5.5555 clk = ~clk;
    begin
      #9.03;
      forever #5.5555 sram_clk_shifted = ~sram_clk_shifted;
    end
  join
end

task automatic release_resets();
  repeat (8) @(posedge sample_clk);
  #1;
  rst_sample = 1'b0;
  @(posedge clk);
  #1;
  rst_backend = 1'b0;
endtask

// ============================================================================
// Corner turn, SRAM board and core
// ============================================================================

logic          rc_valid = 1'b0;
logic [37:0]   rc_word = '0;
logic          ct_valid, ct_ready;
logic [1:0]    ct_kind, ct_stream;
logic [10:0]   ct_gate;
logic [5:0]    ct_pulse;
logic [35:0]   ct_data;
logic          dwell_valid;
logic [15:0]   dwell_number, dwell_azimuth, dwell_elevation;
logic [10:0]   dwell_gate_count_m1;
logic [5:0]    dwell_length_m1;
logic [7:0]    dwell_flags;
logic          dwell_room;
logic          ts_valid, ts_pulse_end;
logic [35:0]   ts_word;
logic [1:0]    ts_stream;
logic [10:0]   ts_gate;
logic [5:0]    ts_pulse;
logic [15:0]   ts_dwell;
logic [15:0]   status_overflow_pulses, status_partial_pulses, status_overruns;
logic [15:0]   status_dwells_written, status_dwells_read;
logic          sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
logic [19:0]   sram_address;
logic [3:0]    sram_bw_n;
logic [35:0]   sram_dq_out, sram_dq_t, sram_dq_in;

logic          pr_valid, pr_ready, pr_trip, pr_last;
logic [10:0]   pr_gate;
logic [127:0]  pr_field;
logic [1023:0] backend_regs = '0;
logic [511:0]  backend_status;
logic          wr_valid, wr_ready = 1'b1, wr_commit, wr_info_ready = 1'b1;
logic [31:0]   wr_data;
logic [143:0]  wr_info;

ct_memory corner_turn (
  .sample_clk, .rst_sample, .backend_clk(clk), .rst_backend, .sram_clk_shifted,
  .rc_valid, .rc_word,
  .ct_valid, .ct_ready, .ct_kind, .ct_gate, .ct_stream, .ct_pulse, .ct_data,
  .dwell_valid, .dwell_number, .dwell_gate_count_m1, .dwell_length_m1, .dwell_azimuth,
  .dwell_elevation, .dwell_flags, .dwell_room,
  .ts_valid, .ts_word, .ts_stream, .ts_gate, .ts_pulse, .ts_dwell, .ts_pulse_end,
  .status_overflow_pulses, .status_partial_pulses, .status_overruns, .status_dwells_written,
  .status_dwells_read,
  .sram_clk, .sram_address, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_bw_n, .sram_oe_n,
  .sram_dq_out, .sram_dq_t, .sram_dq_in
);

sram_board board (
  .backend_clk(clk), .sram_clk, .sram_address, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_bw_n,
  .sram_oe_n, .sram_dq_out, .sram_dq_t, .sram_dq_in
);

rsp_core_s core (
  .backend_clk(clk), .rst_backend,
  .ct_valid, .ct_ready, .ct_kind, .ct_gate, .ct_stream, .ct_pulse, .ct_data,
  .pr_valid, .pr_ready, .pr_trip, .pr_gate, .pr_last, .pr_field,
  .backend_regs, .backend_status
);

logic [31:0] status [16];

always_comb for (int w = 0; w < 16; w++) status[w] = backend_status[32*w +: 32];

`include "product_packets.svh"

// ============================================================================
// Vectors
// ============================================================================

typedef struct {
  int          cycle;
  logic [37:0] word;
} sample_t;

sample_t stream[$];
record_t expected[int][$];
string   path;

// Registers, stream and expected records
task automatic read_chain_vectors(input string folder);
  int    fd, count, index, number, gate, trip, last, cycle;
  string line;
  logic [31:0]  register;
  logic [37:0]  word;
  logic [127:0] field;
  record_t r;

  fd = open_input({folder, "/registers.txt"});
  index = 0;
  while ($fgets(line, fd) > 0) begin
    if (line.substr(0, 1) == "//") continue;
    count = $sscanf(line, "%h", register);
    check(count == 1 && index < 32, $sformatf("register line %0d", index));
    if (index < 32) backend_regs[32*index +: 32] = register;
    index++;
  end
  $fclose(fd);
  check(index == 32, "register file has 32 words");

  fd = open_input({folder, "/rc_stream.txt"});
  while ($fgets(line, fd) > 0) begin
    if (line.substr(0, 1) == "//") continue;
    count = $sscanf(line, "%d %h", cycle, word);
    if (count != 2) begin
      check(1'b0, $sformatf("stream line unparsed: %s", line));
      continue;
    end
    stream.push_back('{cycle: cycle, word: word});
  end
  $fclose(fd);

  fd = open_input({folder, "/records.txt"});
  while ($fgets(line, fd) > 0) begin
    if (line.substr(0, 1) == "//") continue;
    count = $sscanf(line, "%h %d %d %d %h", number, gate, trip, last, field);
    if (count != 5) begin
      check(1'b0, $sformatf("record line unparsed: %s", line));
      continue;
    end
    r = '{dwell: number, gate: gate, trip: trip, last: last, field: field};
    expected[number].push_back(r);
  end
  $fclose(fd);
endtask

// ============================================================================
// Recohered stream at its own timing
// ============================================================================

int sample_cycle = 0;

always @(posedge sample_clk) if (!rst_sample) sample_cycle++;

task automatic play_stream();
  foreach (stream[i]) begin
    while (sample_cycle < stream[i].cycle) begin
      @(posedge sample_clk);
      #1;
      rc_valid = 1'b0;
    end
    rc_valid = 1'b1;
    rc_word  = stream[i].word;
    @(posedge sample_clk);
    #1;
    rc_valid = 1'b0;
  end
endtask

// ============================================================================
// Backend cycles
// ============================================================================

int cycle = 0, last_transfer = 0;

always @(posedge clk) if (!rst_backend) cycle++;

always @(negedge clk) if (!rst_backend && ct_valid && ct_ready) last_transfer = cycle;
