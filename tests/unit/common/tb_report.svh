// ============================================================================
// tb_report.svh : check counters and final report for testbenches
// ============================================================================

int unsigned checks_passed = 0;
int unsigned checks_failed = 0;
int unsigned failure_limit = 20;

function automatic void check(input bit ok, input string what);
  if (ok) begin
    checks_passed++;
  end else begin
    checks_failed++;
    if (checks_failed <= failure_limit)
      $display("FAIL %s", what);
    else if (checks_failed == failure_limit + 1)
      $display("FAIL further failures not printed");
  end
endfunction

// A run that checked nothing is a failure, so a missing vector set or an
// empty file never reads as a pass.
task automatic finish_report();
  if (checks_passed + checks_failed == 0) begin
    $display("FAIL no check was run");
    checks_failed++;
  end
  $display("%0d passed, %0d failed", checks_passed, checks_failed);
  if (checks_failed != 0)
    $fatal(1, "testbench failed");
  $finish(0);
endtask

function automatic int open_input(input string path);
  int fd;
  fd = $fopen(path, "r");
  if (fd == 0) begin
    $display("FAIL cannot open %s", path);
    checks_failed++;
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    $fatal(1, "missing input file");
  end
  return fd;
endfunction

// Skip comment lines that start with '#'
function automatic void skip_comments(input int fd);
  int c;
  forever begin
    c = $fgetc(fd);
    if (c == "#") begin
      while (c != "\n" && c != -1) c = $fgetc(fd);
    end else if (c == "\n" || c == " " || c == "\r") begin
    end else begin
      if (c != -1) void'($ungetc(c, fd));
      return;
    end
  end
endfunction
