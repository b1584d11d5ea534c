..
   ----------------------------------------------------------------------
   core_s_top.rst : variant S core top, gate hand-off and resources
   ----------------------------------------------------------------------

Variant S Core Top
==================

1. Design
---------

``rsp_core_s`` joins the intake, the spectral unit, the refit engine, the
moments unit and the record output on ``backend_clk``. Its ports, slot
schedule, status words and reset are those of the variant S core RTL
specification. This document adds the hand-off of a gate from one stage to
the next, the stores that the core keeps between the units, and the
measured size of the core.

A gate passes three stages. The spectral unit keeps up to eight gates in
flight and gives each gate's results at most ``LATENCY_SLOTS`` (8) slots
after its start. A gate started in slot ``s`` moves to the refit engine at
the hand-off of slot ``s + 7``, runs in the refit engine during slot ``s +
8`` and in the moments unit during slot ``s + 9``. The stages are joined by
one hand-off per slot, a fixed program of 131 cycles that starts
``HANDOFF_CYCLE`` (2,136) cycles after the slot start. In it the refitted
rows of the refit gate are copied out of the refit store into the power
store of the moments unit, and the refit-store load of the next gate is
copied in. In its last cycle the refit engine and the moments unit are
started. Both programs therefore start in the same cycle of every slot,
and the latency from the gate-complete event to the records of a gate does
not depend on the data.

2. Hierarchy
------------

The instances of ``rsp_core_s`` are listed in the table below.

=================== ==================== =====================================================
Instance            Module               Work
=================== ==================== =====================================================
``intake``          ``rsp_s_input``      corner-turn stream, gate buffers, header store, slot
                                         timer
``spectral``        ``rsp_s_spectral``   window, transforms, decisions, cross-trip separation,
                                         refit-store load, H and V in lockstep
``refit``           ``rsp_s_refit``      both trips of a gate, trip 1 as spectrum A
``moments``         ``rsp_s_moments``    both records of a gate
``output_queue``    ``rsp_s_output``     eight-entry record queue onto the product stream
=================== ==================== =====================================================

Words 0 to 10 of ``backend_regs`` are copied when the slot of a dwell's
first gate opens and are kept for each gate by its tag (section 3). The
refit engine takes ``max_passes``, ``settle_shift`` and
``settle_velocity``, the moments unit the offsets and thresholds of words 6
to 8, and the spectral unit words 0 to 10.

3. Stores between the units
---------------------------

The spectral unit writes its results while the refit engine and the moments
unit work on older gates, so the core keeps the stores listed in the
table below. Each is read with two register stages, so it maps onto EBR.

================ ============ ========== ==================================================
Store            Words x bits Address    Held
================ ============ ========== ==================================================
final spectra    2,048 x 80   tag, trip, ``{H re, H im, V re, V im}`` of the final spectrum,
                              bin        written by the spectral unit, read by the moments
                                         unit two hand-offs after the gate leaves it
refit loads      1,024 x 96   tag bits   ``{H, V}`` power in Q2, written by the spectral
                              2:0, trip, unit, copied into the refit store at the gate's
                              bin        hand-off
refitted power   128 x 96     trip, bin  copied from the refit store at the hand-off, read
                                         by the moments unit until the next one
================ ============ ========== ==================================================

The tag is the slot count modulo 16. The gate with the same tag starts 16
slots later, and the gate with the same low three bits eight slots later,
while the moments unit has finished reading a gate's spectrum by the end
of slot ``s + 9`` and the hand-off has copied its load in slot ``s + 7``.
Neither can be written before its own slot. The refitted power is written
only during the hand-off, while the moments unit is idle. A word of these
stores is therefore never read for use in the cycle it is written, and the
stores have no collision logic. A hand-off that moves no gate still reads
the loads of the oldest gate, which the spectral unit may be writing in
that cycle, but no refit is started on them. In simulation the core stops
with an error should a load be written in the cycle in which a hand-off
that starts a refit reads it, or a spectrum or refitted row in the cycle in
which the moments unit reads a word that it takes. The moments unit takes
the words of a bin two cycles after their read, once for each bin of each
trip.

