// ============================================================================
// tb_fe_cordic.sv : CORDIC vectors from a file
// ============================================================================

module tb_fe_cordic;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               rst, start, done;
  logic signed [47:0] x_in, y_in;
  logic [15:0]        phase;

  rsp_cordic #(.ATAN_FILE(`ATAN_FILE)) dut (.*);

  int     in_file, out_file, count;
  longint x_value, y_value;

  initial begin
    in_file  = $fopen(`STIMULUS, "r");
    out_file = $fopen(`RESPONSE, "w");
    if (in_file == 0 || out_file == 0) $fatal(1, "cannot open stimulus or response");
    rst   = 1'b1;
    start = 1'b0;
    repeat (3) @(posedge clk);
    rst = 1'b0;
    forever begin
      count = $fscanf(in_file, "%d %d\n", x_value, y_value);
      if (count != 2) break;
      @(negedge clk);
      x_in  = 48'(x_value);
      y_in  = 48'(y_value);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      while (!done) @(negedge clk);
      $fwrite(out_file, "%0d\n", phase);
    end
    $fclose(out_file);
    $finish;
  end

endmodule
