// ============================================================================
// tb_s_engine_passes.svh : unit passes inside the engine against the programme
// ============================================================================

// Diagnosis only: the lane, vector and ratio ports inside rsp_s_spectral are
// compared with the passes of the model programme, to name the first pass
// of a gate that differs. The lines start with DIFF and are not counted as
// checks, because only the top ports are the engine's contract.

localparam int LANE_FIELDS   = 27;
localparam int VECTOR_FIELDS = 20;
localparam int DIFF_LIMIT    = 4;

class unit_pass_c;
  int          step;
  logic [63:0] fields [LANE_FIELDS];
  logic [47:0] length, dot_h, dot_v;
  logic [23:0] energy, lag;
  logic [84:0] words [64];
  bit          used = 1'b0;
endclass

class ratio_pass_c;
  int          step;
  logic [47:0] numerator_h, numerator_v, denominator_h, denominator_v;
  logic [9:0]  numerator_exp, denominator_exp, x_h, x_v;
  logic [17:0] q_h, q_v;
  bit          used = 1'b0;
endclass

class gate_passes_c;
  unit_pass_c  lanes [$];
  unit_pass_c  vectors [$];
  ratio_pass_c ratios [$];
  int          diffs = 0;
  int          tasks_taken = 0, tasks_done = 0, last_task = -1;
endclass

class seen_pass_c;
  int          context_;
  logic [63:0] fields [LANE_FIELDS];
  logic [84:0] words [64];
  bit          written [64];
  int          writes = 0;
endclass

gate_passes_c programmes [$];
string lane_field_names [LANE_FIELDS] = '{"kind", "inverse", "trip", "a_bank", "a_shift", "a_mask", "a_live",
  "a_zero", "b_bank", "b_shift", "b_zero", "a_align", "b_align", "out_mask", "write_on", "write_bank", "power_on",
  "power_row", "dot_on", "dot_bank", "dot_shift", "final_on", "final_trip", "final_keep", "final_noise_h",
  "final_noise_v", "tag"};
string vector_field_names [VECTOR_FIELDS] = '{"kind", "trip", "window", "window_shift", "a_bank", "a_shift",
  "a_zero", "b_bank", "b_shift", "scale_h", "scale_v", "row_align_h", "row_align_v", "b_zero", "a_align",
  "b_align", "subtract", "mask", "dot_on", "write_bank"};
string lane_kinds [4] = '{"PLAIN", "ROTATE", "CLEAN", "REST"};
string vector_kinds [4] = '{"WINDOW", "UPDATE", "COPY", "PEAK"};

task automatic load_passes(input string path);
  int           fd;
  string        word, rest;
  logic [127:0] value;
  gate_passes_c gate;
  string        last_unit;
  fd = open_input(path);
  forever begin
    if ($fscanf(fd, "%s", word) != 1) bad_line("passes end early");
    if (word.substr(0, 0) == "#") begin
      void'($fgets(rest, fd));
    end else if (word == "end") begin
      $fclose(fd);
      return;
    end else if (word == "gate") begin
      int number;
      gate = new();
      if ($fscanf(fd, "%d", number) != 1 || number != programmes.size()) bad_line("passes gate");
    end else if (word == "lane" || word == "vector") begin
      unit_pass_c entry;
      int         count;
      entry = new();
      count = word == "lane" ? LANE_FIELDS : VECTOR_FIELDS;
      if ($fscanf(fd, "%d", entry.step) != 1) bad_line("pass step");
      for (int i = 0; i < count; i++) begin
        if ($fscanf(fd, "%h", value) != 1) bad_line("pass field");
        entry.fields[i] = value[63:0];
      end
      if ($fscanf(fd, "%h %h %h", entry.length, entry.dot_h, entry.dot_v) != 3) bad_line("pass results");
      if (word == "vector" && $fscanf(fd, "%h %h", entry.energy, entry.lag) != 2) bad_line("pass sums");
      if (word == "lane") gate.lanes.push_back(entry);
      else gate.vectors.push_back(entry);
    end else if (word == "w") begin
      for (int k = 0; k < 64; k++) begin
        if ($fscanf(fd, "%h", value) != 1) bad_line("pass word");
        if (last_unit == "lane") gate.lanes[gate.lanes.size() - 1].words[k] = value[84:0];
        else gate.vectors[gate.vectors.size() - 1].words[k] = value[84:0];
      end
    end else if (word == "ratio") begin
      ratio_pass_c entry;
      entry = new();
      if ($fscanf(fd, "%d %h %h %h %h %h %h %h %h %h %h", entry.step, entry.numerator_h, entry.numerator_v,
                  entry.numerator_exp, entry.denominator_h, entry.denominator_v, entry.denominator_exp, entry.q_h,
                  entry.x_h, entry.q_v, entry.x_v) != 11)
        bad_line("ratio pass");
      gate.ratios.push_back(entry);
    end else if (word == "close") begin
      programmes.push_back(gate);
    end else begin
      bad_line(word);
    end
    if (word == "lane" || word == "vector") last_unit = word;
  end