The refit engine and the moments unit take their decisions and settings
only at their start, so these are kept by tag, with the slot data of each
gate, in the distributed RAM tables listed in the table below. Each table
is 16 words deep. The settings and decisions of a unit are read in every
cycle, through one register, with the tag of the gate in that unit's stage.

================== ====== ====================================================== ==============
Table              Bits   Held                                                   Written at
================== ====== ====================================================== ==============
slot data          19     gate number, last-gate flag, tag and the pulse-header  slot start
                          flags of the dwell
refit settings     24     ``max_passes``, ``settle_shift``, ``settle_velocity``  slot start
moments settings   96     words 6 to 8 (offsets and thresholds)                  slot start
refit decisions    322    notch masks, weather flags, H and V noise of both      ``done``
                          trips
moments decisions  516    window, first trip, notch and kept-bin masks, H and V  ``done``
                          noise, block exponents and window sums
================== ====== ====================================================== ==============

A tag is written again only 16 slots after its gate started, when the gate
has left both stages. The tables have no collision logic. The units sample
their entries with their start, from the read in the last cycle of the
hand-off, and in simulation the core stops with an error should the entry
of a valid gate in the refit or moments stage be written in that cycle.
Besides the refit results of section 4, only the
slot data travels with the gate. It is read at the gate's hand-off into a
19-bit register of the refit stage and moves to that of the moments stage
at the next hand-off. The pulse-header flags (trip-1 valid in every pulse,
trip-2 valid in every pulse, overrange in any pulse) are gathered by the
core from header word 1 as the headers arrive, in two banks that follow the
intake's header banks.

The core counts hand-offs in one three-bit register and stores the count
at each gate's start in a 16-word table by tag. A gate's age is the
present count less its stored count, and the oldest pending gate moves to
the refit stage at the hand-off at which its age is ``LATENCY_SLOTS - 1``
(7).

The output queue keeps the dwell ends (16 x 24) and one dropped-record
flag per gate position (64 x 1) in distributed RAM.

4. Hand-off
-----------

The hand-off program is listed in the table below. Cycle 0 is the first
cycle of the hand-off.

========== ==================================================================
Cycle      Action
========== ==================================================================
0          refit gate moves to the moments stage with the refit results,
           the gate started seven slots before to the refit stage; it is
           counted late when the spectral unit has not reported its
           ``done``
0 - 127    refit store and refit-load store read, address ``{trip, bin}``
2 - 129    refitted row written to the power store, load row written
           into the refit store at the same address
130        refit engine and moments unit started
========== ==================================================================

The refit store is read two cycles before it is written at every address,
so no refitted row is lost. The refit engine then runs 2,050 cycles and
ends about 60 cycles before the next hand-off. The moments unit runs 1,729
cycles.

When no slot follows a gate, the pipeline is drained by hand-offs of its
own, one ``SLOT_CYCLES`` (2,240) cycles after the last, for as long as the
spectral unit or the refit stage holds a gate. A drain hand-off ages the
gates in the spectral unit like a slot's hand-off. Hand-offs are always at least 2,240 cycles apart,
because the refit and moments programs must end before the next hand-off
moves their stores. A slot that starts just after a drain hand-off
therefore has its own hand-off delayed by at most 103 cycles, and the
latency of that gate grows by as much. A gate whose spectral unit has not
finished at its hand-off is dropped and counted in status word 6. It
passes the refit and moments stages unprocessed and leaves, without
records, when its moments program would start, so the dwell-end count of
the record output stays in gate order.

