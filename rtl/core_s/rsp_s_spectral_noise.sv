// ============================================================================
// rsp_s_spectral_noise.sv : receiver noise per bin at a block exponent
// ============================================================================

// N = r(noise_h * G, 26 + 2e) + r(noise_v * G, 26 + 2e), a left shift when
// 26 + 2e < 0, saturated at 2**56 - 1. The shift runs one bit a cycle, so
// no wide barrel shifter lies between the exponent and the result.
module rsp_s_spectral_noise (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [39:0]       product_h,
  input  logic [39:0]       product_v,
  input  logic signed [7:0] exponent,
  output logic              done,
  output logic [55:0]       noise
);

  logic [57:0]       value [2];
  logic [1:0]        saturated;
  logic signed [9:0] remaining;
  logic              running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        value[0]  <= 58'(product_h);
        value[1]  <= 58'(product_v);
        saturated <= '0;
        remaining <= 10'sd26 + 10'(exponent) + 10'(exponent);
        running   <= 1'b1;
      end else if (running) begin
        if (remaining > 10'sd1) begin
          // right shift, all but the last bit
          for (int p = 0; p < 2; p++) value[p] <= value[p] >> 1;
          remaining <= remaining - 1'b1;
        end else if (remaining == 10'sd1) begin
          // last bit rounded half up
          for (int p = 0; p < 2; p++) value[p] <= (value[p] + 58'd1) >> 1;
          remaining <= '0;
        end else if (remaining < 10'sd0) begin
          for (int p = 0; p < 2; p++) begin
            if (value[p][55]) saturated[p] <= 1'b1;
            value[p] <= {value[p][56:0], 1'b0};
          end
          remaining <= remaining + 1'b1;
        end else begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  logic [56:0] sum;

  assign sum   = 57'(value[0][55:0]) + 57'(value[1][55:0]);
  assign noise = (saturated != '0 || value[0][57:56] != '0 || value[1][57:56] != '0 || sum[56]) ? {56{1'b1}}
                                                                                                 : sum[55:0];

endmodule
