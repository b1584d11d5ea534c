// ============================================================================
// tb_fe_saturate.sv : symmetric saturation against a plain clamp
// ============================================================================

module tb_fe_saturate;
  import rsp_fe_pkg::*;

  function automatic longint clamp(input longint x, input longint limit);
    if (x > limit)  return limit;
    if (x < -limit) return -limit;
    return x;
  endfunction

  longint x, errors, checked;
  longint points [12];

  initial begin
    errors  = 0;
    checked = 0;
    points  = '{0, 65535, -65535, 65536, -65536, 131071, -131071, 131072, -131072,
                1 << 30, -(1 << 30), (1 << 46) - 1};
    foreach (points[p]) begin
      for (longint d = -3; d <= 3; d++) begin
        for (int sign = 0; sign < 2; sign++) begin
          x = sign ? -(points[p] + d) : points[p] + d;
          checked++;
          if (longint'(sat18(48'(x))) != clamp(x, 131071)) begin
            errors++;
            $display("sat18(%0d) = %0d", x, sat18(48'(x)));
          end
          if (longint'(sat17(48'(x))) != clamp(x, 65535)) begin
            errors++;
            $display("sat17(%0d) = %0d", x, sat17(48'(x)));
          end
        end
      end
    end
    if (errors == 0 && checked > 0) $display("PASS saturate %0d values", checked);
    else                            $display("FAIL saturate %0d errors", errors);
    $finish;
  end

endmodule
