// ============================================================================
// ref_s_spectral.sv : behavioural engine top for the testbench's own check
// ============================================================================

`timescale 1ns / 1ps

// Reads each gate through the intake ports like the engine, finds the gate
// whose inputs it read in the vector file, and sends that gate's expected
// results a few slots later. Data read from the wrong bank or after the
// intake rewrote it finds no gate, and zeros are sent instead.
module rsp_s_spectral (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [3:0]   tag,
  input  logic         bank,
  input  logic         header_bank,
  input  logic [5:0]   length_m1,
  input  logic [67:0]  peaks,
  input  logic [351:0] settings,
  output logic [7:0]   h_read_address,
  input  logic [35:0]  h_read_data,
  output logic [7:0]   v_read_address,
  input  logic [35:0]  v_read_data,
  output logic [6:0]   header_read_address,
  input  logic [33:0]  header_read_data,
  output logic         final_valid,
  output logic [3:0]   final_tag,
  output logic         final_trip,
  output logic [5:0]   final_bin,
  output logic [79:0]  final_data,
  output logic         load_valid,
  output logic [47:0]  load_h,
  output logic [47:0]  load_v,
  output logic         done,
  output logic [3:0]   done_tag,
  output logic         overrun,
  output logic [1:0]   window_code,
  output logic         first_trip,
  output logic [63:0]  notch_1,
  output logic [63:0]  notch_2,
  output logic [63:0]  band_1,
  output logic [63:0]  band_2,
  output logic [63:0]  region_1,
  output logic [63:0]  region_2,
  output logic [47:0]  noise_h_1,
  output logic [47:0]  noise_v_1,
  output logic [47:0]  noise_h_2,
  output logic [47:0]  noise_v_2,
  output logic [7:0]   exponent_1,
  output logic [7:0]   exponent_2,
  output logic [23:0]  energy_q16,
  output logic [23:0]  lag_q16
);

  localparam int CONTEXTS     = 8;
  localparam int SLOT         = 2240;
  localparam int READ_DELAY   = 60;
  localparam int HEADER_DELAY = 4;
  localparam int DUE_SLOTS    = 5;
  localparam int WORDS        = 128;
  localparam int DONE_GAP     = 2;

  // ==========================================================================
  // Expected results by gate inputs
  // ==========================================================================

  typedef struct {
    int           pulses;
    logic [351:0] settings;
    logic [35:0]  buffer [256];
    logic [15:0]  difference [64];
    logic [63:0]  decide [16];
    logic [79:0]  final_word [2][64];
    logic [47:0]  load [2][2][64];
  } entry_t;

  entry_t table_ [$];

  task automatic load_table();
    string        path, word, rest;
    int           fd, dwell, trip, k;
    logic [127:0] value, load_h_value, load_v_value;
    logic [15:0]  difference [$][64];
    entry_t       entry;
    int           number, gate_dwell;
    string        name;
    logic [3:0]   tag_value;
    logic         bank_value, header_value;
    logic [5:0]   length_value;
    logic [67:0]  peaks_value;
    int           pulses, banks, gates;
    if (!$value$plusargs("reference_vectors=%s", path)) $fatal(1, "FAIL reference: no +reference_vectors=");
    fd = $fopen({path, "/engine_top.txt"}, "r");
    if (fd == 0) $fatal(1, "FAIL reference: no vectors");
    forever begin
      if ($fscanf(fd, "%s", word) != 1) $fatal(1, "FAIL reference: vectors end early");
      if (word.substr(0, 0) == "#") void'($fgets(rest, fd));
      else if (word == "end") break;
      else if (word == "dwell") begin
        logic [15:0] codes [64];
        void'($fscanf(fd, "%d %d %d %d %s", dwell, pulses, banks, gates, word));
        for (int n = 0; n < pulses; n++) begin
          void'($fscanf(fd, "%h", value));
          codes[n] = value[15:0];
        end
        difference.push_back(codes);
      end else if (word == "gate") begin
        void'($fscanf(fd, "%d %d %h %h %h %h %h %s", number, gate_dwell, tag_value, bank_value, header_value,
                      length_value, peaks_value, name));
        entry.pulses = int'(length_value) + 1;
        entry.difference = difference[gate_dwell];
      end else if (word == "settings") begin
        for (int i = 0; i < 11; i++) begin
          void'($fscanf(fd, "%h", value));
          entry.settings[32*i +: 32] = value[31:0];
        end
      end else if (word == "buffer") begin
        for (int i = 0; i < 4 * entry.pulses; i++) begin
          void'($fscanf(fd, "%h", value));
          entry.buffer[i] = value[35:0];
        end
      end else if (word == "decide") begin
        for (int i = 0; i < 16; i++) begin
          void'($fscanf(fd, "%h", value));
          entry.decide[i] = value[63:0];
        end
      end else if (word == "final") begin
        void'($fscanf(fd, "%d %h %h %h %h", trip, k, value, load_h_value, load_v_value));
        entry.final_word[trip][k] = value[79:0];
        entry.load[trip][0][k] = load_h_value[47:0];
        entry.load[trip][1][k] = load_v_value[47:0];
      end else if (word == "close") begin
        table_.push_back(entry);
      end
    end
    $fclose(fd);
  endtask

  initial load_table();

  // ==========================================================================
  // Contexts
  // ==========================================================================

  bit           held [CONTEXTS];
  bit           matched [CONTEXTS];
  int           found [CONTEXTS];
  logic [3:0]   tags [CONTEXTS];
  longint       due [CONTEXTS];
  int           pulses_of [CONTEXTS];
  logic [351:0] settings_of [CONTEXTS];
  logic [35:0]  read_words [CONTEXTS][256];
  logic [15:0]  read_codes [CONTEXTS][64];
  longint       now = 0;

  // reads of a gate at fixed offsets from its start, not cut by the next
  localparam int READ_END = (READ_DELAY + WORDS > HEADER_DELAY + 64 ? READ_DELAY + WORDS : HEADER_DELAY + 64) + 4;

  longint     read_start [CONTEXTS];
  bit         reading [CONTEXTS];
  logic       bank_of [CONTEXTS], header_bank_of [CONTEXTS];
  logic [2:0] pipe_valid;
  logic [6:0] pipe_index [3];
  int         pipe_context [3];
  logic [2:0] header_valid;
  logic [5:0] header_index [3];
  int         header_context [3];

  function automatic void match(input int c);
    matched[c] = 1'b0;
    foreach (table_[i]) begin
      bit same;
      if (table_[i].pulses != pulses_of[c] || table_[i].settings != settings_of[c]) continue;
      same = 1'b1;
      for (int n = 0; n < pulses_of[c]; n++) begin
        if (table_[i].difference[n] != read_codes[c][n]) same = 1'b0;
        for (int s = 0; s < 4; s++)
          if (table_[i].buffer[s * pulses_of[c] + n] != read_words[c][s * 64 + n]) same = 1'b0;
      end
      if (same) begin
        matched[c] = 1'b1;
        found[c] = i;
        return;
      end
    end
  endfunction

  // ==========================================================================
  // Output of one gate at a time: both trips in bit-reversed bin order
  // ==========================================================================

  int  sender = -1;
  int  word_count;

  function automatic logic [5:0] reversed(input int k);
    logic [5:0] value;
    value = 6'(k);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  always @(posedge clk) begin
    now <= now + 1;
    overrun     <= 1'b0;
    done        <= 1'b0;
    final_valid <= 1'b0;
    load_valid  <= 1'b0;
    if (rst) begin
      for (int c = 0; c < CONTEXTS; c++) held[c] <= 1'b0;
      for (int c = 0; c < CONTEXTS; c++) reading[c] <= 1'b0;
      sender <= -1;
      pipe_valid <= '0;
      header_valid <= '0;
    end else begin
      // take a gate
      if (start) begin
        int free;
        free = -1;
        for (int c = CONTEXTS - 1; c >= 0; c--) if (!held[c]) free = c;
        if (free < 0) begin
          overrun <= 1'b1;
        end else begin
          held[free]        <= 1'b1;
          matched[free]     = 1'b0;
          tags[free]        <= tag;
          pulses_of[free]   <= int'(length_m1) + 1;
          settings_of[free] <= settings;
          due[free]         <= now + DUE_SLOTS * SLOT + (int'(tag) * 97) % 1500;
          reading[free]        <= 1'b1;
          read_start[free]     <= now;
          bank_of[free]        <= bank;
          header_bank_of[free] <= header_bank;
        end
      end

      // addresses, data two cycles later
      pipe_valid   <= {pipe_valid[1:0], 1'b0};
      header_valid <= {header_valid[1:0], 1'b0};
      for (int i = 1; i < 3; i++) begin
        pipe_index[i]     <= pipe_index[i - 1];
        pipe_context[i]   <= pipe_context[i - 1];
        header_index[i]   <= header_index[i - 1];
        header_context[i] <= header_context[i - 1];
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        longint offset;
        if (!reading[c]) continue;
        offset = now - read_start[c];
        if (offset >= READ_DELAY && offset < READ_DELAY + WORDS) begin
          h_read_address  <= {bank_of[c], 7'(offset - READ_DELAY)};
          v_read_address  <= {bank_of[c], 7'(offset - READ_DELAY)};
          pipe_valid[0]   <= 1'b1;
          pipe_index[0]   <= 7'(offset - READ_DELAY);
          pipe_context[0] <= c;
        end
        if (offset >= HEADER_DELAY && offset < HEADER_DELAY + 64) begin
          header_read_address <= {header_bank_of[c], 6'(offset - HEADER_DELAY)};
          header_valid[0]     <= 1'b1;
          header_index[0]     <= 6'(offset - HEADER_DELAY);
          header_context[0]   <= c;
        end
        if (offset == READ_END) begin
          match(c);
          reading[c] <= 1'b0;
        end
      end
      if (pipe_valid[2]) begin
        read_words[pipe_context[2]][{1'b0, pipe_index[2]}] = h_read_data;
        read_words[pipe_context[2]][{1'b1, pipe_index[2]}] = v_read_data;
      end
      if (header_valid[2]) read_codes[header_context[2]][header_index[2]] = header_read_data[15:0];

      // send the next gate that is due
      if (sender < 0) begin
        int best;
        best = -1;
        for (int c = 0; c < CONTEXTS; c++)
          if (held[c] && !reading[c] && now >= due[c] && (best < 0 || due[c] < due[best])) best = c;
        sender <= best;
        word_count <= 0;
      end else begin
        if (word_count < WORDS) begin
          int trip;
          int k;
          trip = word_count / 64;
          k    = reversed(word_count % 64);
          final_valid <= 1'b1;
          load_valid  <= 1'b1;
          final_tag   <= tags[sender];
          final_trip  <= 1'(trip);
          final_bin   <= 6'(k);
          final_data  <= matched[sender] ? table_[found[sender]].final_word[trip][k] : '0;
          load_h      <= matched[sender] ? table_[found[sender]].load[trip][0][k] : '0;
          load_v      <= matched[sender] ? table_[found[sender]].load[trip][1][k] : '0;
        end
        if (word_count == WORDS - 1 + DONE_GAP) begin
          logic [63:0] decided [16];
          decided = matched[sender] ? table_[found[sender]].decide : '{default: '0};
          done         <= 1'b1;
          done_tag     <= tags[sender];
          window_code  <= decided[0][1:0];
          first_trip   <= decided[1][0];
          notch_1      <= decided[2];
          notch_2      <= decided[3];
          band_1       <= decided[4];
          band_2       <= decided[5];
          region_1     <= decided[6];
          region_2     <= decided[7];
          noise_h_1    <= decided[8][47:0];
          noise_v_1    <= decided[9][47:0];
          noise_h_2    <= decided[10][47:0];
          noise_v_2    <= decided[11][47:0];
          exponent_1   <= decided[12][7:0];
          exponent_2   <= decided[13][7:0];
          energy_q16   <= decided[14][23:0];
          lag_q16      <= decided[15][23:0];
          held[sender] <= 1'b0;
          sender       <= -1;
        end
        word_count <= word_count + 1;
      end
    end
  end

endmodule