endtask

// ============================================================================
// Gates by context: step 1 (WINDOW, Blackman, trip 1) opens a gate
// ============================================================================

int mapped = 0;
int gate_of_context [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
int diff_lines = 0;

function automatic void diff(input int gate, input string what);
  if (gate >= 0 && gate < programmes.size()) begin
    if (programmes[gate].diffs >= DIFF_LIMIT) return;
    programmes[gate].diffs++;
  end
  diff_lines++;
  $display("DIFF gate %0d %s", gate, what);
endfunction

function automatic unit_pass_c find_pass(input unit_pass_c list [$], input seen_pass_c seen, input bit lane);
  foreach (list[i]) begin
    unit_pass_c entry;
    bit         same;
    entry = list[i];
    if (entry.used) continue;
    if (lane)
      same = entry.fields[0] == seen.fields[0] && entry.fields[1] == seen.fields[1] &&
             entry.fields[14] == seen.fields[14] && (!seen.fields[14][0] || entry.fields[15] == seen.fields[15]) &&
             entry.fields[16] == seen.fields[16] && entry.fields[18] == seen.fields[18] &&
             entry.fields[21] == seen.fields[21];
    else
      same = entry.fields[0] == seen.fields[0] &&
             (seen.fields[0] == 3 ? entry.fields[4] == seen.fields[4] : entry.fields[19] == seen.fields[19]);
    if (same) return entry;
  end
  return null;
endfunction

// fields of each pass kind that the unit uses
function automatic bit lane_field_used(input int i, input logic [63:0] f [LANE_FIELDS]);
  int kind;
  kind = int'(f[0]);
  case (lane_field_names[i])
    "kind", "inverse", "out_mask", "write_on", "power_on", "dot_on", "final_on": return 1'b1;
    "write_bank": return f[14][0];
    "power_row": return f[16][0];
    "dot_bank", "dot_shift": return f[18][0];
    "final_trip", "final_keep", "final_noise_h", "final_noise_v", "tag": return f[21][0];
    "trip": return kind != 0;
    "a_bank", "a_shift": return kind != 1;
    "a_mask": return kind == 0;
    "a_live": return kind == 2;
    "a_zero", "b_zero": return kind >= 2;
    "b_bank", "b_shift": return kind != 0;
    "a_align", "b_align": return kind >= 2 && !f[7][0] && !f[10][0];
    default: return 1'b0;
  endcase
endfunction

function automatic bit vector_field_used(input int i, input logic [63:0] f [LANE_FIELDS]);
  case (int'(f[0]))
    0: return i inside {0, 1, 2, 3, 19};
    1: return !(i inside {1, 2, 3, 17}) && !((i == 14 || i == 15) && (f[6][0] || f[13][0]));
    2: return i inside {0, 4, 5, 18, 19};
    default: return i inside {0, 4, 17};
  endcase
endfunction

task automatic compare_pass(input seen_pass_c seen, input bit lane, input logic [4:0] length,
                            input logic [47:0] dot_h, input logic [47:0] dot_v, input logic [23:0] energy,
                            input logic [23:0] lag);
  int           gate;
  unit_pass_c   entry;
  string        name, what;
  gate = gate_of_context[seen.context_];
  name = lane ? $sformatf("lane %s", lane_kinds[seen.fields[0][1:0]])
              : $sformatf("vector %s", vector_kinds[seen.fields[0][1:0]]);
  if (gate < 0) begin
    diff(-1, $sformatf("%s of context %0d before any gate there", name, seen.context_));
    return;
  end
  entry = find_pass(lane ? programmes[gate].lanes : programmes[gate].vectors, seen, lane);
  if (entry == null) begin
    diff(gate, $sformatf("%s (context %0d) is in no pass of the programme", name, seen.context_));
    return;
  end
  entry.used = 1'b1;
  what = "";
  for (int i = 0; i < (lane ? LANE_FIELDS : VECTOR_FIELDS); i++) begin
    if (lane ? !lane_field_used(i, entry.fields) : !vector_field_used(i, entry.fields)) continue;
    if (seen.fields[i] != entry.fields[i])
      what = {what, $sformatf(" issue_%s %h for %h,", lane ? lane_field_names[i] : vector_field_names[i],
                              seen.fields[i], entry.fields[i])};
  end
  if (lane ? seen.fields[14][0] : seen.fields[0] != 3) begin
    int wrong, first;
    wrong = 0;
    first = -1;
    for (int k = 0; k < 64; k++)
      if (!seen.written[k] || seen.words[k] != entry.words[k]) begin
        if (first < 0) first = k;
        wrong++;
      end
    if (wrong != 0)
      what = {what, $sformatf(" %0d words differ, first word %0d %h for %h,", wrong, first, seen.words[first],
                              entry.words[first])};
  end
  if (48'(length) != entry.length) what = {what, $sformatf(" done_length %0d for %0d,", length, entry.length)};
  if (dot_h != entry.dot_h || dot_v != entry.dot_v)
    what = {what, $sformatf(" done_dot %h %h for %h %h,", dot_h, dot_v, entry.dot_h, entry.dot_v)};
  if (!lane && seen.fields[0] == 0 && (energy != entry.energy || lag != entry.lag))
    what = {what, $sformatf(" window sums %h %h for %h %h,", energy, lag, entry.energy, entry.lag)};
  if (what != "") diff(gate, $sformatf("step %0d %s:%s", entry.step, name, what));
endtask

// ============================================================================
// Lane, vector and ratio ports
// ============================================================================

seen_pass_c  lane_open [$];
seen_pass_c  vector_open [$];
logic [63:0] vector_fields [VECTOR_FIELDS];

always @(negedge clk) if (!rst) begin
  // lane
  if (dut.lane.issue_valid && dut.lane.issue_ready) begin
    seen_pass_c seen;
    seen = new();
    seen.context_ = int'(dut.lane.issue_context);
    seen.fields = '{64'($unsigned(dut.lane.issue_kind)), 64'($unsigned(dut.lane.issue_inverse)), 64'($unsigned(dut.lane.issue_trip)),
                    64'($unsigned(dut.lane.issue_a_bank)), 64'($unsigned(dut.lane.issue_a_shift)), dut.lane.issue_a_mask,
                    64'($unsigned(dut.lane.issue_a_live)), 64'($unsigned(dut.lane.issue_a_zero)), 64'($unsigned(dut.lane.issue_b_bank)),
                    64'($unsigned(dut.lane.issue_b_shift)), 64'($unsigned(dut.lane.issue_b_zero)), 64'($unsigned(dut.lane.issue_a_align)),
                    64'($unsigned(dut.lane.issue_b_align)), dut.lane.issue_out_mask, 64'($unsigned(dut.lane.issue_write_on)),
                    64'($unsigned(dut.lane.issue_write_bank)), 64'($unsigned(dut.lane.issue_power_on)), 64'($unsigned(dut.lane.issue_power_row)),
                    64'($unsigned(dut.lane.issue_dot_on)), 64'($unsigned(dut.lane.issue_dot_bank)), 64'($unsigned(dut.lane.issue_dot_shift)),
                    64'($unsigned(dut.lane.issue_final_on)), 64'($unsigned(dut.lane.issue_final_trip)), dut.lane.issue_final_keep,
                    64'($unsigned(dut.lane.issue_final_noise_h)), 64'($unsigned(dut.lane.issue_final_noise_v)), 64'($unsigned(dut.lane.issue_tag))};
    lane_open.push_back(seen);
  end
  if (dut.lane.w_write_valid) begin
    foreach (lane_open[i])
      if (lane_open[i].fields[14][0] && lane_open[i].writes < 64 &&
          lane_open[i].context_ == int'(dut.lane.w_write_address[8:6])) begin
        lane_open[i].words[dut.lane.w_write_address[5:0]] = dut.lane.w_write_data;
        lane_open[i].written[dut.lane.w_write_address[5:0]] = 1'b1;
        lane_open[i].writes++;
        break;
      end
  end
  if (dut.lane.done) begin
    foreach (lane_open[i])
      if (lane_open[i].context_ == int'(dut.lane.done_context)) begin
        compare_pass(lane_open[i], 1'b1, dut.lane.done_length, dut.lane.done_dot_h, dut.lane.done_dot_v, '0, '0);
        lane_open.delete(i);
        break;
      end
  end

  // vector
  if (dut.vector.issue_valid && dut.vector.issue_ready) begin
    seen_pass_c seen;
    seen = new();
    seen.context_ = int'(dut.vector.issue_context);
    seen.fields = '{default: '0};
    vector_fields = '{64'($unsigned(dut.vector.issue_kind)), 64'($unsigned(dut.vector.issue_trip)),
      64'($unsigned(dut.vector.issue_window)), 64'($unsigned(dut.vector.issue_window_shift)), 64'($unsigned(dut.vector.issue_a_bank)),
      64'($unsigned(dut.vector.issue_a_shift)), 64'($unsigned(dut.vector.issue_a_zero)), 64'($unsigned(dut.vector.issue_b_bank)),
      64'($unsigned(dut.vector.issue_b_shift)), 64'($unsigned(dut.vector.issue_scale_h)), 64'($unsigned(dut.vector.issue_scale_v)),
      64'($unsigned(dut.vector.issue_row_align_h)), 64'($unsigned(dut.vector.issue_row_align_v)), 64'($unsigned(dut.vector.issue_b_zero)),
      64'($unsigned(dut.vector.issue_a_align)), 64'($unsigned(dut.vector.issue_b_align)), 64'($unsigned(dut.vector.issue_subtract)),
      dut.vector.issue_mask, 64'($unsigned(dut.vector.issue_dot_on)), 64'($unsigned(dut.vector.issue_write_bank))};
    foreach (vector_fields[i]) seen.fields[i] = vector_fields[i];
    if (dut.vector.issue_kind == 2'd0 && dut.vector.issue_window == 2'd2 && !dut.vector.issue_trip) begin
      if (mapped < programmes.size()) gate_of_context[seen.context_] = mapped;
      mapped++;
    end
    vector_open.push_back(seen);
  end
  if (dut.vector.w_write_valid) begin
    foreach (vector_open[i])
      if (vector_open[i].fields[0] != 3 && vector_open[i].writes < 64 &&
          vector_open[i].context_ == int'(dut.vector.w_write_address[8:6])) begin
        vector_open[i].words[dut.vector.w_write_address[5:0]] = dut.vector.w_write_data;
        vector_open[i].written[dut.vector.w_write_address[5:0]] = 1'b1;
        vector_open[i].writes++;
        break;
      end
  end
  if (dut.vector.done) begin
    foreach (vector_open[i])
      if (vector_open[i].context_ == int'(dut.vector.done_context)) begin
        compare_pass(vector_open[i], 1'b0, dut.vector.done_length, dut.vector.done_dot_h, dut.vector.done_dot_v,
                     dut.vector.done_energy_q16, dut.vector.done_lag_q16);
        vector_open.delete(i);
        break;
      end
  end
end

// decision tasks, counted for the report of a gate without done
int task_gate = -1;

always @(negedge clk) if (!rst) begin
  if (dut.decision.task_valid && dut.decision.task_ready) begin
    task_gate = gate_of_context[dut.decision.task_context];
    if (task_gate >= 0) begin
      programmes[task_gate].tasks_taken++;
      programmes[task_gate].last_task = int'(dut.decision.task_kind);
    end
  end
  if (dut.decision.done && gate_of_context[dut.decision.done_context] >= 0)
    programmes[gate_of_context[dut.decision.done_context]].tasks_done++;
end

// ratios carry no context: one is matched by its operands among the gates held
logic [47:0] ratio_operands [4];
logic [9:0]  ratio_exponents [2];

always @(negedge clk) if (!rst) begin
  if (dut.ratio.start) begin
    ratio_operands  = '{dut.ratio.numerator_h, dut.ratio.numerator_v, dut.ratio.denominator_h,
                        dut.ratio.denominator_v};
    ratio_exponents = '{dut.ratio.numerator_exp, dut.ratio.denominator_exp};
  end
  if (dut.ratio.done) begin
    ratio_pass_c found;
    int          owner_gate;
    found = null;
    owner_gate = -1;
    for (int c = 0; c < 8 && found == null; c++) begin
      int g;
      g = gate_of_context[c];
      if (g < 0) continue;
      foreach (programmes[g].ratios[i]) begin
        ratio_pass_c entry;
        entry = programmes[g].ratios[i];
        if (!entry.used && entry.numerator_h == ratio_operands[0] && entry.numerator_v == ratio_operands[1] &&
            entry.denominator_h == ratio_operands[2] && entry.denominator_v == ratio_operands[3] &&
            entry.numerator_exp == ratio_exponents[0] && entry.denominator_exp == ratio_exponents[1]) begin
          found = entry;
          owner_gate = g;
          break;
        end
      end
    end
    if (found == null) begin
      diff(-1, $sformatf("ratio at cycle %0d: operands %h %h exp %0d over %h %h exp %0d are in no ratio of the gates held",
                         cycle, ratio_operands[0], ratio_operands[1], $signed(ratio_exponents[0]), ratio_operands[2],
                         ratio_operands[3], $signed(ratio_exponents[1])));
    end else begin
      found.used = 1'b1;
      if (dut.ratio.q_h != found.q_h || dut.ratio.q_v != found.q_v || dut.ratio.x_h != found.x_h ||
          dut.ratio.x_v != found.x_v)
        diff(owner_gate, $sformatf("step %0d ratio: q %h %h x %0d %0d for %h %h x %0d %0d", found.step,
                                   dut.ratio.q_h, dut.ratio.q_v, $signed(dut.ratio.x_h), $signed(dut.ratio.x_v),
                                   found.q_h, found.q_v, $signed(found.x_h), $signed(found.x_v)));
    end
  end
end

// ============================================================================
// Where a gate without done stopped
// ============================================================================

function automatic void report_stopped(input int gate);
  int lanes, vectors, ratios;
  int next_lane, next_vector;
  lanes = 0;
  vectors = 0;
  ratios = 0;
  next_lane = -1;
  next_vector = -1;
  if (gate >= programmes.size()) return;
  foreach (programmes[gate].lanes[i])
    if (programmes[gate].lanes[i].used) lanes++;
    else if (next_lane < 0) next_lane = programmes[gate].lanes[i].step;
  foreach (programmes[gate].vectors[i])
    if (programmes[gate].vectors[i].used) vectors++;
    else if (next_vector < 0) next_vector = programmes[gate].vectors[i].step;
  foreach (programmes[gate].ratios[i]) if (programmes[gate].ratios[i].used) ratios++;
  $display("STOPPED gate %0d: lane passes %0d of %0d (next step %0d), vector passes %0d of %0d (next step %0d), ratios %0d of %0d, decision tasks %0d taken and %0d done (last kind %0d)",
           gate, lanes, programmes[gate].lanes.size(), next_lane, vectors, programmes[gate].vectors.size(),
           next_vector, ratios, programmes[gate].ratios.size(), programmes[gate].tasks_taken,
           programmes[gate].tasks_done, programmes[gate].last_task);
endfunction

function automatic void report_units();
  $display("STOPPED units: decision task_valid %b task_ready %b (context %0d, kind %0d), lane issue_valid %b issue_ready %b, vector issue_valid %b issue_ready %b",
           dut.decision.task_valid, dut.decision.task_ready, dut.decision.task_context, dut.decision.task_kind,
           dut.lane.issue_valid, dut.lane.issue_ready, dut.vector.issue_valid, dut.vector.issue_ready);
endfunction
