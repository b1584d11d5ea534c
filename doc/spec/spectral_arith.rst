..
   ----------------------------------------------------------------------
   spectral_arith.rst : spectral-unit arithmetic primitives
   ----------------------------------------------------------------------

Spectral Arithmetic (Variant S)
===============================

The spectral and moments units are built from seven primitives: block
scaling with the window, a streaming 64-point transform, a divider, an
exponent, a logarithm, a square root and the arctangent. Each is defined
here bit for bit.
``model/rsp/arith.py`` implements them with the rounding function of the
word-format specification, and the RTL in ``rtl/core_s`` must give the same
codes. The tables are written by ``scripts/gen_s_tables.py`` into
``rtl/tables/s_*.hex`` and read by both.

All rounding is half up and every narrowing saturates symmetrically, as the
word-format specification requires. ``r(x, s)`` below is ``(x + 2**(s-1)) >> s``.

1. Block scaling and window
---------------------------

1.1 Block shift
~~~~~~~~~~~~~~~

The receiver noise reaches the gate at about 1.6 LSB rms, while clutter can
come close to full scale. A fixed-scale 64-point transform on 18-bit
multiplier inputs would have to drop three bits in its first stage pair and
would then add rounding noise near the receiver noise. Every block of 64
samples is therefore scaled by a power of two before its transform, so the
largest component of the block uses the top bit of 17.

.. code-block:: text

   peak  = max over the block of max(|I|, |Q|), taken as 1 when 0
   shift = min(17 - bitlength(peak), 16)

For 18-bit samples the shift is 0 to 16 and the shifted peak lies in
65,536 to 131,071 (or below that for a near-empty block at shift 16). A
block wider than 18 bits, such as a transform output that is to be
transformed again, gets a negative shift and is shifted right by
``-shift`` bits with rounding half up. The shift travels with the block, and a block value equals its code
times ``2**-shift``. The peak search runs while the block is written into
its buffer, so the shift is ready when the block is read.

1.2 Window
~~~~~~~~~~

The window table holds 64 unsigned 18-bit entries at ``2**17`` = 1,
clamped to 131,071. One MULT18X18D multiplies each component by its entry,
and the block shift is applied in the same rounding.

.. code-block:: text

   y = r(x * w[n], 17 - shift)          shift 0 .. 16, 18-bit result

The result never saturates, because ``|x| * 2**shift`` is at most 131,071
and ``w[n]`` is below ``2**17``. The generator writes the rectangular,
Hamming and Blackman windows (``s_window_rect.hex``,
``s_window_hamming.hex``, ``s_window_blackman.hex``), symmetric over
n = 0 to 63. A dwell shorter than 64 pulses uses the table stretched over
its ``L`` pulses as the spectral specification defines it. The vector unit
of the spectral block engine forms each stretched weight as its pulse is
read and applies the window in its ``WINDOW`` pass.

2. 64-point FFT
---------------

2.1 Structure
~~~~~~~~~~~~~

The transform is a radix-2\ :sup:`2` single-path delay feedback pipeline.
It takes one complex sample per cycle in natural order and gives one bin
per cycle in bit-reversed order. Three stage pairs each hold a butterfly I
and a butterfly II with delay lines of 32 and 16, 8 and 4, 2 and 1 samples.
Butterfly II multiplies its lower input by ``-j`` (swap and one negation).
A twiddle multiplier follows each of the first two stage pairs and includes
the rounding of its pair. Twiddle 1 takes any power of W64 with three
MULT18X18D. Twiddle 2 only takes powers of W16, whose cosines and sines are
0, 25,080, 46,341, 60,547 and 65,536 with either sign, and multiplies by
these constants with adders in logic. The full-rate transform therefore
needs 3 MULT18X18D. Apart from the 20-bit ``-j`` rotation and butterfly,
every path between registers holds at most one carry chain of up to 37
bits, which is well inside one cycle at 120 MHz.

The delay lines of 32, 16, 8 and 4 samples are held with their valid, first
and direction flags in block RAM, and those of 2 and 1 samples in
flip-flops.

Stage pair ``p`` (0, 1, 2) works on blocks of ``S = 64 / 4**p`` points with
``Q = S/4``. For ``n`` in ``0 .. Q-1`` and the four inputs ``x0 .. x3`` at
``n``, ``n+Q``, ``n+2Q`` and ``n+3Q`` of a block:

