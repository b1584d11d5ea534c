// ============================================================================
// rsp_s_sqrt.sv : rounded square root, one bit per cycle
// ============================================================================

module rsp_s_sqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_start,
  input  logic [47:0] in_value,
  output logic        out_busy,
  output logic        out_done,
  output logic [24:0] out_root
);

  // isqrt(4x) by pairs of bits, 25 steps, then (root + 1) >> 1
  logic [49:0] operand;
  logic [26:0] remainder;
  logic [24:0] root;
  logic [4:0]  steps;
  logic [28:0] shifted;
  logic [28:0] trial;

  assign shifted = {remainder, operand[49:48]};
  assign trial   = {2'b00, root, 2'b01};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_busy <= 1'b0;
      out_done <= 1'b0;
      steps    <= '0;
    end else begin
      out_done <= 1'b0;
      if (in_start && !out_busy) begin
        operand   <= {in_value, 2'b00};
        remainder <= '0;
        root      <= '0;
        steps     <= 5'd25;
        out_busy  <= 1'b1;
      end else if (out_busy) begin
        if (steps != 0) begin
          operand   <= operand << 2;
          steps     <= steps - 1'b1;
          if (shifted >= trial) begin
            remainder <= 27'(shifted - trial);
            root      <= {root[23:0], 1'b1};
          end else begin
            remainder <= 27'(shifted);
            root      <= {root[23:0], 1'b0};
          end
        end else begin
          out_root <= 25'(({1'b0, root} + 26'd1) >> 1);
          out_done <= 1'b1;
          out_busy <= 1'b0;
        end
      end
    end
  end

endmodule