From the schedule, the first record of a gate reaches ``pr_valid`` about
21,920 cycles (244 us) after its gate-complete event when the hand-off is
not delayed and the product stream is ready. The top-level testbench
measured 19,680 cycles with a seven-slot latency (commit dfe8d6f), and the
eighth slot adds 2,240.

5. Spectral unit connection
---------------------------

The core connects the spectral unit through the ports of the spectral
block engine specification, section 3.8. The slot count modulo 16 is the
gate's tag (4 bits), and the final spectra and loads are written into the
stores of section 3 at ``{final_tag, final_trip, final_bin}``. ``done`` of
a gate must come before the hand-off of slot ``s + 7``. A gate that finds no free
context (``overrun``) never reports ``done`` and is counted late at its
hand-off.

6. Verification
---------------

``make core-s-unit`` runs ``tests/unit/core_s/run_core.sh``. It draws seven
dwells with ``model/rsp/weather.py``, forms their corner-turn stream
(headers, gates in the order H1, H2, V1, V2, dwell-end marker) and the
expected records with ``spectral.process_gate`` and ``moments.products``,
and runs ``tb_core_s`` in Verilator. The dwells are listed in the table
below.

====== ====== ===== ================================================= =====================
Dwell  Pulses Gates Echoes                                            Headers
====== ====== ===== ================================================= =====================
0      64     8     weather -60 dB, clutter -10 dB                    all valid
1      16     8     weather -45 dB, clutter -25 dB, trip 2 -50 dB     trip 2 invalid, pulse 0
2      64     8     weather -60 dB, clutter -30 dB, trip 2 -25 dB     overrange, dwell-end
                                                                      invalid bit
3      16     8     weather -40 dB, 2 m/s wide                        all valid
4      64     8     trip 1 -50 dB, trip 2 -53 dB                      cut by the reset
5      64     6     weather -55 dB, clutter -20 dB                    trip 1 invalid, pulse 12
6      16     6     receiver noise only                               all valid
====== ====== ===== ================================================= =====================

The reader offers one word every nine cycles, the rate of 2.5 M gates/s per
stream, so a 64-pulse gate arrives every 2,304 cycles and a 16-pulse gate
is held off by ``ct_ready``. The formatter drops ``pr_ready`` one cycle in
three and once for 4,000 cycles. After the fifth gate of dwell 4 the reader
waits until the last record of dwell 3 has left, so that gates of dwell 4
are still in flight, and the back end is then reset. The reader starts
dwell 5 in the first cycle after the reset. The testbench checks every record bit for bit and in order, that
``ct_ready`` and ``pr_valid`` stay low in reset, that every record of the
dwells before the reset arrived, that a 64-pulse dwell is never held off and
a 16-pulse dwell is, and status words 0 to 15 at the end. The script then
flips one bit of one expected record and requires the run to fail.

A second set of three dwells (``--scenario handoff``, seed 1) is listed in
the table below. Each of dwells 0 and 2 starts on an empty pipeline, and the
spectral unit writes the refit loads of its first gate while a hand-off
that moves no gate reads them, at the fourth hand-off of dwell 0 and the
second of dwell 2. The back end is reset after the fifth gate of dwell 1.

====== ====== ===== ================================================= =====================
Dwell  Pulses Gates Echoes                                            Headers
====== ====== ===== ================================================= =====================
0      32     4     trip 1 -45 dB at 3.5 m/s, trip 2 -30 dB at        all valid
                    -5 m/s
1      64     8     weather -55 dB, clutter -20 dB                    cut by the reset
2      16     4     as dwell 0                                        all valid
====== ====== ===== ================================================= =====================

The testbench counts the cycles in which a load word is written as such a
hand-off reads it, and with ``+expect_overlap`` it fails when there are
none, so that the set cannot pass by missing the overlap after a change of
the engine's timing. The records of dwells 0 and 2 must be bit-exact and no
simulation check may stop the run. At commit 7b58cc4 the set gives three
such cycles (load words 0x00A and 0x02B of dwell 0, 0x007 of dwell 2) and
16 records.