.. code-block:: text

   butterfly I     a0 = x0 + x2    a2 = x0 - x2
                   a1 = x1 + x3    a3 = x1 - x3
   butterfly II    y[n]    = a0 + a1        y[n+2Q] = a2 - j*a3
                   y[n+Q]  = a0 - a1        y[n+3Q] = a2 + j*a3
   rounding        y = r(y, R[p])           R = 3, 2, 0
   twiddle         y[n + qQ] *= W64**(n * rev2(q) * 4**p),  p = 0, 1 only

``rev2`` swaps the two bits of ``q`` (0, 2, 1, 3). After the third pair,
output position ``k'`` holds bin ``k = bitrev6(k')``.

2.2 Twiddle multiply
~~~~~~~~~~~~~~~~~~~~

The twiddle table ``s_twiddle.hex`` holds ``W64**m = c + j*s`` for
``m = 0 .. 63`` with 18-bit ``c = round(65536*cos(2*pi*m/64))`` and
``s = round(-65536*sin(2*pi*m/64))``, packed as ``{c, s}``. The scale of
``2**16`` makes the trivial twiddles 1, ``-j`` and -1 exact. Each sum of two
products is formed exactly and rounded once.

.. code-block:: text

   re' = r(re*c - im*s, 16)
   im' = r(re*s + im*c, 16)

Any exact way of forming the sums gives the same codes. Twiddle 1 forms them
with three products.

.. code-block:: text

   t   = c*(re + im)
   re' = r(t - im*(c + s), 16)
   im' = r(t + re*(s - c), 16)

The coefficient sums ``c + s`` and ``s - c`` are at most 92,682 in magnitude
and are formed from the table word. The sum ``re + im`` reaches +131,072
when ``re = im = 65,536``, one code beyond the 18-bit multiplier input. The
multiplier therefore takes ``-|re + im|`` (-131,072 to 0), and ``c`` is
negated when ``re + im`` is positive.

Twiddle 2 sorts the power of W16 at position ``n + 4q`` into one of three
kinds, which are listed in the table below. The operands ``p`` and ``q`` are
each one of ``re``, ``im``, ``-re`` and ``-im``. The imaginary part is the
same formula applied to the input times ``-j``, which turns ``re``, ``im``,
``-re`` and ``-im`` into ``im``, ``-re``, ``-im`` and ``re``.

======== ============ ============================ ==============================
Kind     Power of W16 Real part                    Operands p, q of the real part
======== ============ ============================ ==============================
Plain    0, 4         ``p``                        (re), (im)
General  1, 3, 9      ``r(60547 p + 25080 q, 16)`` (re, im), (im, re), (-re, -im)
Half     2, 6         ``r(46341 (p + q), 16)``     (re, im), (im, -re)
======== ============ ============================ ==============================

The operands are rounded from the pair output directly, with
``-r(x, 2) = (~x + 2) >> 2``, so a negated operand costs no second carry
chain. The constant products are built from two-input adders, one between
each pair of registers, as follows.

.. code-block:: text

   60547 p = 2**16 p + 2**7 p - 5 * 2**10 p + 3 p
   25080 q = (3 * 2**10 + 63) * 2**3 q
   46341 x = 2**16 x - 75 * 2**8 x + 5 x          x = p + q

The rounding constant ``2**15`` is placed in the empty low bits of
``2**16 p`` or ``2**16 x``. General and half powers never fall on two
consecutive positions, so each of the two constant multipliers forms the real part of
a sample in one cycle and its imaginary part in the next.

2.3 Widths
~~~~~~~~~~

The widths follow from the complex magnitude, which a twiddle multiply
keeps and a stage pair multiplies by at most 4. An 18-bit input has a
magnitude of at most 185,363, and the rounding of pair 0 by 3 bits brings
the magnitude at the multiplier inputs to at most 92,682, so no point in the transform
saturates. The widths are listed in the table below.

============================== ======== ================== ==================
Point                          Width    Largest component  Partial sum divided
============================== ======== ================== ==================
Input                          18       131,071            1
Pair 0, after butterfly II     20       524,284            1
Pair 0 output, twiddle 1 in    18       65,536             8
Twiddle 1 output               18       92,683             8
Pair 1, after butterfly II     20       370,732            8
Pair 1 output, twiddle 2 in    18       92,683             32
Twiddle 2 output               18       92,684             32
Pair 2 output, FFT output      20       370,740            32
============================== ======== ================== ==================

