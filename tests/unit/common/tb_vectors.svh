// ============================================================================
// tb_vectors.svh : hexadecimal vector files
// ============================================================================

typedef logic [255:0] vector_t;

// Reads one value per line, skipping '//' comment lines and blank lines. A
// missing or empty file, or a line that is not hexadecimal, ends the run as
// a failure.
function automatic void read_vectors(input string path, ref vector_t values[$]);
  int      fd, line_number, parsed;
  string   line;
  vector_t value;
  values.delete();
  fd = open_input(path);
  line_number = 0;
  while ($fgets(line, fd) > 0) begin
    line_number++;
    if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
    if (line == "\n" || line == "") continue;
    parsed = $sscanf(line, "%h", value);
    if (parsed != 1) begin
      $display("FAIL %s line %0d is not hexadecimal: %s", path, line_number, line);
      checks_failed++;
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $fatal(1, "bad vector file");
    end
    values.push_back(value);
  end
  $fclose(fd);
  if (values.size() == 0) begin
    $display("FAIL %s holds no vector", path);
    checks_failed++;
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    $fatal(1, "empty vector file");
  end
endfunction

// Sparse file: '@' lines set the index of the next value, every index not
// listed holds the fill value, and size is the total count
function automatic void read_sparse(input string path, input int size, input vector_t fill,
                                    ref vector_t values[]);
  int      fd, line_number, parsed, index;
  string   line;
  vector_t value;
  values = new[size];
  foreach (values[n]) values[n] = fill;
  fd = open_input(path);
  line_number = 0;
  index = 0;
  while ($fgets(line, fd) > 0) begin
    line_number++;
    if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
    if (line == "\n" || line == "") continue;
    if (line.substr(0, 0) == "@") begin
      parsed = $sscanf(line.substr(1, line.len() - 1), "%h", value);
      index = int'(value);
    end else begin
      parsed = $sscanf(line, "%h", value);
      if (parsed == 1 && index < size) values[index] = value;
      index++;
    end
    if (parsed != 1 || index > size) begin
      $display("FAIL %s line %0d is not hexadecimal or lies past %0d values: %s", path, line_number,
               size, line);
      checks_failed++;
      $display("%0d passed, %0d failed", checks_passed, checks_failed);
      $fatal(1, "bad vector file");
    end
  end
  $fclose(fd);
endfunction

// Sign extension of a w-bit field read from a file
function automatic longint signed_field(input vector_t value, input int width);
  longint result = longint'(value[63:0] & ((64'd1 << width) - 1));
  if (value[width-1]) result = result - (longint'(1) << width);
  return result;
endfunction
