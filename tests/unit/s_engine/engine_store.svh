// ============================================================================
// engine_store.svh : block store, issue pacing and checks for engine benches
// ============================================================================

// The including testbench declares clk, rst, CONTEXTS, PASS_PERIOD and the
// unit's issue handshake, a, b and w store ports and done outputs ahead of
// this file. Its pass class extends EnginePass.

  // ==========================================================================
  // Block store, two-cycle reads
  // ==========================================================================

  logic [84:0] store [11][CONTEXTS][64];
  logic [84:0] a_stage, b_stage;

  function automatic logic [84:0] junk();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic logic [84:0] stored(input logic [3:0] bank, input logic [8:0] address);
    if (bank > 4'd10 || address[8:6] >= 3'(CONTEXTS)) return junk();
    return store[bank][address[8:6]][address[5:0]];
  endfunction

  always_ff @(posedge clk) begin
    a_stage     <= a_read_valid ? stored(a_read_bank, a_read_address) : junk();
    b_stage     <= b_read_valid ? stored(b_read_bank, b_read_address) : junk();
    a_read_data <= a_stage;
    b_read_data <= b_stage;
    if (w_write_valid && w_write_bank <= 4'd10 && w_write_address[8:6] < 3'(CONTEXTS))
      store[w_write_bank][w_write_address[8:6]][w_write_address[5:0]] <= w_write_data;
  end

  // ==========================================================================
  // Issue pacing
  // ==========================================================================

  longint cycle = 0;
  bit     busy [CONTEXTS];
  int     next_gate = 0, finished_gates = 0, issued = 0, back_to_back = 0;
  int     gap_percent = 20, seed = 1, hold = 0;
  longint last_taken = -1000, longest_period = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // options, seed, junk store
  task automatic open_run(output string path);
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "FAIL no +vectors=");
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int b = 0; b < 11; b++)
      for (int c = 0; c < CONTEXTS; c++)
        for (int k = 0; k < 64; k++) store[b][c][k] = junk();
  endtask

  // ==========================================================================
  // Checks, called at the falling edge
  // ==========================================================================

  // fields the checks read
  virtual class EnginePass;
    int          step, number;
    logic [1:0]  kind;
    logic [3:0]  a_bank, b_bank, write_bank;
    logic [4:0]  length;
    logic [47:0] dot_h, dot_v;
    logic [84:0] out [64];
    // run
    int          context_id;
    longint      taken;
    bit          waited;

    pure virtual function string where();
    pure virtual function bit forms_dot();
  endclass

  // A pass held back by issue_ready must enter PASS_PERIOD cycles after the
  // pass before, in the cycle after that pass's last read.
  function automatic bit take(input EnginePass presented);
    if (issue_valid && !issue_ready && presented != null) presented.waited = 1'b1;
    if (issue_valid && issue_ready) begin
      if (presented == null || presented.taken >= 0) begin
        check(0, "issue taken twice");
      end else begin
        presented.taken = cycle;
        if (presented.waited) begin
          back_to_back++;
          if (cycle - last_taken > longest_period) longest_period = cycle - last_taken;
          check(cycle - last_taken <= PASS_PERIOD, $sformatf("%s: taken %0d cycles after the pass before, held back",
                                                             presented.where(), cycle - last_taken));
        end
        last_taken = cycle;
        issued++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // operand word of port a or b
  function automatic void check_read(input string port, input logic valid, input logic [3:0] bank,
                                     input logic [8:0] address, input bit expected, input EnginePass operand,
                                     input int word);
    logic [3:0] wanted;
    if (expected) wanted = port == "a" ? operand.a_bank : operand.b_bank;
    if (expected || valid)
      check(valid == expected && (!expected || (bank == wanted && address == {3'(operand.context_id), 6'(word)})),
            $sformatf("cycle %0d: %s read %0d bank %0d address %0h, expected %s", cycle, port, valid, bank, address,
                      expected ? $sformatf("%s word %0d", operand.where(), word) : "none"));
  endfunction

  // output word at place, named bin or word
  function automatic void check_write(input bit expected, input EnginePass pass, input string name, input int place);
    if (expected || w_write_valid)
      check(w_write_valid == expected && (!expected || (w_write_bank == pass.write_bank &&
                                                        w_write_address == {3'(pass.context_id), 6'(place)} &&
                                                        w_write_data == pass.out[place])),
            $sformatf("cycle %0d: write %0d bank %0d address %0h data %h, expected %s", cycle, w_write_valid,
                      w_write_bank, w_write_address, w_write_data,
                      expected ? $sformatf("%s %s %0d bank %0d data %h", pass.where(), name, place,
                                           pass.write_bank, pass.out[place]) : "none"));
  endfunction

  // done of the oldest pass, returns 1 when due
  function automatic bit check_done(input EnginePass oldest, input longint delay);
    bit due, dot;
    due = oldest != null && cycle - oldest.taken == delay;
    check(done == due, $sformatf("cycle %0d: done %0d, expected %s", cycle, done, due ? oldest.where() : "none"));
    if (!due) return 1'b0;
    dot = oldest.forms_dot();
    check(done_context == 3'(oldest.context_id) && done_length == oldest.length,
          $sformatf("%s: done context %0d length %0d, expected %0d %0d", oldest.where(), done_context,
                    done_length, oldest.context_id, oldest.length));
    check(done_dot_h == (dot ? oldest.dot_h : '0) && done_dot_v == (dot ? oldest.dot_v : '0),
          $sformatf("%s: dot %h %h, expected %h %h", oldest.where(), done_dot_h, done_dot_v,
                    dot ? oldest.dot_h : '0, dot ? oldest.dot_v : '0));
    return 1'b1;
  endfunction

  // a pass that never completes
  function automatic void check_stall(input EnginePass oldest, input longint delay, input string unit);
    if (cycle > oldest.taken + delay) begin
      check(0, $sformatf("%s: no done by cycle %0d", oldest.where(), cycle));
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $fatal(1, "FAIL %s stalled", unit);
    end
  endfunction
