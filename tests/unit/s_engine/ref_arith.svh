// ============================================================================
// ref_arith.svh : behavioural block arithmetic for reference units
// ============================================================================

// ----------------------------------------------------------------------------
// Rounding, alignment, saturation
// ----------------------------------------------------------------------------

function automatic longint round_shift(input longint value, input int shift);
  if (shift <= 0) return value;
  return (value + (64'sd1 <<< (shift - 1))) >>> shift;
endfunction

function automatic longint shift_by(input longint value, input int shift);
  return shift >= 0 ? value <<< shift : round_shift(value, -shift);
endfunction

function automatic longint align_by(input longint value, input int shift);
  if (shift > 62) return 0;
  return round_shift(value, shift);
endfunction

function automatic longint clip(input longint value, input longint limit);
  if (value > limit) return limit;
  if (value < -limit) return -limit;
  return value;
endfunction

function automatic int bit_length(input longint value);
  longint magnitude = value < 0 ? -value : value;
  int     length = 0;
  while (magnitude != 0) begin
    magnitude >>= 1;
    length++;
  end
  return length;
endfunction

function automatic longint field_of(input logic [84:0] word, input int index);
  logic [19:0] raw = word[60 - 20 * index +: 20];
  return longint'(signed'(raw));
endfunction

function automatic logic [84:0] word_of(input longint value [4]);
  logic [84:0] word = '0;
  int          length = 0;
  for (int f = 0; f < 4; f++) begin
    word[60 - 20 * f +: 20] = 20'(value[f]);
    if (bit_length(value[f]) > length) length = bit_length(value[f]);
  end
  word[84:80] = 5'(length);
  return word;
endfunction

function automatic int bit_reverse(input int index);
  int result = 0;
  for (int i = 0; i < 6; i++) result |= ((index >> i) & 1) << (5 - i);
  return result;
endfunction

// ----------------------------------------------------------------------------
// Tables
// ----------------------------------------------------------------------------

logic [35:0] twiddle_table [64];
logic [17:0] sine_table [1024];

initial begin
  $readmemh("rtl/tables/s_twiddle.hex", twiddle_table);
  $readmemh("rtl/tables/fe_qsin.hex", sine_table);
end

// ----------------------------------------------------------------------------
// 64-point transform, radix 2^2, bit-reversed output
// ----------------------------------------------------------------------------

function automatic void transform(inout longint re [64], inout longint im [64]);
  int     pair_round [3] = '{3, 2, 0};
  int     quarter_order [4] = '{0, 2, 1, 3};
  longint x_re [4], x_im [4], y_re [4], y_im [4];
  longint a_re [4], a_im [4], c, s, t_re, t_im;
  for (int pair = 0; pair < 3; pair++) begin
    int size = 64 >> (2 * pair);
    int quarter = size / 4;
    for (int base = 0; base < 64; base += size)
      for (int n = 0; n < quarter; n++) begin
        for (int q = 0; q < 4; q++) begin
          x_re[q] = re[base + q * quarter + n];
          x_im[q] = im[base + q * quarter + n];
        end
        a_re[0] = x_re[0] + x_re[2];  a_im[0] = x_im[0] + x_im[2];
        a_re[2] = x_re[0] - x_re[2];  a_im[2] = x_im[0] - x_im[2];
        a_re[1] = x_re[1] + x_re[3];  a_im[1] = x_im[1] + x_im[3];
        a_re[3] = x_re[1] - x_re[3];  a_im[3] = x_im[1] - x_im[3];
        y_re[0] = a_re[0] + a_re[1];  y_im[0] = a_im[0] + a_im[1];
        y_re[1] = a_re[0] - a_re[1];  y_im[1] = a_im[0] - a_im[1];
        y_re[2] = a_re[2] + a_im[3];  y_im[2] = a_im[2] - a_re[3];
        y_re[3] = a_re[2] - a_im[3];  y_im[3] = a_im[2] + a_re[3];
        for (int q = 0; q < 4; q++) begin
          y_re[q] = round_shift(y_re[q], pair_round[pair]);
          y_im[q] = round_shift(y_im[q], pair_round[pair]);
          if (pair < 2) begin
            int exponent = (quarter_order[q] * n) << (2 * pair);
            c    = longint'(signed'(twiddle_table[exponent][35:18]));
            s    = longint'(signed'(twiddle_table[exponent][17:0]));
            t_re = round_shift(y_re[q] * c - y_im[q] * s, 16);
            t_im = round_shift(y_re[q] * s + y_im[q] * c, 16);
            y_re[q] = t_re;
            y_im[q] = t_im;
          end
          re[base + q * quarter + n] = y_re[q];
          im[base + q * quarter + n] = y_im[q];
        end
      end
  end
endfunction

// ----------------------------------------------------------------------------
// Rotation into a trip's frame
// ----------------------------------------------------------------------------

function automatic void sine_cosine(input logic [31:0] phase, output longint sine, output longint cosine);
  int     index = int'(phase[29:20]);
  longint direct = longint'(signed'(sine_table[index]));
  longint mirror = longint'(signed'(sine_table[1023 - index]));
  longint s0, c0, offset, d;
  case (phase[31:30])
    2'd0: begin s0 = direct;  c0 = mirror;  end
    2'd1: begin s0 = mirror;  c0 = -direct; end
    2'd2: begin s0 = -direct; c0 = -mirror; end
    default: begin s0 = -mirror; c0 = direct; end
  endcase
  offset = longint'(phase[19:2]) - (64'sd1 <<< 17);
  d      = (offset * 201 + 128) >>> 8;
  sine   = clip(s0 + ((d * c0 + (64'sd1 <<< 26)) >>> 27), 131071);
  cosine = clip(c0 - ((d * s0 + (64'sd1 <<< 26)) >>> 27), 131071);
endfunction

function automatic void rotate(inout longint re, inout longint im, input logic [15:0] code, input bit to_trip_2);
  logic [31:0] phase = to_trip_2 ? {16'(-code), 16'd0} : {code, 16'd0};
  longint      sine, cosine, out_re, out_im;
  sine_cosine(phase, sine, cosine);
  out_re = clip((re * cosine + im * sine + (64'sd1 <<< 16)) >>> 17, 131071);
  out_im = clip((im * cosine - re * sine + (64'sd1 <<< 16)) >>> 17, 131071);
  re = out_re;
  im = out_im;
endfunction
