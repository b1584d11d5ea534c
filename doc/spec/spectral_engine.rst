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
cycles of input). The engine therefore keeps up to eight gates in flight,
each in a context of its own, and a sequencer issues the next ready
operation of any context to the unit that serves it. The transform lanes
are shared by every step, which keeps the multipliers within the device
and the lane busy for 1,920 of the 2,240 cycles of a slot.

The engine holds the units listed in the table below.

===================== =================================================== ==========
Unit                  Work                                                MULT18X18D
===================== =================================================== ==========
``rsp_s_lane``        one block a pass: operand reads, rotation,          20
                      subtraction, two transforms (H and V), mask,
                      store write, peak, powers, dot product
``rsp_s_vector``      one block a pass without transform: window,         8
                      scaled update, copy, dot product, masked peak
``rsp_s_ratio``       ratio of two dot products, per polarization         0
``rsp_s_decision``    decision tasks on the stored power rows, the        3
                      decisions of every context
``rsp_s_block_store`` block slots of every context, in banks              0
``rsp_s_sequencer``   context programs, dispatch, gate hand-off           0
===================== =================================================== ==========

The lane's multipliers are listed in section 3.2. The engine takes 31
multipliers, within the 48 that the front end (76), the refit engine (24)
and the moments unit (8) leave on the device. The arithmetic of every
unit is that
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

Each context holds the gate's tag (the low four bits of the slot count),
dwell length, settings words 0 to 10 and 64 phase differences, all copied
at ``start``, the descriptors of its slots, the decisions (window, trip A,
notch, band and region masks, seen flags), the scalars of the separation
and the programme counter. The settings and differences are copied because
a gate stays in the engine for up to eight slots, across a dwell boundary.

2.5 Shift ranges
~~~~~~~~~~~~~~~~

Every shift and alignment of an issue is formed by the sequencer from the
slot descriptors, so its range follows from the words that a slot can
hold. A stored field has 20 bits, so a descriptor length is at most 20. A
block written by the vector unit (series, copy or update) holds at most
18 bits, and the slot ``P`` is written only by the vector unit. By
section 2.2 a read to 17 bits then shifts by -3 to 16, a read to 16 bits
by -4 to 15, and a read of ``P`` by -1 to 16. The left limit is the block
shift cap of 16. A normalized field is at most 131,072 in magnitude,
because the rounding of a right shift can reach ``2**17``, so it fits 19
bits, and a field read to 16 bits fits 18.

An alignment by ``r`` of a field of ``w`` bits gives zero for ``r >= w``,
because ``x + 2**(r - 1)`` then lies in 0 to ``2**r - 1``. The sequencer
issues a merge alignment as one plus an exponent difference and a row
alignment as ``top - x``, each held to 127, so every value up to 127 can
occur. A unit decodes an alignment below ``w`` into its shifter and sets
a zero flag for any larger one, which is the result of the model's
``align``.

The scaled block of an update is rounded twice, by its row alignment
``r`` and then by its merge alignment ``m``. For ``r`` and ``m`` of at
least 1 the two roundings equal one rounding of the field plus a bias:

.. code-block:: text

   r(r(x, r), m) = (x + 2**(r - 1) + 2**(r + m - 1)) >> (r + m)

The vector unit therefore adds ``2**(r - 1)`` and rounds once by
``r + m``. The biased field has 20 bits, so the result is zero when
``r + m`` is 20 or more or when either count exceeds 18.

The range of every shift field of sections 3.2 and 3.3 is listed in the
table below, with the range the unit's shifter covers and the treatment of
a value outside it. A read shift outside its range cannot be issued,
because no slot holds a longer word, and it is held to the range.

========================= ========== ============== ===============================
Field                     Issued     Shifter        Outside the shifter's range
========================= ========== ============== ===============================
lane ``a_shift``          -4 to 16   -4 to 16       held to the range
lane ``b_shift``          -4 to 15   -4 to 16       held to the range
lane ``dot_shift``        -1 to 16   -1 to 16       held to the range
lane ``a_align``          0 to 127   0 to 18        zero
lane ``b_align``, REST    0 to 127   0 to 17        zero, ``b`` is read to 16 bits
lane ``b_align``, CLEAN   0 to 127   0 to 17        zero, ``U(b)`` has 18 bits
vector ``a_shift``        -3 to 16   -3 to 16       held to the range
vector ``b_shift``        -3 to 16   -3 to 16       held to the range
vector ``window_shift``   0 to 16    0 to 16        held to 16
vector ``row_align_*``    0 to 127   0 to 19 with   zero
                                     ``b_align``
vector ``b_align``        0 to 127   0 to 19 with   zero
                                     ``row_align``
vector ``a_align``        0 to 127   0 to 18        zero
========================= ========== ============== ===============================

A read shifter takes ``shift + R``, with ``R`` its right limit, as a left
shift of 0 to ``16 + R`` and then drops ``R`` bits with half-up rounding,
so both directions share five shift levels. The lane's pointer shifter
takes the low 19 bits of each field of ``P``. The product of an update is
rounded by 18 and that of a window pass by ``17 - window_shift``, 1 to 17.

3. Units
--------

Every port belongs to ``backend_clk`` and every reset is ``rst``,
synchronous and active high. A context is numbered 0 to 7 (3 bits) and a
bank 0 to 10 (4 bits) in the order of the slot table of section 3.5. A
shift is signed (6 bits), a left shift when positive. An alignment is an
unsigned right shift rounded half up, and an alignment of 63 or more gives
zero.