``make core-s-unit`` then runs ``tests/unit/core_s/run_checks.sh``, which
builds ``tb_core_checks`` around ``tb_core_s`` and plants one store or RAM
write at a time in a run of the seven dwells. The probes are listed in the
table below. A write at a read that a unit takes must stop the run on that
check's own message, and a write next to it, whose read is not taken, must
leave all 147 checks passing. Each planted write inverts the word it
replaces and is seen by exactly one rising edge, so nets are forced for a
cycle and registers are written at the falling edge. The settings probes
write the intake's ``slot_start`` from the testbench, a second writer of an
``always_ff`` variable that IEEE 1800 forbids and Verilator accepts,
because a force of that signal moves the intake's handshake by a cycle.

=========================== ========================================== =======================
Check                       Write taken (stops)                        Write not taken (passes)
=========================== ========================================== =======================
refit loads                 hand-off step 127 of a refit               step 128
decision tables             last hand-off cycle, refit and moments     the cycle after it
                            stage
settings tables             last hand-off cycle, refit and moments     none
                            stage
final spectra               first read of a trip, read of bin 1        cycle 4 of bin 0
refitted power              first read of a trip, read of bin 1        cycle 4 of bin 0
dot products                lane dot at step 27, vector row at step 30 none
final noise                 final lane pass (step 33), gate end        the end's commit cycle
trip-2 record               read with a pop in the next cycle          none
=========================== ========================================== =======================

A run without a probe must pass as well, and the script checks that it
refuses a wrong message, a missing stop and a stopped run.

7. Resources
------------

The core was synthesized out of context with ``synth_ecp5 -nowidelut
-noflatten`` at commit afa0713 (``make synth-core-s``). The results are
listed in the table below next to the estimates of the resource plan,
which count the spectral unit with the refit engine.

================ ====== ===== ======= ====== ====== ====== =========================
Instance         LUT4   CCU2C DPR16X4 FF     DP16KD MULT18 Estimate (LUT, EBR, MULT)
================ ====== ===== ======= ====== ====== ====== =========================
own logic        252    70    246     1,883  18     0
intake           534    49    0       594    3      0
spectral         20,720 4,826 152     27,856 129    31     14,000, 56, 20 with the
                                                           refit engine
refit            4,106  1,111 42      3,570  6      24
moments          4,023  1,083 0       3,714  3      8      6,400, 10, 12
output_queue     330    45    14      211    8      0
total            29,965 7,184 454     37,828 167    63
================ ====== ===== ======= ====== ====== ====== =========================

The spectral unit and the refit engine together take 24,826 LUT4, 135
DP16KD and 55 multipliers, so their estimate is exceeded in every column.
The moments unit is within its estimates. The core's own block RAM holds
the three stores of section 3. The tables of section 3 take all 246 of its
DPR16X4, and the registers into which the decisions and settings are read
account for 958 of its flip-flops.

The same netlist, flattened, was placed and routed out of context with
``make ooc-core-s`` (``nextpnr-ecp5 --out-of-context --placer static
--freq 120``, nextpnr's default seed). It packs into 49,725 logic cells
and reaches 84.3 MHz, below the 90 MHz clock and the 120 MHz target. The
critical path (11.9 ns, of which 10.2 ns routing) lies in the output
queue, from the dwell-end table's read register through ``push_end`` to
the queue level, and leaves the queue's region twice (3.43 ns and 3.47 ns
of routing each way). The report names only the worst path, so the margin
of the other units in the core is not known.

8. Status
---------

``rsp_core_s`` is built with the block engine as its spectral unit and
passes ``make lint-core-s``. The testbench of section 6 passes with every
record of its seven dwells equal bit for bit, which exercises the hand-off
by tag. The core also runs in the top-level testbench ``top_s``, whose
status is listed in *Verification*, section 4.
