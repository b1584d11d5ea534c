// ============================================================================
// shell_spi_master.sv : SPI mode 0 frame master
// ============================================================================

module shell_spi_master #(
  parameter int SELECTS = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [5:0]         frame_bits,
  input  logic [7:0]         half_period,
  input  logic [SELECTS-1:0] select,
  input  logic               keep_select,
  input  logic [31:0]        write_data,
  output logic               busy,
  output logic               done,
  output logic [31:0]        read_data,

  output logic               sclk,
  output logic               mosi,
  input  logic               miso,
  output logic [SELECTS-1:0] cs_n = '1
);

  logic        miso_seen;
  logic [31:0] shifter;
  logic [5:0]  bits_left;
  logic [7:0]  timer;
  logic [7:0]  period;
  logic        phase_high;
  logic        keep;

  shell_sync u_miso_sync (
    .clk (clk),
    .rst (rst),
    .d   (miso),
    .q   (miso_seen)
  );

  // A half period below 3 cycles would sample MISO before the slave has
  // driven it through the synchronizer, so it is raised to 3.
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      busy       <= 1'b0;
      sclk       <= 1'b0;
      mosi       <= 1'b0;
      cs_n       <= '1;
      keep       <= 1'b0;
      shifter    <= '0;
      bits_left  <= '0;
      timer      <= '0;
      period     <= 8'd3;
      phase_high <= 1'b0;
      read_data  <= '0;
    end else if (!busy) begin
      sclk <= 1'b0;
      if (!keep_select) cs_n <= '1;
      if (start && frame_bits != '0) begin
        busy       <= 1'b1;
        cs_n       <= ~select;
        keep       <= keep_select;
        shifter    <= write_data << 1;
        mosi       <= write_data[31];
        bits_left  <= frame_bits > 6'd32 ? 6'd32 : frame_bits;
        period     <= half_period < 8'd3 ? 8'd3 : half_period;
        timer      <= '0;
        phase_high <= 1'b0;
        read_data  <= '0;
      end
    end else begin
      timer <= timer + 1'b1;
      if (timer == period - 1'b1) begin
        timer <= '0;
        if (bits_left == '0) begin
          busy <= 1'b0;
          done <= 1'b1;
          if (!keep) cs_n <= '1;
        end else if (!phase_high) begin
          sclk       <= 1'b1;
          phase_high <= 1'b1;
        end else begin
          sclk       <= 1'b0;
          phase_high <= 1'b0;
          read_data  <= {read_data[30:0], miso_seen};
          mosi       <= shifter[31];
          shifter    <= shifter << 1;
          bits_left  <= bits_left - 1'b1;
        end
      end
    end
  end

endmodule
