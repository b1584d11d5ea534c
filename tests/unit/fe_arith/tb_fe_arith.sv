// ============================================================================
// tb_fe_arith.sv : sine and cosine generator and CORDIC against the model
// ============================================================================

`timescale 1ns / 1ps

module tb_fe_arith;

  `include "tb_report.svh"
  `include "tb_vectors.svh"

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  // ==========================================================================
  // Sine and cosine, one phase per cycle
  // ==========================================================================

  logic        [31:0] phase = '0;
  logic signed [17:0] sin_out, cos_out;

  rsp_sincos sincos (.clk, .phase, .sin_out, .cos_out);

  vector_t sincos_phase[$], sincos_sin[$], sincos_cos[$];
  logic signed [17:0] sin_seen[$], cos_seen[$];

  // The latency is not part of the contract, so it is found from the first
  // output and must then hold for every vector.
  task automatic run_sincos();
    int latency, errors;
    string first_error;
    for (int n = 0; n < sincos_phase.size() + 16; n++) begin
      phase <= n < sincos_phase.size() ? sincos_phase[n][31:0] : 32'd0;
      @(posedge clk);
      sin_seen.push_back(sin_out);
      cos_seen.push_back(cos_out);
    end
    latency = -1;
    for (int l = 1; l <= 12 && latency < 0; l++) begin
      errors = 0;
      for (int n = 0; n < sincos_phase.size(); n++)
        if (sin_seen[n + l] != 18'(sincos_sin[n]) || cos_seen[n + l] != 18'(sincos_cos[n])) errors++;
      if (errors == 0) latency = l;
    end
    if (latency < 0) begin
      // Report against the latency that matches the most vectors
      int best = 1, best_errors = sincos_phase.size() + 1;
      for (int l = 1; l <= 12; l++) begin
        errors = 0;
        for (int n = 0; n < sincos_phase.size(); n++)
          if (sin_seen[n + l] != 18'(sincos_sin[n]) || cos_seen[n + l] != 18'(sincos_cos[n])) errors++;
        if (errors < best_errors) begin best = l; best_errors = errors; end
      end
      for (int n = 0; n < sincos_phase.size(); n++)
        if (sin_seen[n + best] != 18'(sincos_sin[n]) || cos_seen[n + best] != 18'(sincos_cos[n])) begin
          first_error = $sformatf("phase 0x%08h: sin %0d cos %0d, want %0d %0d", sincos_phase[n][31:0],
                                  sin_seen[n + best], cos_seen[n + best],
                                  $signed(18'(sincos_sin[n])), $signed(18'(sincos_cos[n])));
          break;
        end
      check(1'b0, $sformatf("sincos: %0d of %0d vectors differ at latency %0d, first %s",
                            best_errors, sincos_phase.size(), best, first_error));
    end else begin
      check(1'b1, "");
      $display("sincos: %0d vectors bit-exact, latency %0d", sincos_phase.size(), latency);
    end
  endtask

  // ==========================================================================
  // CORDIC, one vector at a time
  // ==========================================================================

  logic               start = 1'b0, done;
  logic signed [47:0] x_in = '0, y_in = '0;
  logic        [15:0] cordic_phase;

  rsp_cordic cordic (.clk, .rst, .start, .x_in, .y_in, .done, .phase (cordic_phase));

  vector_t cordic_x[$], cordic_y[$], cordic_want[$];

  task automatic run_cordic();
    int errors = 0, waited;
    for (int n = 0; n < cordic_x.size(); n++) begin
      x_in  <= cordic_x[n][47:0];
      y_in  <= cordic_y[n][47:0];
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (!done && waited < 200);
      if (!done) begin
        check(1'b0, $sformatf("cordic vector %0d: no done", n));
        return;
      end
      if (cordic_phase != cordic_want[n][15:0]) begin
        errors++;
        check(1'b0, $sformatf("cordic vector %0d x %0d y %0d: phase 0x%04h, want 0x%04h", n,
                              $signed(cordic_x[n][47:0]), $signed(cordic_y[n][47:0]),
                              cordic_phase, cordic_want[n][15:0]));
      end
    end
    check(errors == 0, $sformatf("cordic: %0d of %0d vectors differ", errors, cordic_x.size()));
    $display("cordic: %0d vectors compared", cordic_x.size());
  endtask

  initial begin
    read_vectors("tests/cases/fe/sincos_phase.hex", sincos_phase);
    read_vectors("tests/cases/fe/sincos_sin.hex", sincos_sin);
    read_vectors("tests/cases/fe/sincos_cos.hex", sincos_cos);
    read_vectors("tests/cases/fe/cordic_x.hex", cordic_x);
    read_vectors("tests/cases/fe/cordic_y.hex", cordic_y);
    read_vectors("tests/cases/fe/cordic_phase.hex", cordic_want);
    if ($test$plusargs("corrupt_expected")) begin
      sincos_cos[100][0] ^= 1'b1;
      cordic_want[50][3] ^= 1'b1;
    end
    check(sincos_phase.size() == sincos_sin.size() && sincos_phase.size() == sincos_cos.size(),
          "sincos files differ in length");
    check(cordic_x.size() == cordic_y.size() && cordic_x.size() == cordic_want.size(),
          "cordic files differ in length");
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    run_sincos();
    run_cordic();
    finish_report();
  end

endmodule