3.1 Store ports
~~~~~~~~~~~~~~~

A unit reads and writes the block store through ports of the form listed
in the table below. A read port names its bank with every address, and
the store routes it to that bank. The sequencer never lets two read ports,
or two write ports, use one bank in the same cycle.

=================== ===== ===== =================================================
Port                Dir   Width Meaning
=================== ===== ===== =================================================
``*_read_valid``    out   1     read in this cycle
``*_read_bank``     out   4     bank
``*_read_address``  out   9     ``{context, word}``
``*_read_data``     in    85    word, two cycles after the address
``*_write_valid``   out   1     write in this cycle
``*_write_bank``    out   4
``*_write_address`` out   9     ``{context, word}``
``*_write_data``    out   85    word with its bit length in bits 84:80
=================== ===== ===== =================================================

3.2 Lane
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
0 ``PLAIN``  ``a`` normalized to 17 bits, optionally   1, 3, 5, 7, 10, 11,
             through a mask                            12, 13
1 ``ROTATE`` ``U(b)``, ``b`` normalized to 16 bits     11
2 ``CLEAN``  ``merge(a, U(b), -1, 17)``, ``a`` at 17   5, 7, 11, 12, 13
             bits and optionally ``live``
3 ``REST``   ``U(merge(a, b, -1, 16))``, both at 16    10
             bits, the rotation without normalization
============ ========================================= ====================

The sequencer computes every shift and alignment from the slot
descriptors, so the lane does no exponent arithmetic. The issue fields are
listed in the table below. They are taken in the cycle in which
``issue_valid`` and ``issue_ready`` are both high.

==================== ===== =====================================================
Field                Width Meaning
==================== ===== =====================================================
``context``          3
``kind``             2     section 3.2 table
``inverse``          1     inverse transform
``trip``             1     rotation into trip 1's (0) or trip 2's (1) frame
``length_m1``        6     dwell length minus one
``a_bank``           4
``a_shift``          6     normalization of ``a`` (section 2.2)
``a_mask``           64    bins of ``a`` kept, all ones without a mask
``a_live``           1     samples ``n >= L`` of ``a`` set to zero
``a_zero``           1     ``a`` is zero, the merge gives ``-b``
``b_bank``           4
``b_shift``          6     normalization of ``b``
``b_zero``           1     ``b`` is zero, the merge gives ``a``
``a_align``          7     alignment of ``a`` in the merge
``b_align``          7     alignment of the rotated or normalized ``b``
``out_mask``         64    bins of the output kept, all ones without a mask
``write_on``         1     output written into ``write_bank``
``write_bank``       4
``power_on``         1     ``S[k]`` written into ``power_row``
``power_row``        2
``dot_on``           1     ``<p, out>`` formed, ``p`` from ``dot_bank``
``dot_bank``         4
``dot_shift``        6     normalization of ``p``
``final_on``         1     output sent to the final-spectrum and load ports
``final_trip``       1
``final_keep``       64    kept bins of the load, section 6.1 of the spectral
                           specification
``final_noise_h``    48    ``N2`` of H, Q2
``final_noise_v``    48    ``N2`` of V, Q2
``tag``              4     gate tag of the final outputs
==================== ===== =====================================================

The merge saturates to 131,071 for ``CLEAN`` and to 65,535 for ``REST``.
The other ports of the lane are listed in the table below.

======================== ===== ===== ===============================================
Port                     Dir   Width Meaning
======================== ===== ===== ===============================================
``issue_valid``          in    1
``issue_ready``          out   1     a pass can enter in this cycle
``a_*``, ``b_*``         out   \-    read ports ``a`` and ``b`` of section 3.1
``p_*``                  out   \-    read port of the dot operand
``w_*``                  out   \-    write port of section 3.1
``difference_address``   out   9     ``{context, pulse}``
``difference_data``      in    16    phase difference, two cycles after
``power_valid``          out   1     ``S[k]`` of a pass with ``power_on``
``power_address``        out   11    ``{context, row, bin}``
``power_data``           out   42    ``|H|**2 + |V|**2``, code squared
``final_valid``          out   1     one bin of a final spectrum
``final_tag``            out   4
``final_trip``           out   1
``final_bin``            out   6
``final_data``           out   80    ``{H re, H im, V re, V im}``
``load_valid``           out   1     one bin of a refit load, with ``final_*``
``load_h``, ``load_v``   out   48    ``4 |X|**2`` or ``N2`` outside the kept bins
``done``                 out   1     one cycle, the pass is complete
``done_context``         out   3
``done_length``          out   5     bit length of the output after its mask
``done_dot_h``           out   48    ``<p, out>`` of H, signed
``done_dot_v``           out   48
======================== ===== ===== ===============================================

A pass reads its operands in the 64 cycles after it is taken, and the next
pass can be taken in the cycle after the last read. Output bin ``k'`` (in
bit-reversed order) is written ``WRITE_DELAY + k'`` cycles after the pass
was taken, where ``WRITE_DELAY`` is a constant of the lane (at most 112),
and ``done`` follows the last write within 8 cycles. The sequencer uses
``WRITE_DELAY`` to reserve the banks.

