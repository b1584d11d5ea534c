// ============================================================================
// tb_fe_front_end.sv : stimulus replay of the whole front end
// ============================================================================

module tb_fe_front_end;
  import rsp_pkg::*;

  logic sample_clk = 1'b0;
  always #5 sample_clk = ~sample_clk;

  logic             rst_sample, adc_h_good, adc_v_good, adc_b_good;
  logic [13:0]      adc_h_sample, adc_v_sample, adc_b_sample;
  logic             pulse_trigger, dwell_start, coef_write, coef_filter;
  sample_settings_t settings;
  logic [15:0]      azimuth, elevation;
  logic [7:0]       coef_address;
  logic [17:0]      coef_data;
  logic             rc_valid, status_burst_valid, status_pulse_cut;
  logic [37:0]      rc_word;
  logic [31:0]      status_increment;
  logic [15:0]      status_burst_phase, status_burst_freq;

  rsp_front_end #(
    .SINE_FILE    (`SINE_FILE),
    .LOWPASS_FILE (`LOWPASS_FILE),
    .ATAN_FILE    (`ATAN_FILE)
  ) dut (.*);

  int   in_file, out_file, count, cycle;
  logic [139:0] v_settings;
  int   v_rst, v_h, v_v, v_b, v_good, v_trig, v_ds, v_az, v_el, v_cw, v_cf, v_ca, v_cd;

  initial begin
    in_file  = $fopen(`STIMULUS, "r");
    out_file = $fopen(`RESPONSE, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "cannot open stimulus or response");
    cycle = 0;
    forever begin
      count = $fscanf(in_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      v_rst, v_h, v_v, v_b, v_good, v_trig, v_ds, v_settings, v_az, v_el,
                      v_cw, v_cf, v_ca, v_cd);
      if (count != 14) break;
      rst_sample    = v_rst[0];
      adc_h_sample  = 14'(v_h);
      adc_v_sample  = 14'(v_v);
      adc_b_sample  = 14'(v_b);
      adc_h_good    = v_good[0];
      adc_v_good    = v_good[1];
      adc_b_good    = v_good[2];
      pulse_trigger = v_trig[0];
      dwell_start   = v_ds[0];
      settings      = v_settings;
      azimuth       = 16'(v_az);
      elevation     = 16'(v_el);
      coef_write    = v_cw[0];
      coef_filter   = v_cf[0];
      coef_address  = 8'(v_ca);
      coef_data     = 18'(v_cd);
      @(posedge sample_clk);
      #1;
      cycle++;
      if (rc_valid)         $fwrite(out_file, "W %0d %h\n", cycle, rc_word);
      if (status_pulse_cut) $fwrite(out_file, "C %0d\n", cycle);
`ifdef DUMP_INTERNAL
      if (dut.ddc_h.lp_valid) $fwrite(out_file, "L %0d %0d %0d\n", cycle, dut.ddc_h.lp_i, dut.ddc_h.lp_q);
      if (dut.gate_h_valid) $fwrite(out_file, "G %0d %0d %0d\n", cycle, dut.gate_h_i, dut.gate_h_q);
      if (dut.burst_done)   $fwrite(out_file, "B %0d %h\n", cycle, dut.burst_phase);
`endif
    end
    $fclose(out_file);
    $finish;
  end

endmodule