The output is the DFT divided by 32, ``X[k] = sum x[n] W64**(nk) / 32``,
20 bits. A full-scale tone of amplitude 131,071 gives 262,142.

The operands inside the twiddles are bounded as listed in the table below.
The sums of twiddle 2 are kept modulo ``2**34``, which holds every result
bit, and need no bound of their own because the rounded result fits 18 bits.

=============================== ======== ==================
Operand                         Width    Largest magnitude
=============================== ======== ==================
Twiddle 1, ``-|re + im|``       18       131,072
Twiddle 1, ``c + s``, ``s - c`` 18       92,682
Twiddle 1, products             36       8,589,934,592
Twiddle 2, ``p``, ``q``         18       92,683
Twiddle 2, ``p + q``            19       185,366
=============================== ======== ==================

2.4 Inverse transform
~~~~~~~~~~~~~~~~~~~~~

The inverse uses the same pipeline. I and Q are swapped at its input and at
its output, which gives ``sum X[k] W64**(-nk) / 32``. The direction is a
flag that travels with the block. A 20-bit spectrum is brought back to 18
bits with the block shift of section 1.1 before it enters.

2.5 Accuracy
~~~~~~~~~~~~

The error against the exact DFT/32 has four sources. Rounding of pair 0
(0.71 LSB in magnitude at a node) reaches an output bin through 16 nodes
scaled by 1/4, so at most 2.83 LSB. Twiddle 1 adds its rounding and the
coefficient error (0.71 times ``2**-16`` times 92,683, so 1.0 LSB), at most
6.84 LSB at the output. Pair 1 gives 2.83 LSB and twiddle 2 gives 6.84 LSB,
so the error is at most 19.4 LSB of the 20-bit output. On random full-scale
blocks the rms error is 1.2 LSB. The input-referred rounding noise is about
1.2 LSB rms against a block peak of 65,536 to 131,071, about 95 dB under
the peak.

2.6 Timing
~~~~~~~~~~

Blocks enter as 64 consecutive samples, with or without idle cycles
between blocks. A new block can start every 64 cycles, and output position
``k'`` of a block leaves 83 + ``k'`` cycles after its first sample entered
(63 cycles of delay lines and 20 registers). The registers are the input,
the six stage outputs, six in each twiddle, its pair rounding included, and
the output. A delay line in block RAM is read
two addresses ahead of the write into the RAM's output register and then
into a fabric register, so a word comes back exactly one span after it was
written. The fabric register keeps the RAM's clock-to-output delay off the
butterfly adders. The RAM is not cleared by a reset, so the flags of a
line are masked until every word has been written once after the reset.

3. Divider
----------

The divider gives the unsigned quotient rounded half up and saturated to
``QW`` bits. A zero divisor gives the saturated value.

.. code-block:: text

   q = min(2**QW - 1, (floor(2*N / D) + 1) >> 1)

The result is exact, so the model is plain integer division. In the RTL
the ratio unit of the spectral block engine divides the dot products, and
the band decision and the moments unit divide serially in their own logic.

4. Exponent
-----------

The exponent unit gives ``2**-v`` for an unsigned 20-bit argument with 14
fraction bits (0 to just under 64), as a 17-bit unsigned code at
``2**17`` = 1. A caller that needs ``exp(-u)`` folds ``log2(e)`` into its
own scale factor, so no multiplier is spent on it. The table
``s_exp2.hex`` holds ``T[i] = round(2**17 * 2**(-i/1024))`` for
``i = 0 .. 1023``, and ``T[1024] = 65,536`` is a constant.

.. code-block:: text

   n = v[19:14]        i = v[13:4]        t = v[3:0]
   m = T[i] + r((T[i+1] - T[i]) * t, 4)         18 bits, 65,536 .. 131,072
   y = min(131071, r(m, min(n, 19)))            r(m, 0) = m

The table sits in one DP16KD, whose two read ports give ``T[i]`` and
``T[i+1]``. The interpolation product is 8 by 4 bits and is done in logic.
The result is within 1 LSB of ``2**17 * 2**(-v/2**14)`` clamped to 131,071.
The unit accepts one argument per cycle with a latency of 6 cycles.

5. Logarithm
------------