Each issue field enters on a port named ``issue_`` and the field name.
Word ``n`` of ``a`` and ``b`` and the difference of pulse ``n`` are read
``n`` cycles after the pass was taken, so word 0 is read in the taking
cycle, and a port is driven only for an operand that the kind uses.
``WRITE_DELAY`` is 109 for every kind. The dot operand is read in the bin
order of the output: the word of the bin at output position ``k'`` is read
``WRITE_DELAY - 8 + k'`` cycles after the pass was taken, so the sequencer
holds ``dot_bank`` for those 64 cycles. The power, final-spectrum and load
words of position ``k'`` leave ``WRITE_DELAY + 5 + k'`` cycles after the
pass was taken, and ``done`` comes 6 cycles after the last write.
``done_dot_h`` and ``done_dot_v`` are zero unless ``dot_on`` is set.

The lane takes 20 MULT18X18D: 3 in each transform, 2 in the sine and
cosine generator that H and V share, 4 per polarization in the rotation,
and 4 that form either the squares of the powers and loads or the products
of the dot product. A pass must therefore not set ``dot_on`` together with
``power_on`` or ``final_on``. A 20-bit output field enters its multiplier
shifted right by 2 and the part of its two low bits is added in logic, so
every square and product is exact.

3.3 Vector unit
~~~~~~~~~~~~~~~

A vector pass reads one word a cycle of up to two slots and writes one
slot, both polarizations together. The kinds are listed in the table
below.

============ =================================================================
Kind         Result
============ =================================================================
0 ``WINDOW`` ``windowed`` of the spectral specification, section 3.6, from
             the gate buffer, with the window sums of the chosen window
1 ``UPDATE`` ``merge(a, scale_rows(b, (q_h, x_h), (q_v, x_v)), sign, 17)``,
             optionally ``<out, out>`` per polarization
2 ``COPY``   ``a`` normalized to 17 bits, with ``<out, out>``
3 ``PEAK``   no write, the bit length of the words of ``a`` inside a mask
============ =================================================================

The issue fields are listed in the table below.

==================== ===== =====================================================
Field                Width Meaning
==================== ===== =====================================================
``context``          3
``kind``             2
``trip``             1     ``WINDOW``: trip of the series
``gate_bank``        1     ``WINDOW``: gate buffer bank
``window``           2     ``WINDOW``: 0 rectangular, 1 Hamming, 2 Blackman
``length_m1``        6     ``WINDOW``: dwell length minus one
``window_shift``     5     ``WINDOW``: block shift common to H and V, 0 to 16
``a_bank``           4
``a_shift``          6
``a_zero``           1     ``UPDATE``: ``a`` is zero, the result is ``sign *
                           scaled``
``b_bank``           4
``b_shift``          6     normalization of ``b`` to 17 bits
``scale_h``          18    ``q_h``, 0 for a zero row
``scale_v``          18    ``q_v``
``row_align_h``      7     alignment of the scaled H row to the larger
                           exponent
``row_align_v``      7
``b_zero``           1     the scaled block is zero, the result is ``a``
``a_align``          7     alignment of ``a`` in the merge
``b_align``          7     alignment of the scaled block in the merge
``subtract``         1     sign -1
``mask``             64    ``PEAK``: bins taken
``dot_on``           1
``write_bank``       4
==================== ===== =====================================================

The other ports are the store ports ``a_*``, ``b_*`` and ``w_*`` of section
3.1, the gate buffer ports of ``rsp_s_input`` (``h_read_address``,
``h_read_data``, ``v_read_address``, ``v_read_data``, two cycles), and the
results listed in the table below.

======================== ===== ===== ===============================================
Port                     Dir   Width Meaning
======================== ===== ===== ===============================================
``issue_valid``          in    1
``issue_ready``          out   1
``done``                 out   1     one cycle, the pass is complete
``done_context``         out   3
``done_length``          out   5     bit length of the result, or of the masked
                                     words of ``PEAK``
``done_dot_h``           out   48    ``<out, out>`` of H
``done_dot_v``           out   48
``done_energy_q16``      out   24    ``WINDOW``: ``G_q16``
``done_lag_q16``         out   24    ``WINDOW``: ``G1_q16``
======================== ===== ===== ===============================================

Each issue field enters on a port named ``issue_`` and the field name
(``issue_context``, ``issue_a_shift``). Word ``n`` of ``a`` and ``b`` is
read ``n + 1`` cycles after the pass was taken, and the gate buffer is
read seven cycles later, so that the samples meet their stretched weight
without a delay line. The next pass can be taken 65 cycles after the one
before. Word ``n`` of the result is written ``WRITE_DELAY + n`` cycles
after the pass was taken, with ``WRITE_DELAY`` = 28 for every kind, and
``done`` follows 96 cycles after the pass was taken, 5 after the last
write. ``done_dot_h`` and ``done_dot_v`` are zero unless the pass forms a
dot product (``COPY``, or ``UPDATE`` with ``dot_on``), and the window sums
are zero outside ``WINDOW``.

The unit takes 8 MULT18X18D. Four form the sample and weight products of
``WINDOW`` and the scale products of ``UPDATE``, which never occur in the
same pass, with the scalar taken as an unsigned 18-bit factor. The other
four form the dot product, and two of them form ``w[n]**2`` and ``w[n] *
w[n-1]`` in a ``WINDOW`` pass. The interpolation product of the stretched
weight is built from adders, because it is needed in the stage in which
the previous pass may still use the dot multipliers.

