// ============================================================================
// rsp_s_lane_rotate.sv : rotation of H and V by one phase difference
// ============================================================================

module rsp_s_lane_rotate #(
  parameter QSIN_FILE = "rtl/tables/fe_qsin.hex"
) (
  input  logic               clk,
  input  logic [15:0]        angle,
  input  logic               in_live,
  input  logic signed [17:0] in_re [2],
  input  logic signed [17:0] in_im [2],
  output logic signed [17:0] out_re [2],
  output logic signed [17:0] out_im [2]
);

  logic signed [17:0] sin_value, cos_value;

  // The angle leads its samples by the ten cycles of the sine and cosine.
  rsp_sincos #(.TABLE_FILE(QSIN_FILE)) sincos (
    .clk, .phase({angle, 16'd0}), .sin_out(sin_value), .cos_out(cos_value)
  );

  logic [3:0] live_wait;

  always_ff @(posedge clk) live_wait <= {live_wait[2:0], in_live};

  // r(sum, 17) as the bits above 16 plus one, halved, then held to 18 bits
  function automatic logic signed [17:0] rounded18(input logic signed [20:0] high);
    logic signed [19:0] value;
    value = 20'((high + 21'sd1) >>> 1);
    if (!value[19] && value[19:17] != 3'b000) return 18'sd131071;
    if (value[19] && (value[19:17] != 3'b111 || value[16:0] == '0)) return -18'sd131071;
    return 18'(value);
  endfunction

  // ==========================================================================
  // Rotation by exp(-j*angle), per polarization
  // ==========================================================================

  for (genvar pol = 0; pol < 2; pol++) begin : g_pol
    logic signed [35:0] re_cos, im_sin, im_cos, re_sin;
    logic signed [36:0] sum_re, sum_im;
    logic               unused_low;
    logic               live_sum;

    rsp_mult re_cos_mult (.clk, .a(in_re[pol]), .b(cos_value), .product(re_cos));
    rsp_mult im_sin_mult (.clk, .a(in_im[pol]), .b(sin_value), .product(im_sin));
    rsp_mult im_cos_mult (.clk, .a(in_im[pol]), .b(cos_value), .product(im_cos));
    rsp_mult re_sin_mult (.clk, .a(in_re[pol]), .b(sin_value), .product(re_sin));

    always_ff @(posedge clk) begin
      sum_re   <= 37'(re_cos) + 37'(im_sin);
      sum_im   <= 37'(im_cos) - 37'(re_sin);
      live_sum <= live_wait[3];

      out_re[pol] <= live_sum ? rounded18(sum_re[36:16]) : '0;
      out_im[pol] <= live_sum ? rounded18(sum_im[36:16]) : '0;
    end

    assign unused_low = ^{sum_re[15:0], sum_im[15:0]};
  end

endmodule
