..
   ----------------------------------------------------------------------
   core_s_rtl.rst : variant S core ports, slot schedule and reset
   ----------------------------------------------------------------------

Variant S Core RTL
==================

1. Design
---------

The module ``rsp_core_s`` runs entirely on ``backend_clk`` (90 MHz). It
takes one dwell at a time from the corner turn, gate by gate, and gives one
product record per gate and trip. It contains the intake (``rsp_s_input``),
two spectral units (``rsp_s_spectral``, one for H and one for V) and two
moments units (``rsp_s_moments``, one per trip). The arithmetic of every
unit is defined bit for bit in the spectral arithmetic specification, and
the algorithm in the spectral and moments specifications. This document
adds the ports, the slot schedule and the reset behaviour.

Every gate is processed in a fixed slot of 2,240 cycles. The two spectral
units start in the same cycle on the same gate and run in lockstep, so the
latency from the last sample of a gate to its records does not depend on
the data.

2. Ports
--------

The ports of ``rsp_core_s`` are listed in the table below. Every port
belongs to ``backend_clk``. Widths are in bits.

==================== ===== ===== ================================================
Port                 Dir   Width Meaning
==================== ===== ===== ================================================
``backend_clk``      in    1     90 MHz back-end clock
``rst_backend``      in    1     synchronous reset, active high
``ct_valid``         in    1     corner-turn stream, section 3
``ct_ready``         out   1     low in reset and while both gate banks are full
``ct_kind``          in    2     0 header, 1 sample, 2 dwell end
``ct_gate``          in    11    gate of a sample
``ct_stream``        in    2     stream of a sample, or header word number
``ct_pulse``         in    6     pulse
``ct_data``          in    36    sample (I in 35:18, Q in 17:0) or header word
``pr_valid``         out   1     product record valid
``pr_ready``         in    1     product record accepted
``pr_trip``          out   1     0 for trip 1, 1 for trip 2
``pr_gate``          out   11    gate of the record
``pr_last``          out   1     trip-2 record of the last gate of the dwell
``pr_field``         out   128   eight 16-bit fields, field 0 in bits 15:0
``backend_regs``     in    1024  32 register words, word ``i`` in bits
                                 ``32i+31:32i``
``backend_status``   out   512   16 status words, word ``i`` in bits
                                 ``32i+31:32i``
==================== ===== ===== ================================================

3. Intake
---------

The intake keeps the settings of the dwell from the header words of pulse
0: the dwell number and length from word 0 and the gate count from word 1.
For every pulse it stores the trip-1 and trip-2 valid flags of word 1 and
the burst phase and phase difference of word 2 in a header store of two
banks, one per dwell, 128 entries of 34 bits.

Samples are written into a gate buffer per polarization, 256 words of 36
bits at address ``{bank, trip, pulse}``. Both buffers have two banks, so
one gate is received while the previous one is processed. While a gate
arrives, the largest ``max(|I|, |Q|)`` of each of its four streams is kept
for the block shift. The last sample of stream V2 (pulse ``L-1``) marks the
bank full, which is the gate-complete event.

``ct_ready`` is low while the bank to be written is still full, and for the
header word 0 of pulse 0 while the other header bank still serves a gate
that waits or runs. A header or dwell-end word is otherwise accepted at
once.

4. Slot schedule
----------------

A slot starts in the cycle after the gate-complete event when no slot is
running, and otherwise in the cycle after the running slot ends. It lasts
exactly 2,240 cycles, and its gate bank is released in its last cycle. At
the highest gate rate (2.5 M gates/s per stream) a gate arrives every 2,304
cycles, so the slot stays 2.8% ahead of the arrivals and the gate banks
never fill. A reader that is faster than the slot, for example with
``backend_clk`` more than 2.8% slow against the sample reference, is held
off by ``ct_ready``. The corner turn then falls behind, and its own overrun
check drops and counts the dwell that finds no free half.

5. Reset
--------

``rst_backend`` resets the whole back-end domain, which includes the corner
turn, so the core never sees a dwell that started before the reset. While
it is high, ``ct_ready`` and ``pr_valid`` are low and no transfer takes
place. It empties both gate banks, stops the slot timer, clears every valid
flag in the pipelines and returns the dwell settings to their reset values
(length 64, gate count 2,048). After release, the first gate starts a slot
as soon as it is complete, and the first records are those of the first
dwell that the corner turn sends after its own reset.

6. Verification
---------------

Each primitive is compared with the model on vectors drawn by
``tests/unit/s_selfcheck/gen_vectors.py``, and the intake is run at the
highest gate rate for three dwells with ``backend_clk`` 0.1% slow (no
stall, slots at least 2,240 cycles apart) and 5% slow (stalls, slots
exactly 2,240 cycles apart). ``make s-selfcheck`` runs
all of them.