3.4 Ratio unit
~~~~~~~~~~~~~~

The ratio unit forms ``ratio`` of the spectral specification, section 5,
for both polarizations, from two pairs of dot products (48 bits, signed)
and their exponents (10 bits, signed). It gives ``q_h``, ``q_v`` (18 bits)
and ``x_h``, ``x_v`` (10 bits, signed) at most 48 cycles after ``start``,
with a one-cycle ``done``.

Each polarization has its own serial divider, which forms the 19 bits of
``2 N' / D'`` one a cycle, so ``done`` comes 26 cycles after ``start`` and
the unit takes no multiplier. A ``start`` abandons a ratio whose ``done``
has not come. The results are held until the next ``done``. The exponent
is formed in 10 bits, so a value outside -512 to 511 wraps.

3.5 Decision unit
~~~~~~~~~~~~~~~~~

The decision unit runs one task at a time for one context, on that
context's power rows, and keeps the decisions of every context. The tasks
are listed in the table below, with the model functions they follow.

============= ============================================== =================================
Task          Work                                           Model
============= ============================================== =================================
0 ``PROBE``   noise of both probe rows, clutter tests,       ``clutter_levels``,
              ``notch_mode``, trip order, window              ``clutter_test``
1 ``TRIP_A``  notch of A when seen, provisional band of A,   ``notch_half_width``,
              coherence of A and B when A is notched         ``band_decide``,
                                                             ``coherence_log2``
2 ``TRIP_B``  tests, notch and band of B, late test of       ``far_level``, ``clutter_like``
              trip 1 and second band
3 ``BAND_A``  band of A, late tests of trip 1, second band,  ``process_gate`` steps 8 and 9
              swap
4 ``FINAL``   noise per bin ``N2`` of a final spectrum       ``noise_per_bin``
============= ============================================== =================================

Its ports are listed in the table below. The power rows are written by
the lane. ``view_context`` selects the context whose decisions appear on
the ``view_*`` outputs in the next cycle.

======================== ===== ===== ===============================================
Port                     Dir   Width Meaning
======================== ===== ===== ===============================================
``power_valid``          in    1     from the lane
``power_address``        in    11    ``{context, row, bin}``
``power_data``           in    42
``task_valid``           in    1
``task_ready``           out   1
``task_context``         in    3
``task_kind``            in    3
``task_settings``        in    352   settings words 0 to 10 of the context
``task_exponent``        in    8     exponent of the row the task reads (row 0
                                     and 1 for ``PROBE`` read ``task_exponent`` and
                                     ``task_exponent_2``), or of the final spectrum
``task_exponent_2``      in    8
``task_energy_q16``      in    24    ``G_q16`` of the window of the rows
``task_trip``            in    1     ``FINAL``: trip of the spectrum
``done``                 out   1     one cycle, the task is complete
``done_context``         out   3
``view_context``         in    3
``view_window``          out   2     0 rectangular, 1 Hamming, 2 Blackman
``view_trip_a``          out   1     trip A, after the swap of ``BAND_A``
``view_early``           out   64    notch and provisional band of A
``view_notch_1``, ``_2`` out   64
``view_band_1``, ``_2``  out   64
``view_region_a``        out   64    region of trip A after the swap
``view_region_b``        out   64    region of trip B after the swap
``view_keep_1``, ``_2``  out   64    kept bins of each trip's load
``view_noise_h``, ``_v`` out   48    ``N2`` of the last ``FINAL`` task
======================== ===== ===== ===============================================

The window sums of the Blackman probe and of the chosen window come from
the ``WINDOW`` passes. The rows, exponents and window energy that each
task takes are listed in the table below. Rows 0 and 1 hold trips 1 and
2, and trip A is the first trip of ``PROBE``, before the swap.

============= ======================= ========================= ===================
Task          Rows read               ``task_exponent``         ``task_energy_q16``
============= ======================= ========================= ===================
``PROBE``     0 and 1                 row 0, row 1 on           Blackman probe
                                      ``task_exponent_2``
``TRIP_A``    A, and B when A is seen row A                     chosen window
``TRIP_B``    2                       row 2                     chosen window
``BAND_A``    3                       row 3                     chosen window
``FINAL``     none                    final spectrum of         chosen window
                                      ``task_trip``
============= ======================= ========================= ===================

A task is taken in a cycle in which ``task_valid`` and ``task_ready`` are
both high, and ``task_ready`` stays low until its ``done``. The rows that
a task reads must be written before it is taken. The lane can write the
rows of other contexts while a task runs, because the power store has a
write port of its own. The decisions of a task are written into the
record of its context in the cycle of ``done``, so a ``view_context``
equal to ``done_context`` in that cycle shows them in the next cycle.
``view_noise_h`` and ``view_noise_v`` are valid in the cycle of the
``done`` of a ``FINAL`` task and held until the next ``FINAL`` of any
context.

``PROBE`` clears the notches, bands, provisional band and regions of its
context and sets both kept-bin masks to all ones. Until ``BAND_A``,
``view_trip_a`` gives the first trip of ``PROBE``, and the region and
kept-bin outputs are valid from the ``done`` of ``BAND_A``. ``rst`` does
not clear the records, so the outputs of a context are undefined until its
first ``PROBE``.

The longest chain of each task is listed in the table below, with the
most cycles from the take to ``done`` found in simulation of 1,890 tasks
(210 gates of the weather model and of the committed spectral cases). A
row scan takes 72 cycles and a band decision 220, so a task with two band
decisions takes about 83 cycles more than the two decisions.

