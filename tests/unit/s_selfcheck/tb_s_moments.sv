// ============================================================================
// tb_s_moments.sv : moments unit against model records
// ============================================================================

`timescale 1ns / 1ps

module tb_s_moments;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic               start = 1'b0;
  logic [1:0][63:0]   notch = '0, region = '0;
  logic [1:0][47:0]   noise_h = '0, noise_v = '0;
  logic [1:0][7:0]    exponent = '0;
  logic [23:0]        energy = '0, lag = '0;
  logic [1:0][3:0]    passes = '0;
  logic [1:0]         settled = '0, first = '0;
  logic [1:0]         window = '0;
  logic [1:0][1:0]    header_flags = '0;
  logic signed [15:0] power_offset = '0, zdr_offset = '0, phidp_offset = '0, snr_threshold = '0;
  logic [15:0]        sqi_threshold = '0, overlay_threshold = '0;
  logic               bin_trip;
  logic [5:0]         bin_address;
  logic [47:0]        power_h, power_v;
  logic signed [19:0] spectrum_h_re, spectrum_h_im, spectrum_v_re, spectrum_v_im;
  logic               done;
  logic [1:0][127:0]  fields;

  rsp_s_moments dut (.*);

  // gate memories, {trip, bin}, 2-cycle reads
  logic [47:0] row_h [128], row_v [128];
  logic [19:0] h_re [128], h_im [128], v_re [128], v_im [128];
  logic [6:0]  address_1;

  always_ff @(posedge clk) begin
    address_1     <= {bin_trip, bin_address};
    power_h       <= row_h[address_1];
    power_v       <= row_v[address_1];
    spectrum_h_re <= h_re[address_1];
    spectrum_h_im <= h_im[address_1];
    spectrum_v_re <= v_re[address_1];
    spectrum_v_im <= v_im[address_1];
  end

  string path;
  int    stimulus, expected;
  int    gates = 0, errors = 0, longest = 0;

  initial begin
    longint notch_v, region_v, nh, nv, rh, rv;
    int     e, en, lg, ps, st, fs, wn, hf, po, zo, fo, sn, sq, ov, a, b, c, d, cycles;
    int     want [8];
    logic [127:0] record;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=");
    stimulus = $fopen({path, "/moments_in.txt"}, "r");
    expected = $fopen({path, "/moments_out.txt"}, "r");
    if (stimulus == 0 || expected == 0) $fatal(1, "cannot open vectors in %s", path);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    while ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h", en, lg, wn, po, zo, fo, sn, sq, ov) == 9) begin
      energy <= en[23:0]; lag <= lg[23:0]; window <= wn[1:0];
      power_offset <= po[15:0]; zdr_offset <= zo[15:0]; phidp_offset <= fo[15:0];
      snr_threshold <= sn[15:0]; sqi_threshold <= sq[15:0]; overlay_threshold <= ov[15:0];
      for (int t = 0; t < 2; t++) begin
        void'($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h", notch_v, region_v, nh, nv, e, ps, st, fs, hf));
        notch[t] <= notch_v; region[t] <= region_v; noise_h[t] <= nh[47:0]; noise_v[t] <= nv[47:0];
        exponent[t] <= e[7:0]; passes[t] <= ps[3:0]; settled[t] <= st[0]; first[t] <= fs[0];
        header_flags[t] <= hf[1:0];
        for (int k = 0; k < 64; k++) begin
          void'($fscanf(stimulus, "%h %h %h %h %h %h", rh, rv, a, b, c, d));
          row_h[64*t + k] = rh[47:0];
          row_v[64*t + k] = rv[47:0];
          h_re[64*t + k]  = a[19:0];
          h_im[64*t + k]  = b[19:0];
          v_re[64*t + k]  = c[19:0];
          v_im[64*t + k]  = d[19:0];
        end
      end
      start <= 1'b1;
      @(posedge clk);
      start  <= 1'b0;
      cycles = 1;
      while (!done) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > longest) longest = cycles;
      for (int t = 0; t < 2; t++) begin
        record = t ? fields[1] : fields[0];
        void'($fscanf(expected, "%h %h %h %h %h %h %h %h", want[0], want[1], want[2], want[3], want[4],
                      want[5], want[6], want[7]));
        for (int f = 0; f < 8; f++) begin
          if (int'(record[16*f +: 16]) != want[f]) begin
            errors++;
            if (errors < 20) $display("gate %0d trip %0d field %0d: got %04h, expected %04h", gates, t + 1, f,
                                      record[16*f +: 16], want[f]);
          end
        end
      end
      gates++;
    end

    if (gates == 0) $fatal(1, "FAIL: no moments vectors");
    if (errors != 0) $fatal(1, "FAIL: %0d field mismatches in %0d gates", errors, gates);
    $display("PASS moments: %0d gates, both trips, %0d cycles per gate at most", gates, longest);
    $finish;
  end

endmodule
