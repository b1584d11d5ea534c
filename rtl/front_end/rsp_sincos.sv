// ============================================================================
// rsp_sincos.sv : quarter-wave sine and cosine, first-order corrected
// ============================================================================

module rsp_sincos
  import rsp_fe_pkg::*;
#(
  parameter TABLE_FILE = "rtl/tables/fe_qsin.hex"
) (
  input  logic               clk,
  input  logic [31:0]        phase,
  output logic signed [17:0] sin_out,
  output logic signed [17:0] cos_out
);

  // Latency from phase to sin_out and cos_out is 10 cycles

  // ==========================================================================
  // Quarter-wave table, one EBR read on both ports
  // ==========================================================================

  logic [17:0] qsin [0:1023];

  initial $readmemh(TABLE_FILE, qsin);

  logic [31:0] phase_r;
  logic [17:0] table_k, table_mirror;

  always_ff @(posedge clk) begin
    phase_r      <= phase;
    table_k      <= qsin[phase_r[29:20]];
    table_mirror <= qsin[~phase_r[29:20]];
  end

  // ==========================================================================
  // Step offset, d = (e * 201 + 2**7) >> 8
  // ==========================================================================

  logic signed [17:0] offset;
  logic signed [26:0] offset_x192, offset_x9;
  logic signed [17:0] step_offset;
  logic [1:0]         quadrant_1, quadrant_2;

  assign offset = {~phase_r[19], phase_r[18:2]};

  always_ff @(posedge clk) begin
    offset_x192 <= (27'(offset) <<< 7) + (27'(offset) <<< 6);
    offset_x9   <= (27'(offset) <<< 3) + 27'(offset) + 27'sd128;
    quadrant_1  <= phase_r[31:30];
  end

  logic signed [26:0] offset_sum;
  assign offset_sum = offset_x192 + offset_x9;

  logic [17:0] table_k_r, table_mirror_r;

  always_ff @(posedge clk) begin
    step_offset    <= offset_sum[25:8];
    table_k_r      <= table_k;
    table_mirror_r <= table_mirror;
    quadrant_2     <= quadrant_1;
  end

  // ==========================================================================
  // Quadrant fold
  // ==========================================================================

  logic signed [17:0] sin_table, cos_table, step_offset_r;

  always_ff @(posedge clk) begin
    step_offset_r <= step_offset;
    case (quadrant_2)
      2'd0: begin
        sin_table <=  $signed(table_k_r);
        cos_table <=  $signed(table_mirror_r);
      end
      2'd1: begin
        sin_table <=  $signed(table_mirror_r);
        cos_table <= -$signed(table_k_r);
      end
      2'd2: begin
        sin_table <= -$signed(table_k_r);
        cos_table <= -$signed(table_mirror_r);
      end
      default: begin
        sin_table <= -$signed(table_mirror_r);
        cos_table <=  $signed(table_k_r);
      end
    endcase
  end

  // ==========================================================================
  // Correction products
  // ==========================================================================

  logic signed [35:0] sin_product, cos_product;
  logic signed [17:0] sin_wait [4], cos_wait [4];

  rsp_mult sin_mult (.clk(clk), .a(step_offset_r), .b(cos_table), .product(sin_product));
  rsp_mult cos_mult (.clk(clk), .a(step_offset_r), .b(sin_table), .product(cos_product));

  always_ff @(posedge clk) begin
    sin_wait[0] <= sin_table;
    cos_wait[0] <= cos_table;
    for (int n = 1; n < 4; n++) begin
      sin_wait[n] <= sin_wait[n-1];
      cos_wait[n] <= cos_wait[n-1];
    end
  end

  logic signed [35:0] sin_rounded, cos_rounded;
  logic signed [8:0]  sin_correction, cos_correction;
  logic signed [17:0] sin_base, cos_base;

  assign sin_rounded = sin_product + 36'sd67108864;
  assign cos_rounded = cos_product + 36'sd67108864;

  always_ff @(posedge clk) begin
    sin_correction <= sin_rounded[35:27];
    cos_correction <= cos_rounded[35:27];
    sin_base       <= sin_wait[3];
    cos_base       <= cos_wait[3];
  end

  // ==========================================================================
  // Sum and saturation
  // ==========================================================================

  always_ff @(posedge clk) begin
    sin_out <= sat18(48'(sin_base) + 48'(sin_correction));
    cos_out <= sat18(48'(cos_base) - 48'(cos_correction));
  end

endmodule