============= ============================================================ ======
Task          Longest chain                                                Cycles
============= ============================================================ ======
``PROBE``     two row scans, the tests of trip 2, two cross products       288
``TRIP_A``    scan of B, band of B, band of A next to its notch            523
``TRIP_B``    scan, band without a notch, band with the late notch         523
``BAND_A``    scan, band, band with the late notch of trip 1               525
``FINAL``     noise per bin, two products with ``64 - K``                  105
============= ============================================================ ======

The band decision of a task without a notch starts as soon as its row is
scanned, and the notch of a possible late test is formed while it runs,
so a late notch costs only the second band decision. A notched trip A
needs the coherence of trip B, so the band decision of B runs first, on
the second row of the band's buffer, while row A is scanned and notched.

The unit takes 3 MULT18X18D, all in the band decision (the lag-one
product). The clutter tests, cross products, noise per bin, notch
half-width and ``N2`` use serial products, one bit a cycle. The power
store is 2,048 words of 42 bits (``{context, row, bin}``) in five DP16KD,
read through two registers. The band decision reads its power one cycle
after its address, so it reads a buffer of two rows in distributed RAM,
which a row scan fills. The decisions of every context are kept in
distributed RAM, a notch as its half-width.

The noise per bin of the clutter tests is the H+V sum held at
``2**56 - 1``. The model has no limit, and the two differ only for a block
shift above 27, which an 18-bit sample with receiver noise does not reach.
A held noise level fails every clutter test whose level is at least 1, as
the exact value would. The noise per bin of ``FINAL`` is kept per
polarization up to ``2**61 - 1``, so ``N2`` is exact below ``2**48`` and
held at ``2**48 - 1`` above. The notch half-width is formed by
``rsp_s_decision_notch``, whose logarithm ``rsp_s_decision_log2`` gives
``log2_q11`` of the model with the leading one found in 8-bit groups. The
band decision is ``rsp_s_spectral_band`` (*Band Decision RTL (Variant S)*).

3.6 Block store
~~~~~~~~~~~~~~~

Every context has eleven slots, listed in the table below. Slots of the
same name in different contexts share a bank, so a bank holds eight slots
of 64 words and takes three DP16KD as 512 x 36, with one read and one
write port.

===== ====== ===================================================================
Bank  Slot   Held
===== ====== ===================================================================
0     ``S1`` windowed series of trip 1 (probe, then the chosen window)
1     ``S2`` windowed series of trip 2
2     ``F1`` spectrum of trip 1 with the chosen window
3     ``F2`` spectrum of trip 2
4     ``TA`` time block of an inverse transform
5     ``TB`` time block of the separation operator
6     ``C``  cleaned spectrum of trip B, then the final spectrum of trip A
7     ``R``  right-hand side, then the residual
8     ``P``  direction
9     ``Q``  image of the direction
10    ``X``  solution
===== ====== ===================================================================

A bank is addressed by ``{context, word}`` and uses all 512 of its words.
The address of a read is routed to the bank named with it. Each port is
wired only to the banks that the passes of section 4 use through it, as
listed in the table below. A read of another bank reads zero, and a write
to another bank is lost.

============ ==============================================================
Port         Banks
============ ==============================================================
lane ``a``   ``S1``, ``S2``, ``F1``, ``F2``, ``TA``, ``TB``, ``C``, ``P``, ``X``
lane ``b``   ``TA``, ``TB``
lane ``p``   ``P``
vector ``a`` ``F1``, ``F2``, ``C``, ``R``, ``X``
vector ``b`` ``P``, ``Q``
lane ``w``   ``F1``, ``F2``, ``TA``, ``TB``, ``C``, ``R``, ``Q``
vector ``w`` ``S1``, ``S2``, ``R``, ``P``, ``X``
============ ==============================================================

A bank that no port reads in a cycle reads the address of the lane's
``a`` port, or of its only reader when the lane's ``a`` port is not wired
to it, and the word is dropped. The lane forms the address of word 0 in
the cycle of its take, so this address reaches the RAM without a bank
match.

The word passes the RAM's read register and one more register and is then
selected by the bank number, delayed by as many cycles, so it reaches its
requester two cycles after the address. A write is registered once before the RAM,
which no reader sees, because a slot is read at the earliest some cycles
after the ``done`` of the pass that wrote it. Only ``R`` is written by
both units. Should a lane write and a vector write meet there, the lane
write is kept, but the sequencer never lets this happen. A word is never
read in the cycle in which it is written, so the RAMs have no collision
logic, and in simulation the store stops with an error should a read meet
a write.

The store was placed and routed alone (``nextpnr-ecp5 --out-of-context
--freq 160``, seed 1). Its figures are listed in the table below.

============ ====== ====== ====== ==========
Module       LUT4   FF     DP16KD Fmax (MHz)
============ ====== ====== ====== ==========
block store  1,234  1,171  33     186.7
============ ====== ====== ====== ==========

3.7 Sequencer
~~~~~~~~~~~~~

