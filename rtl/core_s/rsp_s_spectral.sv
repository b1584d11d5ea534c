// ============================================================================
// rsp_s_spectral.sv : spectral block engine of variant S
// ============================================================================

module rsp_s_spectral #(
  parameter int CONTEXTS      = 8,
  parameter     TWIDDLE_FILE  = "rtl/tables/s_twiddle.hex",
  parameter     QSIN_FILE     = "rtl/tables/fe_qsin.hex",
  parameter     LOG_FILE      = "rtl/tables/s_log2.hex",
  parameter     RECT_FILE     = "rtl/tables/s_window_rect.hex",
  parameter     HAMMING_FILE  = "rtl/tables/s_window_hamming.hex",
  parameter     BLACKMAN_FILE = "rtl/tables/s_window_blackman.hex"
) (
  input  logic         clk,
  input  logic         rst,

  // gate from the intake
  input  logic         start,
  input  logic [3:0]   tag,
  input  logic         bank,
  input  logic         header_bank,
  input  logic [5:0]   length_m1,
  input  logic [67:0]  peaks,
  input  logic [351:0] settings,

  // gate buffers and header store of rsp_s_input
  output logic [7:0]   h_read_address,
  input  logic [35:0]  h_read_data,
  output logic [7:0]   v_read_address,
  input  logic [35:0]  v_read_data,
  output logic [6:0]   header_read_address,
  input  logic [33:0]  header_read_data,

  // final spectra and refit loads
  output logic         final_valid,
  output logic [3:0]   final_tag,
  output logic         final_trip,
  output logic [5:0]   final_bin,
  output logic [79:0]  final_data,
  output logic         load_valid,
  output logic [47:0]  load_h,
  output logic [47:0]  load_v,

  // decisions of a gate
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

  // The sequencer reserves the banks with the lane's write delay, so the two
  // must be equal.
  localparam int LANE_WRITE_DELAY = 109;

  // ==========================================================================
  // Sequencer to units
  // ==========================================================================

  // lane issue
  logic               lane_issue_valid, lane_issue_ready;
  logic [2:0]         lane_context;
  logic [1:0]         lane_kind;
  logic               lane_inverse, lane_trip;
  logic [5:0]         lane_length_m1;
  logic [3:0]         lane_a_bank, lane_b_bank, lane_write_bank, lane_dot_bank;
  logic signed [5:0]  lane_a_shift, lane_b_shift, lane_dot_shift;
  logic [63:0]        lane_a_mask, lane_out_mask, lane_final_keep;
  logic               lane_a_live, lane_a_zero, lane_b_zero;
  logic [6:0]         lane_a_align, lane_b_align;
  logic               lane_write_on, lane_power_on, lane_dot_on, lane_final_on, lane_final_trip;
  logic [1:0]         lane_power_row;
  logic [47:0]        lane_final_noise_h, lane_final_noise_v;
  logic [3:0]         lane_tag;
  logic               lane_done;
  logic [2:0]         lane_done_context;
  logic [4:0]         lane_done_length;
  logic signed [47:0] lane_done_dot_h, lane_done_dot_v;

  // vector issue
  logic               vector_issue_valid, vector_issue_ready;
  logic [2:0]         vector_context;
  logic [1:0]         vector_kind, vector_window;
  logic               vector_trip, vector_gate_bank;
  logic [5:0]         vector_length_m1;
  logic [4:0]         vector_window_shift;
  logic [3:0]         vector_a_bank, vector_b_bank, vector_write_bank;
  logic signed [5:0]  vector_a_shift, vector_b_shift;
  logic               vector_a_zero, vector_b_zero, vector_subtract, vector_dot_on;
  logic [17:0]        vector_scale_h, vector_scale_v;
  logic [6:0]         vector_row_align_h, vector_row_align_v, vector_a_align, vector_b_align;
  logic [63:0]        vector_mask;
  logic               vector_done;
  logic [2:0]         vector_done_context;
  logic [4:0]         vector_done_length;
  logic signed [47:0] vector_done_dot_h, vector_done_dot_v;
  logic [23:0]        vector_done_energy_q16, vector_done_lag_q16;

  // ratio
  logic               ratio_start, ratio_done;
  logic signed [47:0] ratio_numerator_h, ratio_numerator_v, ratio_denominator_h, ratio_denominator_v;
  logic signed [9:0]  ratio_numerator_exponent, ratio_denominator_exponent;
  logic [17:0]        ratio_q_h, ratio_q_v;
  logic signed [9:0]  ratio_x_h, ratio_x_v;

  // decision tasks and views
  logic               task_valid, task_ready, task_trip;
  logic [2:0]         task_context, task_kind;
  logic [351:0]       task_settings;
  logic [7:0]         task_exponent, task_exponent_2;
  logic [23:0]        task_energy_q16;
  logic               decision_done;
  logic [2:0]         decision_done_context, view_context;
  logic [1:0]         view_window;
  logic               view_trip_a;
  logic [63:0]        view_early, view_notch_1, view_notch_2, view_band_1, view_band_2;
  logic [63:0]        view_region_a, view_region_b, view_keep_1, view_keep_2;
  logic [47:0]        view_noise_h, view_noise_v;

  // phase differences and power rows
  logic [8:0]         difference_address;
  logic [15:0]        difference_data;
  logic               power_valid;
  logic [10:0]        power_address;
  logic [41:0]        power_data;

  // ==========================================================================
  // Block store ports
  // ==========================================================================

  logic        lane_a_read_valid, lane_b_read_valid, lane_p_read_valid, lane_w_write_valid;
  logic [3:0]  lane_a_read_bank, lane_b_read_bank, lane_p_read_bank, lane_w_write_bank;
  logic [8:0]  lane_a_read_address, lane_b_read_address, lane_p_read_address, lane_w_write_address;
  logic [84:0] lane_a_read_data, lane_b_read_data, lane_p_read_data, lane_w_write_data;
  logic        vector_a_read_valid, vector_b_read_valid, vector_w_write_valid;
  logic [3:0]  vector_a_read_bank, vector_b_read_bank, vector_w_write_bank;
  logic [8:0]  vector_a_read_address, vector_b_read_address, vector_w_write_address;
  logic [84:0] vector_a_read_data, vector_b_read_data, vector_w_write_data;

  // ==========================================================================
  // Units
  // ==========================================================================

  rsp_s_sequencer #(
    .CONTEXTS(CONTEXTS), .WRITE_DELAY(LANE_WRITE_DELAY)
  ) sequencer (
    .clk, .rst,
    .start, .tag, .bank, .header_bank, .length_m1, .peaks, .settings,
    .header_read_address, .header_read_data,
    .difference_address, .difference_data,
    .lane_issue_valid, .lane_issue_ready, .lane_context, .lane_kind, .lane_inverse, .lane_trip,
    .lane_length_m1, .lane_a_bank, .lane_a_shift, .lane_a_mask, .lane_a_live, .lane_a_zero,
    .lane_b_bank, .lane_b_shift, .lane_b_zero, .lane_a_align, .lane_b_align, .lane_out_mask,
    .lane_write_on, .lane_write_bank, .lane_power_on, .lane_power_row, .lane_dot_on, .lane_dot_bank,
    .lane_dot_shift, .lane_final_on, .lane_final_trip, .lane_final_keep, .lane_final_noise_h,
    .lane_final_noise_v, .lane_tag,
    .lane_done, .lane_done_context, .lane_done_length, .lane_done_dot_h, .lane_done_dot_v,
    .vector_issue_valid, .vector_issue_ready, .vector_context, .vector_kind, .vector_trip,
    .vector_gate_bank, .vector_window, .vector_length_m1, .vector_window_shift, .vector_a_bank,
    .vector_a_shift, .vector_a_zero, .vector_b_bank, .vector_b_shift, .vector_scale_h, .vector_scale_v,
    .vector_row_align_h, .vector_row_align_v, .vector_b_zero, .vector_a_align, .vector_b_align,
    .vector_subtract, .vector_mask, .vector_dot_on, .vector_write_bank,
    .vector_done, .vector_done_context, .vector_done_length, .vector_done_dot_h, .vector_done_dot_v,
    .vector_done_energy_q16, .vector_done_lag_q16,
    .ratio_start, .ratio_numerator_h, .ratio_numerator_v, .ratio_numerator_exponent,
    .ratio_denominator_h, .ratio_denominator_v, .ratio_denominator_exponent,
    .ratio_done, .ratio_q_h, .ratio_q_v, .ratio_x_h, .ratio_x_v,
    .task_valid, .task_ready, .task_context, .task_kind, .task_settings, .task_exponent,
    .task_exponent_2, .task_energy_q16, .task_trip, .decision_done, .decision_done_context,
    .view_context, .view_window, .view_trip_a, .view_early, .view_notch_1, .view_notch_2,
    .view_band_1, .view_band_2, .view_region_a, .view_region_b, .view_keep_1, .view_keep_2,
    .view_noise_h, .view_noise_v,
    .done, .done_tag, .overrun, .window_code, .first_trip, .notch_1, .notch_2, .band_1, .band_2,
    .region_1, .region_2, .noise_h_1, .noise_v_1, .noise_h_2, .noise_v_2, .exponent_1, .exponent_2,
    .energy_q16, .lag_q16
  );

  rsp_s_block_store store (
    .clk,
    .lane_a_read_valid, .lane_a_read_bank, .lane_a_read_address, .lane_a_read_data,
    .lane_b_read_valid, .lane_b_read_bank, .lane_b_read_address, .lane_b_read_data,
    .lane_p_read_valid, .lane_p_read_bank, .lane_p_read_address, .lane_p_read_data,
    .lane_w_write_valid, .lane_w_write_bank, .lane_w_write_address, .lane_w_write_data,
    .vector_a_read_valid, .vector_a_read_bank, .vector_a_read_address, .vector_a_read_data,
    .vector_b_read_valid, .vector_b_read_bank, .vector_b_read_address, .vector_b_read_data,
    .vector_w_write_valid, .vector_w_write_bank, .vector_w_write_address, .vector_w_write_data
  );

  rsp_s_lane #(
    .TWIDDLE_FILE(TWIDDLE_FILE), .QSIN_FILE(QSIN_FILE)
  ) lane (
    .clk, .rst,
    .issue_valid(lane_issue_valid), .issue_ready(lane_issue_ready), .issue_context(lane_context),
    .issue_kind(lane_kind), .issue_inverse(lane_inverse), .issue_trip(lane_trip),
    .issue_length_m1(lane_length_m1), .issue_a_bank(lane_a_bank), .issue_a_shift(lane_a_shift),
    .issue_a_mask(lane_a_mask), .issue_a_live(lane_a_live), .issue_a_zero(lane_a_zero),
    .issue_b_bank(lane_b_bank), .issue_b_shift(lane_b_shift), .issue_b_zero(lane_b_zero),
    .issue_a_align(lane_a_align), .issue_b_align(lane_b_align), .issue_out_mask(lane_out_mask),
    .issue_write_on(lane_write_on), .issue_write_bank(lane_write_bank), .issue_power_on(lane_power_on),
    .issue_power_row(lane_power_row), .issue_dot_on(lane_dot_on), .issue_dot_bank(lane_dot_bank),
    .issue_dot_shift(lane_dot_shift), .issue_final_on(lane_final_on), .issue_final_trip(lane_final_trip),
    .issue_final_keep(lane_final_keep), .issue_final_noise_h(lane_final_noise_h),
    .issue_final_noise_v(lane_final_noise_v), .issue_tag(lane_tag),
    .a_read_valid(lane_a_read_valid), .a_read_bank(lane_a_read_bank), .a_read_address(lane_a_read_address),
    .a_read_data(lane_a_read_data),
    .b_read_valid(lane_b_read_valid), .b_read_bank(lane_b_read_bank), .b_read_address(lane_b_read_address),
    .b_read_data(lane_b_read_data),
    .p_read_valid(lane_p_read_valid), .p_read_bank(lane_p_read_bank), .p_read_address(lane_p_read_address),
    .p_read_data(lane_p_read_data),
    .w_write_valid(lane_w_write_valid), .w_write_bank(lane_w_write_bank),
    .w_write_address(lane_w_write_address), .w_write_data(lane_w_write_data),
    .difference_address, .difference_data,
    .power_valid, .power_address, .power_data,
    .final_valid, .final_tag, .final_trip, .final_bin, .final_data,
    .load_valid, .load_h, .load_v,
    .done(lane_done), .done_context(lane_done_context), .done_length(lane_done_length),
    .done_dot_h(lane_done_dot_h), .done_dot_v(lane_done_dot_v)
  );

  rsp_s_vector #(
    .RECT_FILE(RECT_FILE), .HAMMING_FILE(HAMMING_FILE), .BLACKMAN_FILE(BLACKMAN_FILE)
  ) vector (
    .clk, .rst,
    .issue_valid(vector_issue_valid), .issue_ready(vector_issue_ready), .issue_context(vector_context),
    .issue_kind(vector_kind), .issue_trip(vector_trip), .issue_gate_bank(vector_gate_bank),
    .issue_window(vector_window), .issue_length_m1(vector_length_m1),
    .issue_window_shift(vector_window_shift), .issue_a_bank(vector_a_bank), .issue_a_shift(vector_a_shift),
    .issue_a_zero(vector_a_zero), .issue_b_bank(vector_b_bank), .issue_b_shift(vector_b_shift),
    .issue_scale_h(vector_scale_h), .issue_scale_v(vector_scale_v), .issue_row_align_h(vector_row_align_h),
    .issue_row_align_v(vector_row_align_v), .issue_b_zero(vector_b_zero), .issue_a_align(vector_a_align),
    .issue_b_align(vector_b_align), .issue_subtract(vector_subtract), .issue_mask(vector_mask),
    .issue_dot_on(vector_dot_on), .issue_write_bank(vector_write_bank),
    .a_read_valid(vector_a_read_valid), .a_read_bank(vector_a_read_bank),
    .a_read_address(vector_a_read_address), .a_read_data(vector_a_read_data),
    .b_read_valid(vector_b_read_valid), .b_read_bank(vector_b_read_bank),
    .b_read_address(vector_b_read_address), .b_read_data(vector_b_read_data),
    .w_write_valid(vector_w_write_valid), .w_write_bank(vector_w_write_bank),
    .w_write_address(vector_w_write_address), .w_write_data(vector_w_write_data),
    .h_read_address, .h_read_data, .v_read_address, .v_read_data,
    .done(vector_done), .done_context(vector_done_context), .done_length(vector_done_length),
    .done_dot_h(vector_done_dot_h), .done_dot_v(vector_done_dot_v),
    .done_energy_q16(vector_done_energy_q16), .done_lag_q16(vector_done_lag_q16)
  );

  rsp_s_ratio ratio (
    .clk, .rst,
    .start(ratio_start),
    .numerator_h(ratio_numerator_h), .numerator_v(ratio_numerator_v), .numerator_exp(ratio_numerator_exponent),
    .denominator_h(ratio_denominator_h), .denominator_v(ratio_denominator_v),
    .denominator_exp(ratio_denominator_exponent),
    .done(ratio_done), .q_h(ratio_q_h), .q_v(ratio_q_v), .x_h(ratio_x_h), .x_v(ratio_x_v)
  );

  rsp_s_decision #(
    .TWIDDLE_FILE(TWIDDLE_FILE), .LOG_FILE(LOG_FILE)
  ) decision (
    .clk, .rst,
    .power_valid, .power_address, .power_data,
    .task_valid, .task_ready, .task_context, .task_kind, .task_settings, .task_exponent,
    .task_exponent_2, .task_energy_q16, .task_trip,
    .done(decision_done), .done_context(decision_done_context),
    .view_context, .view_window, .view_trip_a, .view_early, .view_notch_1, .view_notch_2,
    .view_band_1, .view_band_2, .view_region_a, .view_region_b, .view_keep_1, .view_keep_2,
    .view_noise_h, .view_noise_v
  );

endmodule
