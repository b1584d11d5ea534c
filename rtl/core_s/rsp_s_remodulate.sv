// ============================================================================
// rsp_s_remodulate.sv : block shift and rotation into the other trip
// ============================================================================

module rsp_s_remodulate #(
  parameter QSIN_FILE = "rtl/tables/fe_qsin.hex"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [5:0]         in_pulse,
  input  logic signed [23:0] in_re,
  input  logic signed [23:0] in_im,
  input  logic signed [5:0]  in_shift,
  input  logic [15:0]        in_difference,
  input  logic               in_to_trip_2,
  input  logic [6:0]         in_pulses,
  output logic               out_valid,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  // sine and cosine 10, products 1, sums 1, rounding 1
  localparam int LATENCY = 13;
  localparam int SINCOS  = 10;

  // ==========================================================================
  // Block shift and angle, trip 2 = trip 1 * exp(+j*d)
  // ==========================================================================

  logic signed [17:0] re_1, im_1;
  logic [15:0]        angle_code;

  function automatic logic signed [17:0] shift_value(input logic signed [23:0] value,
                                                     input logic signed [5:0] shift);
    logic signed [47:0] wide;
    wide = 48'(value);
    if (shift >= 0) return 18'(wide <<< shift);
    return 18'((wide + (48'sd1 <<< (-shift - 6'sd1))) >>> (-shift));
  endfunction

  assign angle_code = in_to_trip_2 ? 16'(-in_difference) : in_difference;

  always_ff @(posedge clk) begin
    re_1 <= shift_value(in_re, in_shift);
    im_1 <= shift_value(in_im, in_shift);
  end

  logic signed [17:0] sin_value, cos_value;

  rsp_sincos #(.TABLE_FILE(QSIN_FILE)) sincos (
    .clk, .phase({angle_code, 16'd0}), .sin_out(sin_value), .cos_out(cos_value)
  );

  // samples wait for their sine and cosine
  logic signed [17:0] re_wait [SINCOS];
  logic signed [17:0] im_wait [SINCOS];
  logic [SINCOS-1:0]  live_wait;

  always_ff @(posedge clk) begin
    re_wait[0] <= re_1;
    im_wait[0] <= im_1;
    for (int i = 1; i < SINCOS; i++) begin
      re_wait[i] <= re_wait[i-1];
      im_wait[i] <= im_wait[i-1];
    end
    live_wait <= {live_wait[SINCOS-2:0], 7'(in_pulse) < in_pulses};
  end

  // ==========================================================================
  // Rotation by exp(-j*angle), as in recoherence
  // ==========================================================================

  logic signed [17:0] gate_re, gate_im;
  logic signed [35:0] re_cos, im_sin, im_cos, re_sin;
  logic signed [36:0] sum_re, sum_im;
  logic               live_12, live_13;

  assign gate_re = re_wait[SINCOS-2];
  assign gate_im = im_wait[SINCOS-2];

  function automatic logic signed [17:0] saturate18(input logic signed [36:0] value);
    if (value > 37'sd131071)  return 18'sd131071;
    if (value < -37'sd131071) return -18'sd131071;
    return 18'(value);
  endfunction

  always_ff @(posedge clk) begin
    re_cos  <= gate_re * cos_value;
    im_sin  <= gate_im * sin_value;
    im_cos  <= gate_im * cos_value;
    re_sin  <= gate_re * sin_value;
    live_12 <= live_wait[SINCOS-1];

    sum_re  <= 37'(re_cos) + 37'(im_sin) + 37'sd65536;
    sum_im  <= 37'(im_cos) - 37'(re_sin) + 37'sd65536;
    live_13 <= live_12;

    out_re <= live_13 ? saturate18(sum_re >>> 17) : '0;
    out_im <= live_13 ? saturate18(sum_im >>> 17) : '0;
  end

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