Each context runs the programme of section 4 in its order. A step enters
the issue pipeline when its context has no step in it, and it can do so
while earlier steps of the context still run. The steps that section 4
names wait until every earlier step of their context is complete. The
others wait only until the slots they read are written, which a pending bit
per slot records from the issue of the pass that writes the slot to its
``done``. A unit completes its passes in the order it took them, so the
context, step and slot of each ``done`` come from a short queue per unit.
At ``start`` the sequencer registers the tag, length, banks and the
larger peak of each trip. Two cycles later it allocates the lowest free
context, which is released when the ``done`` of its gate leaves. At the
allocation it writes the tag, length, gate buffer bank, iteration count
and the window shift of each trip into the context, writes the settings
into their block RAM straight from the ``settings`` input, and starts to
copy the 64 phase differences of the dwell from the header store (bits
15:0) into a table of 512 words of 16 bits at ``{context, pulse}``.
``settings`` must therefore hold from ``start`` to the allocation. The
core changes them only in the cycle before the start of a dwell's first
slot, and in simulation the sequencer stops with an error should they
change in between. The copy takes 66 cycles, and the lane reads the table through
``difference_address`` with the data two cycles later.

The context records are held in distributed RAM, one table per field and
per writer, so that every table has a single write port. The slot
lengths have a table per bank, and ``R``, which both units fill, has one
for each unit with a flag naming the later writer. The clearing of ``X``
at step 22 and of ``TA`` at a skipped step 23 is held in a flag per
context until the slot is next written. The slot and row exponents have a
table per bank and per row. The final exponents and noise are kept by
trip, and the lane finds those of trip A through the trip of A at step
32, which no longer changes after ``BAND_A``. The lane's dot product of
step 26 has a table of its own, and the vector unit's dot products of
steps 22 and 29 are written to two rows of the context in turn. The later
row is ``rr`` of alpha and the numerator of beta, and the earlier row is
``rr`` of beta, so ``rr`` is never copied. The settings, the final noise
and the dot products are held in block RAM. The settings are read for a
decision task, the others in the cycle before the commit that takes them.
No ``FINAL`` task and no pass that forms a dot product of a context can end
while a step of that context that reads them is in the pipeline. In
simulation the sequencer stops with an error should a dot product or a
final noise be written in the cycle in which it is read for a commit that
takes it. A ratio takes the later vector row with the earlier one (beta) or
with the lane's dot, a final lane pass takes the noise of its own trip, and
the end of a gate takes both. Only the
state that the select reads for every context in every cycle is held in
registers, namely the active and in-flight flags, the pending bits, the
unit counts and busy flags, the age matrix and the next step, whose unit,
barrier, window priority and banks read are decoded at the commit.

A context is a candidate when its step may run, its unit has no step on
the way and the unit is idle or, for the lane and the vector unit, within
12 cycles of its next take (65 cycles after the one before). Candidates
are registered, and the units select in turn, one a cycle, so a unit's
reservation is in place by its next turn. Only the chosen step reserves its
unit. The end of a gate is selected in the decision unit's turn and has no
unit, so it leaves the decision unit free even when a decision task was a
candidate in the same turn. Among the candidates of a unit
the window passes and steps 3 to 5 go first (parameter ``PROBE_FIRST``),
and otherwise the oldest gate, kept in an age matrix. A reservation ends
within 8 cycles, and in simulation the sequencer stops with an error when
a unit stays reserved for 16 cycles with no step in its issue register,
naming the contexts that wait for that unit.

A selected step passes the stages listed in the table below and then waits
in its unit's issue register until the unit is ready and its banks are
free. A ``done`` is registered once before it reaches the context record,
and the dependent step is taken 11 to 14 cycles after the ``done``,
depending on the turn of its unit.

====== ========================================================================
Stage  Work
====== ========================================================================
0      ``view_context`` set to the context
1      the context record: step, slot lengths, iteration state
2      decisions of the context (``view_*``), trip A and the banks of the
       step, slot exponents and scales
3      lengths, shifts of section 2.2, exponents and zero flags of ``a``,
       ``b`` and ``p``, masks, the larger ``x`` of an update, iteration and
       window tests
4      exponents after normalization, ``top + 18``, row alignments
5      exponent of the scaled block, exponent of a plain transform
6      larger operand, each exponent plus one, distances between them,
       branch of the programme
7      merge exponent, alignments, issue register, context record (step,
       pending bit, exponent of the written slot)
====== ========================================================================

A take that reads a bank holds the bank's read port for 66 cycles. The
lane reads ``P`` for the dot product of step 26 from ``WRITE_DELAY - 8``
to ``WRITE_DELAY + 55`` cycles after its take, so another pass can read
``P`` only while its reads end before that, in the first 36 cycles after
such a take and only when the reads of the dot product before have ended.
A lane take that writes a bank holds the bank against vector writes for
``WRITE_DELAY + 64`` cycles, because a vector pass writes from 28 cycles
after its take and can meet a lane pass taken up to 144 cycles earlier. A lane pass never meets a vector pass taken before it. A vector
pass also waits while the lane's issue register holds a pass that reads
one of its banks, so the two units never take one bank in the same cycle.
The sequencer's ``WRITE_DELAY`` is a parameter, set by the top to that of
the lane (109).

The holds are formed from records of the last takes of each unit, two for
reads and three for the lane's writes, each with the cycles that its hold
has left. The records cover every hold because a unit is taken at most
once in 64 cycles, and in simulation the sequencer stops with an error
should a unit be taken sooner. ``lane_issue_valid`` leaves a register. It
is formed from the next state of the lane's issue register and of the bank
flags, because the lane forms the address of word 0 in the cycle of its
take.

