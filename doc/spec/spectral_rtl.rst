..
   ----------------------------------------------------------------------
   spectral_rtl.rst : variant S spectral unit RTL
   ----------------------------------------------------------------------

Spectral Unit RTL (Variant S)
=============================

1. Design
---------

The spectral unit is built as one unit that serves H and V together. Every
block of the spectral specification carries one exponent common to both
polarizations, so the two rows travel side by side through two transform
lanes (one ``rsp_s_fft64`` each) under one controller, in the way the refit
engine serves both polarizations. The decisions (window, trip order,
notches, bands) are taken once from the H+V powers and need no exchange
between units.

This decision path was built and verified up to the decisions of a gate,
steps 1 to 9 of the processing table of the spectral specification, as one
sequence per gate with transform lanes of its own. It does not fit the
slot or the device (section 7) and is being replaced by the spectral block
engine, whose decision unit takes over its notch, band, noise and divide
blocks. It stays in the repository as the bit-exact reference of the
decision logic until the engine's benches pass.

The blocks are listed in the table below. Every block is bit-exact against
the model functions named in the last column.

========================== ================================================ ==============================
Module                     Function                                         Model
========================== ================================================ ==============================
``rsp_s_spectral_decide``  steps 1 to 9 of a gate, all decisions            ``process_gate`` (decisions)
``rsp_s_spectral_front``   steps 1 to 3: probe, tests, trip order, window   ``windowed``, ``transform``,
                                                                            ``clutter_test``
``rsp_s_spectral_window``  stretched window, block shift, window sums       ``window_table``,
                                                                            ``window_sums``
``rsp_s_spectral_notch``   notch half-width                                 ``notch_half_width``
``rsp_s_spectral_band``    weather band, clutter-like test, coherence in    ``band_decide``,
                           220 cycles (section 4.1)                         ``coherence_log2``
