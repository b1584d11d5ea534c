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
``rsp_s_spectral_band``    weather band, clutter-like test, coherence       ``band_decide``,
                                                                            ``coherence_log2``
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
                               clutter-like flag and coherence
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