The exponents of the results are listed in the table below. ``e'`` is the
exponent of an operand after the shift of section 2.2, to 17 bits unless
the pass kind reads it at 16.

============== ===================================================================
Result         Exponent
============== ===================================================================
``PLAIN``      ``e'_a``, plus 4 when inverse, less 16 more when ``a`` (after its
               mask) is zero, because the model normalizes a zero block twice
``ROTATE``     ``e'_b`` at 16 bits
``CLEAN``,     ``e'_a`` when ``b`` is zero, ``e'_b`` when ``a`` is zero, else
``REST``       ``E = max(e'_a, e'_b) + 1`` with alignments ``E - e'``
``UPDATE``     as ``CLEAN`` with the scaled block as ``b``, of exponent
               ``e'_b + top + 18``, where ``top`` is the larger ``x`` of the rows
               with ``q`` not zero and a row is aligned by ``top - x``. The scaled
               block counts as zero when ``b`` or both ``q`` are zero.
``COPY``       ``e'_a``
``WINDOW``     ``-window_shift``, with ``window_shift = min(17 - L, 16)`` and ``L``
               the bit length of the larger peak of the trip's H and V
``<P, Q>``     ``e'_P`` plus the exponent of ``Q``
``<out, out>`` twice the exponent of ``out``
============== ===================================================================

Exponents are formed in 12 bits and kept in 8, so a descriptor outside
-128 to 127 wraps. Trip A, the window and the masks are read from the
decision unit in stage 2. Before ``BAND_A`` the decision unit gives the
first trip of ``PROBE`` as trip A, and the region of trip B for steps 15
and 16 is the notch and band of trip B. ``N2`` of a trip is taken from
``view_noise_h`` and ``view_noise_v`` with the ``done`` of its ``FINAL``
task. Step 22 sets ``X`` to zero (exponent 0, length 0), as does a gate
with no iteration for ``TA``.

The sequencer takes ``a_zero`` of a ``CLEAN`` pass from the length of
``a``. The model also takes ``a`` as zero when ``live`` clears every
sample of it that is not zero, which can happen only in step 26 with a
dwell shorter than 64 pulses and ``TA`` zero below the dwell length. The
two would then differ.

The sequencer with eight contexts was placed and routed alone at commit
``d434442`` (``nextpnr-ecp5 --out-of-context --placer static --freq
120``, seed 1). Its figures are listed in the table below, with the logic
cells that the packer reports (LUT4, two per CCU2C and those of the
distributed RAM).

============ ====== ====== ======== ====== ==========
Module       Cells  FF     DPR16X4  DP16KD Fmax (MHz)
============ ====== ====== ======== ====== ==========
sequencer    4,101  5,333  108      26     126.0
============ ====== ====== ======== ====== ==========

The DP16KD hold the settings (ten), the final noise (six), the dot
products (nine) and the phase differences (one).

3.8 Top
~~~~~~~

``rsp_s_spectral`` holds the units above and meets the core through the
ports listed in the table below. A gate is taken at ``start`` with the
intake's slot outputs and the core's gate tag, and its results leave with
that tag. ``done`` of a gate comes at most ``LATENCY_SLOTS`` (8) slots
after its ``start``, before the hand-off of that slot, and after its last
final-spectrum and load word. The decision outputs are registered with
``done`` and held until the next one. The top passes ``CONTEXTS`` (8) to
the sequencer and the table files to the lane, the vector unit and the
decision unit.

======================== ===== ===== ===============================================
Port                     Dir   Width Meaning
======================== ===== ===== ===============================================
``start``                in    1     slot start of a gate
``tag``                  in    4     gate tag, the slot count modulo 16
``bank``                 in    1     gate buffer bank
``header_bank``          in    1     header store bank
``length_m1``            in    6     dwell length minus one
``peaks``                in    68    ``max(|I|, |Q|)`` of H1, V1, H2, V2
``settings``             in    352   register words 0 to 10
``h_read_address``       out   8     gate buffer, as ``rsp_s_input``
``h_read_data``          in    36
``v_read_address``       out   8
``v_read_data``          in    36
``header_read_address``  out   7     header store, as ``rsp_s_input``
``header_read_data``     in    34
``final_*``, ``load_*``  out   \-    as the lane, section 3.2
``done``                 out   1     one cycle, decisions of ``done_tag`` valid
``done_tag``             out   4
``overrun``              out   1     one cycle, ``start`` found no free context
``window_code``          out   2     with ``done``
``first_trip``           out   1     trip A after the swap
``notch_1``, ``notch_2`` out   64
``band_1``, ``band_2``   out   64
``region_1``,            out   64    kept-bin masks of the loads
``region_2``
``noise_h_1`` to         out   48    ``N2`` per polarization and trip
``noise_v_2``
``exponent_1``,          out   8     exponent of each final spectrum
``exponent_2``
``energy_q16``,          out   24    window sums of the chosen window
``lag_q16``
======================== ===== ===== ===============================================

The top gives the sequencer the lane's ``WRITE_DELAY`` (109 cycles),
with which the sequencer reserves the banks, so the two change together.

