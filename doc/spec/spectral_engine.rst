..
   ----------------------------------------------------------------------
   spectral_engine.rst : variant S spectral unit, block engine RTL
   ----------------------------------------------------------------------

Spectral Block Engine (Variant S)
=================================

1. Design
---------

The spectral unit runs the 14 steps of the spectral specification for
several gates at once on one set of shared units. A gate needs 28 or 30
transforms per polarization, and most of them depend on the one before,
so one gate alone would keep the transform pipeline idle for most of its
latency (a dependent transform period is about 160 cycles against 64
cycles of input). The engine therefore keeps up to five gates in flight,
each in a context of its own, and a sequencer issues the next ready
operation of any context to the unit that serves it. The transform lanes
are shared by every step, which keeps the multipliers within the device
and the lane busy for 1,920 of the 2,240 cycles of a slot.

The engine holds the units listed in the table below.

===================== =================================================== ==========
Unit                  Work                                                MULT18X18D
===================== =================================================== ==========
``rsp_s_lane``        one block a pass: operand reads, rotation,          30
                      subtraction, two transforms (H and V), mask,
                      store write, peak, powers, dot product
``rsp_s_vector``      one block a pass without transform: window,         8
                      scaled update, copy, dot product, masked peak
``rsp_s_ratio``       ratio of two dot products, per polarization         0
``rsp_s_decision``    decision tasks on stored power spectra, window      9
                      weights and sums
``rsp_s_block_store`` block slots of every context, in banks              0
``rsp_s_sequencer``   context programs, dispatch, gate hand-off           0
===================== =================================================== ==========

The multiplier count of the lane is 16 for the two transforms, 2 for the
sine and cosine, 4 for each polarization's rotation and 4 for the powers
and the dot product, which never occur in the same pass. The engine takes
47 multipliers, one more than the 46 that the front end (76), the refit
engine (25) and the moments unit (9) leave on the device. Building the
second twiddle multiplier of each transform from adders removes 4 a lane
and brings the engine to 43. The arithmetic of every unit is that
of the spectral and spectral arithmetic specifications, bit for bit, and
the model of the engine's programme is ``model/rsp/spectral_ops.py``,
which replays ``process_gate`` as the sequence of passes of section 4 and
checks that the result is the same.

2. Formats
----------

2.1 Block slot
~~~~~~~~~~~~~~

A block slot holds 64 words and a descriptor. A word is 85 bits.

====== ===== ===========================================================
Bits   Width Field
====== ===== ===========================================================
79:60  20    H real, signed
59:40  20    H imaginary, signed
39:20  20    V real, signed
19:0   20    V imaginary, signed
84:80  5     bit length of the largest magnitude of the four fields
====== ===== ===========================================================

Word ``k`` holds bin ``k`` of a spectrum or sample ``n = k`` of a time
block. Series, rotated and updated blocks use at most 18 of the 20 bits.
The descriptor is kept by the sequencer in the context record.

=========== ===== ============================================================
Field       Width Meaning
=========== ===== ============================================================
``exp``     8     block exponent, signed, value = code * 2**exp
``length``  5     bit length of the largest magnitude of the block, 0 when
                  the block is zero
=========== ===== ============================================================

2.2 Normalization on read
~~~~~~~~~~~~~~~~~~~~~~~~~

A stored block is normalized where it is read, never where it is written.
The shift that brings it to a ``t``-bit bound is

.. code-block:: text

   shift(t) = min(17 - max(length, 1), 16) - (17 - t)      t = 17 or 16

applied to each field as a left shift, or as a right shift rounded half up
when negative, and the exponent read is ``exp - shift(t)``. This equals the
``normalize`` of the model, whether or not the model normalized the block
before it was stored. A read through a mask uses the bit length of the
masked words, which a masked-peak pass (section 3.2) forms from bits 84:80.

2.3 Power store
~~~~~~~~~~~~~~~

The lane writes the H+V power ``S[k]`` (42 bits, code squared at exponent
``2 exp``) of every decision spectrum into the power store of its context,
which the decision unit reads. A context has four power rows: trip 1 and
trip 2 of the chosen window (probe rows first), trip B after the first
cleaning and trip A after the second.

2.4 Context record
~~~~~~~~~~~~~~~~~~

Each context holds the gate's tag (the low three bits of the slot count),
dwell length, settings words 0 to 10 and 64 phase differences, all copied
at ``start``, the descriptors of its slots, the decisions (window, trip A,
notch, band and region masks, seen flags), the scalars of the separation
and the programme counter. The settings and differences are copied because
a gate stays in the engine for up to five slots, across a dwell boundary.

3. Units
--------

3.1 Lane
~~~~~~~~