The logarithm unit gives ``log2(x)`` of an unsigned 48-bit ``x`` with 11
fraction bits, a 17-bit code. The leading one is found at bit ``e``, ``x``
is shifted left so that it lands on bit 47, and the 14 bits below it index
and interpolate the table ``s_log2.hex`` of
``T[i] = round(2**16 * log2(1 + i/1024))``, with ``T[1024] = 65,536``.

.. code-block:: text

   z = x << (47 - e)            i = z[46:37]      t = z[36:33]
   f = T[i] + r((T[i+1] - T[i]) * t, 4)
   L = e * 2048 + r(f, 5)

Decibels in 1/256 dB follow from one constant multiplication.

.. code-block:: text

   dB256 = r(L * 49321, 17)     49321 = round(2**17 * 2560*log10(2) / 2048)

The result is within 1 LSB (1/256 dB) of ``2560*log10(x)``, 0 to 36,988.
For ``x = 0`` the code is 0 and a zero flag is set. Callers subtract their
reference level and saturate to 16 bits. The logarithm modules give
``log2`` only, and the moments unit forms the decibels on its own
multiplier.

6. Square root
--------------

The square root is rounded half up.

.. code-block:: text

   q = (isqrt(4x) + 1) >> 1

``isqrt`` is the digit-by-digit method, two bits of the argument per result
bit. The moments unit has a full gate slot per result, so the RTL forms one
result bit per cycle and gives the root of a 48-bit argument 27 cycles
after the start.

7. Arctangent
-------------

Phases (mean velocity, PhiDP, the refit centre) use the vectoring CORDIC of
the front-end arithmetic specification, ``cordic.atan2`` in the model,
unchanged. The refit engine and the moments unit first bring the operands
to a top bit at 21 with their operand reducers, with the rounding of the
model. ``rsp_s_turn_cordic`` then runs the 18 iterations on one shifter and
one adder, three cycles per iteration.

8. Summary
----------

The modules that implement the primitives are listed in the table below.
Latencies are in backend_clk cycles, from the cycle of the operands to the
cycle of the result. The block RAM and multipliers are those of each
module alone.

=============== ======================= ============== ============ ======== === ==========
Primitive       Module                  Operands       Throughput   Latency  EBR MULT18X18D
=============== ======================= ============== ============ ======== === ==========
FFT, inverse    ``rsp_s_fft64``         18-bit complex 1 per cycle  83 + k'  10  3
Division        ``rsp_s_ratio``         48-bit pairs   1 per 26     26       0   0
Exponent        ``rsp_s_exp2``          20 bits        1 per cycle  6        1   0
Logarithm       ``rsp_s_chain_log2``    48 bits        1 per 3      10       1   0
Logarithm       ``rsp_s_decision_log2`` 48 bits        1 per cycle  10       1   0
Square root     ``rsp_s_sqrt``          48 bits        1 per 27     27       0   0
Arctangent      ``rsp_s_turn_cordic``   24-bit pair    1 per 56     56       0   0
=============== ======================= ============== ============ ======== === ==========

The refit of the spectral specification needs no divider. Its per-pass
chain of logarithms, the arctangent and two exponents is described with
the refit engine in the core RTL specification.

9. Transform budget
-------------------

Each spectral unit has one transform pipeline. Independent blocks follow
each other every 64 cycles. A block that depends on the result of the
previous transform can only enter after the last bin of that result has
been written, because the bins leave in bit-reversed order. The period of
such a dependent transform is listed in the table below.

========================================= ========
Step                                      Cycles
========================================= ========
Block in, one sample per cycle            64
FFT, first sample in to first bin out     83
Window and block shift                    5
Buffer write and read                     3
Element-wise step between transforms      8 typical
Dependent transform period                163
========================================= ========

The slot of 2,240 cycles therefore holds at most 13 serially dependent
transforms per gate and polarization (2,119 cycles), whatever the
algorithm does between them. The H and V units run side by side, so a step
that works on both polarizations together costs no extra transforms, but it
needs the exchange of one scalar per block (the shared block shift) between
the units. A rotation of a series by per-pulse phases uses the sine and
cosine generator of the word-format specification (2 MULT18X18D) and a
complex multiplier (4 MULT18X18D). A product of two 20-bit transform
outputs takes two MULT18X18D per real product, or one after rounding both
to 18 bits.