The whole engine was placed and routed out of context with ``make
ooc-s-spectral`` (``synth_ecp5 -nowidelut``, ``nextpnr-ecp5
--out-of-context --placer static --freq 120``, nextpnr's default seed) at
commit afa0713. Its figures are listed in the table below.

============ ====== ====== ======== ====== ========== ==========
Module       Cells  FF     DPR16X4  DP16KD MULT18X18D Fmax (MHz)
============ ====== ====== ======== ====== ========== ==========
engine       32,502 27,116 152      125    31         101.7
============ ====== ====== ======== ====== ========== ==========

The engine is below the 120 MHz out-of-context target. The worst path
(9.83 ns, of which 7.11 ns routing) runs inside the vector unit, from its
``reading`` flag through ``first`` into the carry chain of the window
weight's step remainder. The same netlist placed on seed 1 (at 5197665)
reaches 108.9 MHz with its worst path in the lane's second transform, so the
worst path moves between units from one placement to the next.
``lane_issue_valid`` and ``vector_issue_valid`` leave registers, and the
store takes the lane's ``a`` port as a bank's default address, so the
lane's take reaches a bank's RAM through the lane's own read address only.

4. Programme
------------

The programme of a gate is listed in the table below. ``A`` and ``B`` are
the trips of the spectral specification, section 2, resolved when the
step is issued. Steps 6 to 9 run only when the window is not Blackman.
Steps 23 to 30 repeat at most ``cg_iterations`` times while ``rr`` is
positive for H or V and trip B's region is not empty.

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

Steps 5, 6, 10 to 12, 14 to 16, 18 to 20, 27, 29 and 32 to 37 wait
until every earlier step of their gate is complete, and the others only
until the slots they read are written. Step 29 is issued before step 28,
so beta is formed while the solution is updated. The ratio of step 30
waits for ``R`` from step 29, and the update of step 30 is a step of its
own that also waits for that ratio. The test of the iterations is made
when step 23 is selected. When it fails, the gate goes on to step 31, or
to step 32 with ``TA`` taken as zero when no iteration ran. Window passes and steps
3 to 5 are selected ahead of older gates, steps 3 to 5 so that a new gate
reaches its chosen window within its slot.

5. Cycle budget
---------------

A gate takes 11 to 30 lane passes (30 with four iterations and a window
other than Blackman), 7 to 21 vector passes, up to 8 ratios and 6 decision
tasks. At 65 cycles a pass the lane is busy at most 1,950 of the 2,240
cycles of a slot and the vector unit at most 1,365.

The schedule was simulated with ``scripts/engine_schedule.py`` (the engine
schedule run record) on 378 gates of the weather model, whose traces give
the passes and branches of each gate, in sequences of 2,400 and 2,800
gates. The figures it takes are listed in the table below. The unit
figures are those of section 3, and the issue delay was measured on the
sequencer of section 3.7 with its units replaced by models of their
timing.

===================== ============================================ ===========
Figure                Cycles                                       Source
===================== ============================================ ===========
lane pass             next take after 65, done after 178           section 3.2
vector pass           next take after 65, done after 96            section 3.3
ratio                 26                                           section 3.4
``PROBE``             288                                          section 3.5
``TRIP_A``            303, 523 with a notch                        section 3.5
``TRIP_B``            303, 523 with a second band decision         section 3.5
``BAND_A``            305, 525 with a second band decision         section 3.5
``FINAL``             105                                          section 3.5
issue delay           13 from a ``done`` to the dependent take     measured
===================== ============================================ ===========

A gate alone takes at most 9,036 cycles (4.03 slots). With gates in
flight it also waits for the lane, busy 59% of the time in a realistic mix
and 86% for the worst gates back to back, and for the decision unit, busy
68% to 72%. The results measured by the model on the mix with the worst
gates inside are listed in the table below. The deadline is the hand-off
of the last slot of the latency, and the latencies are in slots after
``start``.

======== ======= ================= ============== ======== ===== ====== ====
Contexts Latency Steps 3 to 5      Issue delay    Overrun  Late  Window Max
======== ======= ================= ============== ======== ===== ====== ====
5        5       first             13             77       334   0      5.98
6        5       first             13             16       509   0      6.50
7        7       in age order      13             0        0     35     6.66
7        7       first             13             1        1     0      7.08
8        8       first             13             0        0     0      7.08
7        7       first             10             0        0     0      6.85
======== ======= ================= ============== ======== ===== ====== ====

Seven contexts with a seven-slot latency leave one overrun and one late
gate of 2,800 at these figures. They are at the edge, so a few cycles either way in a unit or in the issue delay move a
gate across the deadline. An issue delay of 10 cycles meets every gate,
but 11 and 12 do not, so only 8 contexts with a latency of 8 slots give a
margin in these runs. Without steps 3 to 5 first,
the window passes of a new gate miss their slot.

The engine therefore has eight contexts and ``LATENCY_SLOTS`` is 8, and
steps 3 to 5 of a gate go ahead of older gates on the lane and the decision
unit, as its window passes do on the vector unit. A bank then holds 512
words, the depth of its DP16KD, so the store needs no more EBR.

6. Status
---------

Every unit of the engine is built and bit-exact against the model on its
own testbench, and the whole engine matches ``process_gate`` on the 60
gates of its top testbench and on 2,048 gates at the full gate rate (worst
latency 6.13 slots). The whole core with the
engine passes its testbench and the top-level testbench compares every
product record of the committed short case. The engine reaches only
101.7 MHz out of context (section 3.8), below its 120 MHz target, and the
variant S image has not been placed and routed with it. The decision
unit with its band decision reaches 138.4 MHz out of context at ``b172220``.