``rsp_s_spectral_clean``   ``F(z - U F'(P Y))``, steps 5, 7, 12 and 13      ``transform``, ``remodulate``,
                                                                            ``combine``
``rsp_s_spectral_noise``   noise per bin at a block exponent                ``noise_per_bin``
``rsp_s_spectral_divide``  serial rounded divide                            ``arith.divide``
========================== ================================================ ==============================

The unit uses ``rsp_s_fft64``, ``rsp_s_log2``, ``rsp_s_remodulate``,
``rsp_s_wide_multiply`` and ``rsp_mult`` by instantiation. The window
multiplier ``rsp_s_window`` is not used, because it indexes the 64-point
tables directly and has no input for the interpolated weight that a dwell
of fewer than 64 pulses needs (spectral specification, section 3.6).

2. Ports
--------

The ports of ``rsp_s_spectral_decide`` are listed in the table below.
Every port belongs to ``backend_clk``. Widths are in bits. The gate buffer
and header ports connect to the read ports of ``rsp_s_input``.

======================= ===== ===== ==========================================================
Port                    Dir   Width Meaning
======================= ===== ===== ==========================================================
``clk``                 in    1     ``backend_clk``
``rst``                 in    1     ``rst_backend``, synchronous, active high
``start``               in    1     slot start of a gate (``slot_start``)
``bank``                in    1     gate buffer bank (``slot_bank``)
``header_bank``         in    1     header store bank (``slot_header_bank``)
``length_m1``           in    6     dwell length minus one, 15 to 63
``peaks``               in    68    ``max(|I|, |Q|)`` of H1, V1, H2, V2 (``slot_peaks``)
``settings``            in    352   register words 0 to 10, word ``i`` in bits ``32i+31:32i``
``h_read_address``      out   8     H gate buffer, ``{bank, trip, pulse}``
``h_read_data``         in    36    two cycles after the address
``v_read_address``      out   8     V gate buffer
``v_read_data``         in    36    two cycles after the address
``header_read_address`` out   7     header store, ``{bank, pulse}``
``header_read_data``    in    34    phase difference in bits 15:0, two cycles after the address
``busy``                out   1     high from start to done
``done``                out   1     one cycle, decisions valid
``window_code``         out   2     0 rectangular, 1 Hamming, 2 Blackman
``first_trip``          out   1     trip A after the swap of step 9, 0 for trip 1
``seen_clutter``        out   2     probe clutter tests after ``notch_mode``, bit 0 trip 1
``seen_later``          out   1     clutter seen in trip B after the first cleaning
``notch_1``             out   64    notch mask of trip 1, bit ``k`` for bin ``k``
``notch_2``             out   64    notch mask of trip 2
``band_1``              out   64    band mask of trip 1
``band_2``              out   64    band mask of trip 2
``energy_q16``          out   24    ``G_q16`` of the chosen window
``lag_q16``             out   24    ``G1_q16`` of the chosen window
======================= ===== ===== ==========================================================

The outputs hold from ``done`` to the next ``start``. The front stage also
gives the windowed series and the spectra of the chosen window through a
read port (``{trip, index}``, one cycle), and every transform output on an
observation port, which its testbench uses.

3. Gate Sequence
----------------

A gate runs as a sequence of phases. Each phase waits for the block it
starts, so the cycle counts depend on the data through the serial
arithmetic (shift counts, product lengths) and through the branches taken
(Hamming needs a second window pass, a late notch a second band decision).
The phases and their longest counts over the 66 test gates of section 6 are
listed in the table below.

======= ================================================================ ======
Steps   Phase                                                            Cycles
======= ================================================================ ======
1 - 3   window step division, probe reads and transforms, H+V power,     892
        clutter tests, trip order, window, second pass unless Blackman
4       noise, clutter sums, notch of A, provisional band of A, and the  1,304
        coherence of B when A is notched
5       ``Y_B0 = F(z_B - U_B F'(P_E Z_A))``                              530
6       noise, clutter tests, notch and band of B (twice when late)      753
7       ``Y_A0 = F(z_A - U_A F'(P_B Y_B0))``                             530
8 - 9   noise, band of A, late tests of trip 1, second band, trip swap   1,374
======= ================================================================ ======

The longest gate took 4,658 cycles from ``start`` to ``done``, against the
2,240-cycle slot, so the sequence does not yet meet the slot budget of the
core RTL specification, and the separation is still to be added. The time
goes to work that the slot plan assumes to overlap: a band decision takes up
to 678 cycles (two cycles a bin for the lag-one products, serial divides and
products), and each phase starts only after the previous one has finished.
Latency from ``start`` to ``done`` is therefore the sum of the phases, at
most 4,658 cycles on the test gates.

4. Arithmetic
-------------

The stores, shifts and roundings follow the spectral arithmetic
specification exactly. The points below are specific to the RTL.

- The block shift needs only the bit length of the largest component,
  which the OR of the magnitudes has as well, so no comparator chain is
  built for a peak.
- The window weight of pulse ``n`` comes from an accumulator of
  ``2 * 63 * 1024 / (L - 1)`` (quotient and remainder formed once per gate
  by a 17-step division), which gives ``divide(n * 63 * 1024, L - 1, 16)``
  for every ``n`` without a divider per pulse.
- The noise per bin ``N_q8`` is held in 56 bits and saturates at
  ``2**56 - 1``. The model has no limit, and the two differ only for a
  block shift above 27, which an 18-bit sample with receiver noise does not
  reach. A saturated noise level fails every clutter test whose level is at
  least 1, as the exact value would.
- Divides use ``rsp_s_spectral_divide``, one quotient bit a cycle, with the
  result of ``divide``. The five-bin sum of a band decision is a running
  sum, and the moment sums use the recurrences ``Q0 += E``, ``Q1 += Q0``,
  ``Q2 += Q1`` over the region, from which the first and second moments
  follow by five products with the region length and lowest offset.

4.1 Band Decision
~~~~~~~~~~~~~~~~~

``rsp_s_spectral_band`` takes the band decision and the lag-one coherence
of one trip in a fixed 220 cycles from ``start`` to ``done``, on the port
list it had before. It reads the 64 powers once through its read port and
keeps the notched powers with their notch flags, and the five-bin sums, in
two stores of its own (three DP16KD each), so every later pass reads two
bins a cycle. Three ``rsp_mult`` form one product lane that multiplies a
43-bit signed operand by an 18-bit signed one every cycle in 17-bit limbs,
with the product six cycles later.

The powers are read as the pairs ``k`` and ``k + 32`` for ``k = 62, 63,
0 .. 33``. The twiddle table is odd about ``k = 32``, exactly, so each pair
adds ``d = S[k] - S[k + 32]`` times ``cos(k)`` to the real part of the lag
one and times ``-sin(k)`` (the sine field at ``k + 32``) to the imaginary
part. These are two lane products a pair, and the lag-one sums are complete
when the load ends. The two halves of the read order run two interleaved
five-bin sums, each subtracting the bin that leaves its window as read back
from the store, and the peak is the larger of the first maxima of the two
halves, the lower half winning a tie.

The phases are listed in the table below. The lag-one path runs beside them
and is ready by cycle 218 for any input, because the components stay below
``2**63`` and so need at most 39 normalization rounds.

=========== =========================================================================
Cycles      Phase
=========== =========================================================================
0 - 71      pair reads, notched powers, five-bin sums, bin sum, lag-one products
77 - 109    floor: 12 and 13 reads on the two ports, sum and count, ``2 * sum / count``
            at three quotient bits a cycle, rounding
110 - 117   ``band_floor * 5 * floor`` and ``band_detect * 5 * floor`` in the lane
116 - 153   walk and region on both sides for offsets 0 to 32, moment recurrences
154 - 183   moments, both divides by the excess sum in 26 steps
184 - 199   centre square, variance and ``band_k**2 * var`` in the lane, clamp
200 - 209   root of the half-width square at two bits a cycle, band edges
210 - 217   band mask, eight bins a cycle
218         results, ``done`` one cycle later
78 - 217    lag-one path: normalization, both squares by shift and add, logarithm
=========== =========================================================================

Both sides of the walk step together for ``t = 0 .. 32``. The lower side
holds offsets 0 to -32 and the upper side 1 to 31, so no bin of the region
is counted twice. A bin is in the region when the walk still passes at
``t`` or ``t <= low + band_extend`` (``high`` above), and it is not in the
notch. With ``F = E_upper - E_lower`` and ``G = E_upper + E_lower`` at each
step, the recurrences ``F0 += F``, ``F1 += F0``, ``G0 += G``, ``G1 += G0``
and ``G2 += G1`` (each from the previous values) run for 33 steps, and the
moments then follow by shifts alone.

.. code-block:: text

   sum E       = G0
   sum E*o     = 32*F0 - F1
   sum E*o*o   = 1024*G0 - 63*G1 + 2*G2

The other points of the band arithmetic are listed below.

- The floor ``round(sum / count)`` cannot exceed the largest bin, so it has
  42 bits and ``2 * sum / count`` has 43. The remainder stays below the
  count, which is at most 25.
- ``s * 16 > limit`` is tested as ``s > limit >> 4``.
- The lag-one components are shifted right one bit in each round of two
  cycles while either of them reaches ``2**24``. A sticky bit of the bits
  shifted out is kept, because for a negative component the shifted value
  ``y`` alone misses ``|x| >= 2**(24+k)`` at a power of two. The test is
  ``y >= 2**24``, ``y < -2**24`` or ``y = -2**24`` with nothing lost. A last
  step ``(y + 1) >> 1`` then gives ``r(x, top - 23)``.
- For a bin sum of 48 bits, ``log2_q11(s + s[0])`` equals
  ``log2_q11(r(s, 1)) + 2048``, since the mantissa does not change.
- Each divide gives ``2N / D`` to 25 bits after one extra first step that
  tests ``2N >> 25`` against ``D``, and the quotient bit of that step marks
  saturation.
- ``spread - r(c**2, 8)`` is formed as ``(256 * spread + 127 - c**2) >> 8``.
  At ``c >= 2**16`` the variance is 64, so ``c**2`` is needed below
  ``2**16`` only, one lane product.
- With ``r = isqrt(half2)``, ``(256*o - c)**2 <= half2`` holds exactly
  when ``ceil((c - r) / 256) <= o <= floor((c + r) / 256)``. The band is so
  a circular run of bins, and each bin of a group of eight compares
  constants with three 4-bit bounds.

The register widths follow from 42-bit powers and 64 bins and are listed in
the table below. No moment needs more than 58 bits, so none of the 90-bit
products of the earlier serial unit remain.

======================== ============================================= =========
Quantity                 Bound                                         Bits
======================== ============================================= =========
bin sum                  ``64 * (2**42 - 1) < 2**48``                  48
five-bin sum             ``5 * (2**42 - 1) < 2**45``                   45
pair difference          ``|d| < 2**42``                               43 signed
lag-one sums             ``(2**42 - 1) * 1,334,016 < 2**62.35``        64 signed
lane product             ``2**42 * 2**17``                             60 signed
floor sum, count         25 bins, ``< 2**47``                          47, 5
``band_floor*5*floor``   ``1275 * 2**42 < 2**53``                      53
excess ``E``             ``|E| < 2**42``                               43 signed
``F``, ``G``             ``< 2**43``                                   44 signed
``F0``, ``G0``           64 bins, ``< 2**48``                          49 signed
``F1``, ``G1``           weights sum to 1,024, ``< 2**52``             53 signed
``G2``                   weights sum to 10,416, ``< 2**55.4``          57 signed
``sum E*o``              ``sum |o| = 1,024``, ``< 2**52``              53 signed
``sum E*o*o``            ``sum o*o = 21,856``, ``< 2**56.5``           58 signed
divide remainder         ``< sum E < 2**48``                           48
normalized component     ``|x| <= 2**23``                              24
sum of squares           ``<= 2**47``                                  48
variance                 64 to ``2**24 - 1``                           24
``band_k**2 * var``      ``< 2**40``                                   40
half-width square        ``<= 31**2 * 2**16 < 2**26``                  26
======================== ============================================= =========

The moment sums are formed modulo ``2**58`` (``2**53`` for ``sum E*o``),
which is exact because the results lie within those widths.

5. Reset
--------

``rst`` is synchronous and active high. In reset every controller returns
to idle, every valid and start pulse is cleared and ``busy`` and ``done``
are low. A ``start`` during reset is ignored, and the first gate after
release starts a new sequence. The stores are not cleared, because every
store is written before it is read within a gate.

6. Verification
---------------

The testbenches in ``tests/unit/s_spectral`` compare every result with the
model, bit for bit, and are run by ``tests/unit/s_spectral/run_tests.sh``
(Icarus). The script also changes one expected value for each bench and
requires that bench to fail. The benches are listed in the table below.

============================== =============================================================
Testbench                      Check
============================== =============================================================
``tb_s_spectral_front``        11 cases of 6 gates (16, 23, 32, 40, 48 and 64 pulses, all three
                               windows, notch modes 0, 2 and 3): block shifts, every probe and
                               chosen-window bin, windowed series, H+V power, tests, trip order,
                               window, window sums and probe noise
``tb_s_spectral_decisions``    600 notch widths, 600 divides, 520 band decisions (synthetic
                               and from the committed gates): masks, peak, floor, centre,
                               clutter-like flag and coherence, and at most 256 cycles from
                               ``start`` to ``done`` for every band decision
``tb_s_spectral_clean``        125 cleanings from the committed gates, masks of the regions,
                               random, empty and full, and an all-zero series
``tb_s_spectral_decide``       the 30 committed gates (cases clutter50, case3, dr5, short16 and
                               noise of the spectral vectors) and 36 drawn gates: window, tests,
                               trip order after the swap, both notches and both bands
============================== =============================================================

7. Status
---------

The separation, the final spectra and the refit-store load were never
built in this path. The cleaning block and the front stage each hold two
transform lanes, four ``rsp_s_fft64`` in all, and the path synthesized to
35,548 logic cells and 63 MULT18X18D, more than the device leaves for the
spectral unit (design review, SR-1 to SR-3). Out of context, the front
stage meets 120 MHz (123.3 MHz) and the whole decision sequence reached
78.0 MHz.

Since the subtraction rule of the spectral specification (section 3.3)
changed to ``merge``, the cleaning block no longer matches the model: the
generator of ``tb_s_spectral_clean`` calls the removed ``combine``, and
``tb_s_spectral_decide`` can differ on gates whose decisions depend on the
cleaned spectra. Both benches fail for that reason and are not rerun,
because the block engine replaces the path.