A lane pass reads at most two operands, ``a`` and ``b``, from block slots
of one context, one word a cycle in natural order, forms one transform
input a cycle and writes the transform output in bit-reversed order. The
pass kinds are listed in the table below. ``U`` is the rotation of the
spectral specification, section 3.2, with the context's differences and
the trip of the pass, and ``live`` sets samples ``n >= L`` to zero.

============ ========================================= ====================
Kind         Transform input                           Spectral step
============ ========================================= ====================
``PLAIN``    ``a`` normalized to 17 bits, optionally   1, 3, 5, 7, 10, 11,
             through a mask                            12, 13
``ROTATE``   ``U(b)``, ``b`` normalized to 16 bits     11
``CLEAN``    ``merge(a, U(b), -1, 17)``, ``a`` at 17   5, 7, 11, 12, 13
             bits and optionally ``live``
``REST``     ``U(merge(a, b, -1, 16))``, both at 16    10
             bits
============ ========================================= ====================

The output side applies an optional mask (bins outside set to zero), then
does any of the following, as the pass asks:

- writes the block into a slot, with bits 84:80 of every word and the
  block's bit length,
- writes ``S[k]`` into a power row of the context,
- forms ``<p, out>`` per polarization, reading ``p`` from a third slot in
  the same bit-reversed order and normalizing it to 17 bits,
- sends the block to the final-spectrum port and ``4 |X[k]|**2`` per
  polarization, with the kept-bin rule and ``N2`` of the pass, to the
  refit-load port.

A pass enters the transforms in 64 cycles, and a new pass can enter in the
next cycle when it reads other banks than the pass before. The output of a
pass is complete ``L_LANE`` cycles after its first input (at most 176),
and only then is its descriptor final, so a dependent pass waits for it.

3.2 Vector unit
~~~~~~~~~~~~~~~

A vector pass reads one word a cycle of up to two slots and writes one
slot, both polarizations together. The kinds are listed in the table
below.

============ =================================================================
Kind         Result
============ =================================================================
``WINDOW``   ``windowed`` of the spectral specification, section 3.6, from
             the gate buffer, block shift from the intake's stream peaks
``UPDATE``   ``merge(a, scale_rows(b, (q_h, x_h), (q_v, x_v)), sign, 17)``,
             optionally ``<out, out>`` per polarization
``COPY``     ``a`` normalized to 17 bits, with ``<out, out>``
``PEAK``     no write, bit length of the words of ``a`` inside a mask
============ =================================================================

3.3 Ratio unit
~~~~~~~~~~~~~~

The ratio unit forms ``ratio`` of the spectral specification, section 5,
for both polarizations of one context, from two pairs of 47-bit dot
products and their exponents. It takes at most 48 cycles.

3.4 Decision unit
~~~~~~~~~~~~~~~~~

The decision unit runs one task at a time for one context, on that
context's power rows, and writes the results into the context record. The
tasks are listed in the table below, with the model functions they follow.

============= ============================================== =================================
Task          Work                                           Model
============= ============================================== =================================
``PROBE``     noise of both probe rows, clutter tests,       ``clutter_levels``,
              ``notch_mode``, trip order, window, window      ``clutter_test``,
              sums                                           ``window_table``, ``window_sums``
``TRIP_A``    notch of A when seen, provisional band of A,   ``notch_half_width``,
              coherence of A and B when A is notched         ``band_decide``,
                                                             ``coherence_log2``
``TRIP_B``    tests, notch and band of B, late test of       ``far_level``, ``clutter_like``
              trip 1 and second band
``BAND_A``    band of A, late tests of trip 1, second band,  as ``process_gate`` steps 8, 9
              swap
``FINAL``     noise per bin ``N2`` of a final spectrum       ``noise_per_bin``
============= ============================================== =================================

The decision unit contains the notch, band, noise and divide blocks of the
spectral unit RTL specification. A task takes at most 700 cycles
(``TRIP_B`` with a late second band).

3.5 Block store
~~~~~~~~~~~~~~~

Every context has eleven slots, listed in the table below. Slots of the
same name in different contexts share a bank, so a bank holds five slots
of 64 words and takes three DP16KD as 512 x 36. A bank has one read and
one write port for the lane and one of each for the vector unit.

====== ===================================================================
Slot   Held
====== ===================================================================
``S1`` windowed series of trip 1 (probe, then the chosen window)
``S2`` windowed series of trip 2
``F1`` spectrum of trip 1 with the chosen window
``F2`` spectrum of trip 2
``TA`` time block of an inverse transform
``TB`` time block of the separation operator
``C``  cleaned spectrum of trip B, then the final spectrum of trip A
``R``  right-hand side, then the residual
``P``  direction
``Q``  image of the direction
``X``  solution
====== ===================================================================

3.6 Sequencer
~~~~~~~~~~~~~

