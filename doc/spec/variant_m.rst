..
   ----------------------------------------------------------------------
   variant_m.rst : variant M rules fixed ahead of its RTL
   ----------------------------------------------------------------------

Variant M Rules
===============

1. Design
---------

Variant M keeps the shell, the front end and the recoherence of variant S
and replaces the spectral back end with a two-pulse or three-pulse canceller
(coefficients 1, -1 and 1, -2, 1, as in "FPGA Implementation of MTI Radar
Pulse Cancellers", section 4) and per-gate pulse-pair accumulators in EBR,
on dwells of 16 to 32 pulses. Its RTL is not built yet. The rules below are
fixed now because they change what the front end and the corner turn must
carry.

2. Canceller History
--------------------

The canceller keeps, per gate and stream, the last one or two recohered
samples. History from another range grid, another transmit frequency or
from before a fault would leave clutter in the output. An example shows
the size of the error: with D changed from 10 to 20 at a
dwell start, gate 500 moves from 30 km to 60 km, and the first two
three-pulse outputs of a stationary clutter sample ``x`` against a stale
sample ``a`` are ``x - a`` and ``a - x``. Over a 16-pulse dwell the residual
is ``2*|x|**2/16``, about 9 dB of suppression where 40 dB is required.

Each trip therefore keeps a count of valid history pulses, per gate grid
rather than per gate, because every gate of a pulse shares the same
validity.

* The count is cleared by a back-end reset, by a pulse whose trip valid bit
  is clear, and by a dwell start whose header shows a change of
  ``decimation``, ``prt``, ``range_zero``, ``gate_count_m1``, the
  matched-filter bank or an AFC step (header word 1 bit 1).
* The count grows by one with every valid pulse, up to the canceller order.
* A canceller output is formed and accumulated only when the count has
  reached the canceller order, so every input of the output is valid.
* The accumulators are normalized by the number of outputs accumulated in
  the dwell, which is carried in the product record's flags. A dwell with
  fewer than two accumulated outputs is marked invalid.

3. Verification
---------------

The canceller unit testbench will change D at a dwell start, reset the back
end in mid-dwell and drop the reference for one pulse, and check that no
output uses history from before the event and that clutter is suppressed by
at least 40 dB in the first dwell after it. This test is not built.