Each context runs the programme of section 4. A step is issued when the
steps it depends on are complete and its unit and banks are free. Among
ready steps of the same unit the oldest gate goes first. A context is
taken at ``start`` and released when its last final spectrum and its
decisions have left.

4. Programme
------------

The programme of a gate is listed in the table below. ``A`` and ``B`` are
the trips of the spectral specification, section 2, resolved when the
step is issued. Steps 6 to 9 run only when the window is not Blackman.
Steps 22 to 30 repeat ``cg_iterations`` times while ``rr`` is positive
and trip B's region is not empty.

==== ====== ========================================================== ==========
No.  Unit   Operation                                                  Slots
==== ====== ========================================================== ==========
1    vector ``WINDOW`` trip 1, Blackman                                ``S1``
2    vector ``WINDOW`` trip 2, Blackman                                ``S2``
3    lane   ``PLAIN`` forward, power row 1                             ``S1 > F1``
4    lane   ``PLAIN`` forward, power row 2                             ``S2 > F2``
5    decide ``PROBE``
6    vector ``WINDOW`` trip 1, chosen window                           ``S1``
7    vector ``WINDOW`` trip 2                                          ``S2``
8    lane   ``PLAIN`` forward, power row 1                             ``S1 > F1``
9    lane   ``PLAIN`` forward, power row 2                             ``S2 > F2``
10   decide ``TRIP_A``
11   vector ``PEAK`` of ``F_A`` inside the notch and provisional band
12   lane   ``PLAIN`` inverse through that mask                        ``F_A > TA``
13   lane   ``CLEAN`` forward to trip B, power row 3                   ``S_B, TA > C``
14   decide ``TRIP_B``
15   vector ``PEAK`` of ``C`` inside trip B's region
16   lane   ``PLAIN`` inverse through that mask                        ``C > TA``
17   lane   ``CLEAN`` forward to trip A, power row 4                   ``S_A, TA``
18   decide ``BAND_A``
19   vector ``PEAK`` of ``F_A`` inside trip A's region
20   lane   ``PLAIN`` inverse through that mask                        ``F_A > TA``
21   lane   ``REST`` forward to trip B, mask of trip B's region        ``S_A, TA > R``
22   vector ``COPY`` with ``rr``                                       ``R > P``
23   lane   ``PLAIN`` inverse                                          ``P > TA``
24   lane   ``ROTATE`` forward to trip A, mask of trip A's region      ``TA > TB``
25   lane   ``PLAIN`` inverse                                          ``TB > TB``
26   lane   ``CLEAN`` forward to trip B, ``live``, mask of trip B's    ``TA, TB > Q``
            region, ``<P, Q>``
27   ratio  ``alpha``
28   vector ``UPDATE`` ``X + alpha P``                                 ``X, P > X``
29   vector ``UPDATE`` ``R - alpha Q`` with ``rr'``                    ``R, Q > R``
30   ratio  ``beta``, then vector ``UPDATE`` ``R + beta P``            ``R, P > P``
31   lane   ``PLAIN`` inverse, skipped when no iteration ran           ``X > TA``
32   decide ``FINAL`` of trip A
33   lane   ``CLEAN`` forward to trip A, final A out, refit load A     ``S_A, TA > C``
34   vector ``PEAK`` of ``C`` inside trip A's region
35   lane   ``PLAIN`` inverse through that mask                        ``C > TA``
36   decide ``FINAL`` of trip B
37   lane   ``CLEAN`` forward to trip B, final B out, refit load B     ``S_B, TA``
==== ====== ========================================================== ==========

Steps 1, 2, 6 and 7 read the gate buffer, which the intake overwrites
with the gate after next, so they must end within the slot of their own
gate and go before any other vector pass. The ``CLEAN`` passes of steps 33 and 37 take
``N2`` from the ``FINAL`` task before them, because the final exponent is
known when the pass is issued.

5. Cycle budget
---------------

A gate takes 30 lane passes (28 with the Blackman window), 12 to 20
vector passes, 8 ratios and up to 5 decision tasks. At 64 cycles a pass
the lane is busy 1,920 of the 2,240 cycles of a slot and the vector unit
at most 1,280. A gate's own chain of dependent steps takes about 8,000
cycles without waiting for a unit, so five contexts are needed, and a
gate's results are complete at most ``LATENCY_SLOTS`` (5) slots after its
``start``. The figures in this section are estimates from the programme
and the unit latencies. The schedule has not yet been simulated.

6. Status
---------

The engine is specified and its model programme is written. None of its
units is built yet. The decision logic of the spectral unit RTL
specification (``rsp_s_spectral_decide`` and its blocks) is built and
bit-exact, and its notch, band, noise, divide and window blocks move into
the decision unit. The front stage and the cleaning block of that
specification each hold two transform lanes and are replaced by the lane.
