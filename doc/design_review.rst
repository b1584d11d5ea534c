..
   ----------------------------------------------------------------------
   design_review.rst : review findings, fixes and coverage
   ----------------------------------------------------------------------

=============
Design Review
=============

1. Findings
-----------

Each finding below is a case worked through the architecture that gave a
wrong result, with its severity, the change made to the architecture, and
the test or run that covers it. "Built" means that the test exists in the
repository, and its result is in that test's own record. "Not built" means
that it does not exist yet.

1.1 Architecture
~~~~~~~~~~~~~~~~

The findings on the architecture are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 27 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Coverage and status
   * - DR-1
     - Two halves of four streams of 2,048 gates and 64 pulses take all
       1,048,576 SRAM words, and every pulse still needs at least two
       header words.
     - High
     - Pulse headers are kept in a ping-pong header EBR in the corner turn
       (two halves of 64 pulses of four 36-bit words, one EBR). The shell
       takes 5 EBR instead of 4.
     - Top-level run at 2,048 gates and 64 pulses over two consecutive
       dwells, every sample and header against the model: not built.
       Corner turn alone in ``tests/unit/ct_memory/tb_ct_memory.sv`` and
       ``model/tests/test_chain_corner_turn.py``: built.
   * - DR-2
     - A spectrum slot of 1,152 cycles equals the arrival period at
       2.5 M gates/s. With backend_clk 50 to 100 ppm slow the reader loses
       2.6 to 5.2 us per dwell and unread data is overwritten after 8 to
       33 s.
     - High
     - The slot is fixed at 1,120 cycles per spectrum (2,240 per gate and
       engine, 2.8% ahead of the arrivals). One gate-complete event starts
       both engines. An overrun raises a flag and marks the dwell invalid.
     - ``make verif-unit`` cases ``ct_memory_rate_1000ppm`` (no overrun)
       and ``ct_memory_rate_5pc`` (overrun flagged, dwell invalid), over at least
       three dwells: built. The slot itself in ``tests/unit/refit``: built.
   * - DR-3
     - At one quotient bit per stage a refit pass takes 104 cycles, so 12
       passes take 1,248 cycles, over the 1,152-cycle slot. Two dependent
       divides and an exponent had 32 cycles per pass.
     - High
     - Each engine interleaves the trip-1 and trip-2 spectra of its gate.
       Twelve passes of both take 1,536 of the 2,240 cycles, and up to 64
       cycles of latency per pass are hidden. The latency is stated in the
       specification.
     - ``tests/unit/refit`` forces 12 passes on both spectra of every gate
       at the highest gate rate and checks the slot: built.
       Out-of-context run of the refit engine a third above 90 MHz
       (``make ooc-s``): built.
   * - DR-4
     - The reference 96-tap and 144-tap filters need 32 multipliers per
       channel at 100 MHz, 96 against 72 available. A folded pre-add of
       two 18-bit samples is 19 bits, wider than the multiplier input.
     - High
     - The mixer output is 17 bits. The low-pass filter has at most 64
       folded taps (16 multipliers), the Gaussian filter at most 16 D taps
       (4), the mixer 2 and the phase correction 2, so a converter alone
       uses 24. The three channels share the oscillator of H with its
       phase correction, and B has no matched filter, so H, V and B use
       24, 22 and 18.
     - Synthesis report of the down-converter (``make ooc-fe``, 24
       MULT18X18D for a converter alone, 64 for the three channels and 72
       for the front end): built. Stopband, passband and SFDR in
       ``model/tests/test_fe_figures.py``: built.
   * - DR-5
     - Nyquist 8 m/s, clutter C1 30 dB over first-trip weather W1, and
       second-trip weather W2 35 dB over W1. Filtering across trips before
       the clutter filter lets the 24-bin W2 band take 0.375 of the
       phase-randomized C1, and the subtraction leaves white residue at
       C1 - 6.3 dB in the first trip, about 6 dB of suppression.
     - High
     - Clutter is notched in its own trip first and the other trip is
       formed from the cleaned samples. The stronger trip is chosen from
       clutter-filtered power, and the refit follows the cross-trip step.
     - ``model/tests/test_spectral_bars.py`` (this case, and 50 dB clutter
       against the 40 dB and 25 dB figures): built. RTL comparison on this
       case: scenario defined in ``scripts/gen_spectral_vectors.py``, run
       not built.
   * - DR-6
     - Gate count raised from 1,024 to 2,048 at D = 10 at a dwell boundary:
       the reader takes the previous dwell with 2,048 gates, and products
       from 61 to 123 km come from stale SRAM but are flagged valid. A
       change of D from 20 to 10 reports an echo at 120 km as at 60 km.
     - High
     - Settings are applied only in the sample domain at a dwell start and
       carried in every pulse header. Later units use the header and never
       the live registers.
     - Top-level testbench that changes gate count, D and dwell length in
       mid-dwell and at the boundary, every product against the model and
       range zero unchanged: not built. Settings rules in
       ``model/tests/test_fe_recoherence.py``: built.
   * - DR-7
     - The reference is lost at gate 1,000 of pulse 37 at D = 10. The FIFO
       write pointer returns to 0 and the reader sees 212 stale words. With
       no pulse framing gate g is filed at (g + 1,053) mod 2,048, 63 km
       off, streams rotate when the stale count is not a multiple of 4,
       and the dwells are flagged valid.
     - High
     - Every crossing FIFO is reset from both domains. Pulses carry a
       start flag with dwell and pulse numbers, a partial pulse drops its
       dwell whole, and the corner turn restarts at pulse 0 of a new dwell.
       The ownership rules are model-checked.
     - ``make model`` (``corner_turn``): built.
       ``tests/unit/ct_memory/tb_ct_memory.sv``, sample and back-end reset
       in mid-pulse: built. Loss of the reference at the top level, with
       bit-exact products afterwards: not built.
   * - DR-8
     - A converter clock that stops for 3 cycles reads 19,997 of 20,000
       counts, inside the tolerance of 3, and leaves its channel 3 samples
       (4.5 m) early until the next realignment. A real loss was flagged
       up to 400 us late.
     - Medium
     - The synchronized capture FIFO pointers are compared every sample
       clock. A change of their difference beyond one entry marks samples
       invalid from that cycle and requests realignment (PR-2 adds the
       change of one). The counter only checks frequency.
     - ``tests/unit/capture/tb_capture.sv``, drops of 1, 3 and 100 cycles
       of each converter clock: built.
   * - DR-9
     - With toggle handshakes the request toggle is 1 after 7 accesses. A
       destination reset clears its copy, so at release it repeats access
       7, a write nobody issued. An access in the first control cycle after
       release is never acknowledged.
     - Medium
     - Four-phase handshake reset from both domains, launched only after
       the destination's reset-done flag is synchronized. An access cut in
       flight by a reset reports its own status, because a clock fault
       keeps a write that was already made.
     - ``make model`` (``register_handshake``): built.
       ``tests/unit/regbus/tb_regbus.sv``, accesses in the first cycle
       after each reset and during each reset in mid-traffic: built. Clock
       fault in mid-access: built.
   * - DR-10
     - W1 has ZDR +2 dB and W2 ZDR 0 dB, and the trip-1 power is 1 dB above
       trip 2 in H and 1 dB below in V. H picks trip 1 and V trip 2, so V1
       loses 0.25 of W1, ZDR reads 1.25 dB high and rhohv 0.87 instead of
       1.0.
     - Medium
     - Window, notch, stronger trip and band are decided once per gate and
       trip from H and V together and applied to both.
     - ``model/tests/test_spectral_bars.py``, this case: built. RTL
       comparison on this case: not built.
   * - DR-11
     - At 3.2 cm and PRF 1 kHz (Nyquist 8 m/s), weather at 3 m/s and 1 m/s
       wide, the lag-one velocity after the canceller is biased +0.52 m/s
       (two-pulse) and +0.88 m/s (three-pulse), and +0.57 and +0.98 m/s at
       C band.
     - Medium
     - Variant M corrects velocity and width from the canceller's known
       response. A bar still missed after three well-founded attempts is
       listed with its best figure.
     - Model velocity-bias sweep for variant M from 3 m/s to Nyquist at X
       and C band: not built.
   * - DR-12
     - Lag-zero sums over 32 pulses of a three-pulse canceller output need
       44 bits, lag-one and cross terms 45. Eight fields per gate and trip
       at 2,048 gates take 80 EBR and the canceller history 48 more, so
       variant M needs 184 of 208 EBR, and raw-power sums would add about
       20.
     - Medium
     - The budget is 128 EBR with the field widths in the specification.
       The lower three EBR rows are reserved for the core, and the
       removed-clutter-power product is designed within what remains.
     - Variant M synthesis and placement reports: not built.
   * - DR-13
     - An oscillator step of df at a dwell boundary gives the second trip
       of pulse 0 a phase error of 2 pi df PRT and steps the first-trip
       phase of every gate by 2 pi df tau, which breaks canceller history
       that spans dwells.
     - Low
     - Recoherence adds the exact oscillator phase difference, the
       increment change times the elapsed samples modulo 2**32.
     - ``model/tests/test_fe_recoherence.py`` (second trip across an
       increment step) and the AFC case of
       ``tests/unit/front_end/tb_front_end.sv``: built. Variant M clutter
       suppression across the boundary: not built.
   * - DR-14
     - SRAM read data captured on the phase-shifted 90 MHz clock and used
       in backend_clk is a crossing that was not listed and that nextpnr
       does not time as related.
     - Low
     - The shifted copy drives only the forwarded SRAM clock, through an
       ODDRX1F with constant data, so capture stays in backend_clk. RGMII
       transmit uses the same scheme.
     - Crossing check on the routed image (``scripts/check_crossings.py``):
       built. SRAM I/O budget in the I/O budget section of the
       specification: written.

1.2 Plan
~~~~~~~~

A second review, of the design plan, found the cases listed in the table
below. The status is given as of this revision.

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 27 32

   * - No.
     - Failing case
     - Severity
     - Fix and status
     - Coverage and status
   * - PR-1
     - First-trip clutter stays in the second-trip series, where it is
       spread over every bin, and the cross-trip step puts it back into
       the first trip.
     - High
     - Fixed in the model. Each trip's coherent echoes are removed from
       the other trip before that trip's own decisions, so clutter is
       notched in its own frame first (spectral processing steps). The RTL
       of the separation is not built yet.
     - ``model/tests/test_spectral_bars.py``, 50 dB clutter with
       second-trip weather: built.
   * - PR-2
     - A one-sample slip of a converter clock moves the capture FIFO
       difference by one entry and leaves it there, and a change of one
       entry was taken as jitter, so the slip was never detected.
     - Medium
     - Fixed. A change of one entry that lasts 4 cycles is a slip, and a
       change of more than one is a slip at once.
     - ``tests/unit/capture/tb_capture.sv``, drop of 1 cycle: built.
   * - PR-3
     - The weaker trip is never removed from the stronger one, so the
       cross-trip filter leaves second-trip echoes in a strong first trip.
     - High
     - Fixed in the model. Both trips are separated by least squares over
       their two regions and each part is removed from the other trip's
       series. The 25 dB figure is met at 0.5 m/s weather width and missed
       at 1 m/s (13.1 dB at X band, 23.2 dB at C band, listed in the known
       issues). The RTL of the separation is not built yet.
     - ``model/tests/test_spectral_bars.py``, second trip 25 dB down in the
       first and its failing controls: built.
   * - PR-4
     - Variant M's first dwell after a reset or a settings change runs the
       canceller on stale history and is still marked valid.
     - Medium
     - Fixed in the specification. A count of valid history pulses per
       trip is cleared by a reset, an invalid pulse or a change of the
       range grid, and an output is formed only when the count has reached
       the canceller order.
     - Canceller unit testbench with a change of D, a back-end reset and a
       lost reference in mid-dwell: not built.
   * - PR-5
     - The matched filter's folded pre-add of two 18-bit low-pass outputs
       needs 19 bits at an 18-bit multiplier input.
     - High
     - Fixed in the word formats. The low-pass output is rounded to 17
       bits at the matched-filter input, so the pre-add is 18 bits.
     - ``model/tests/test_fe_arith.py``: built.

1.3 Spectral unit revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spectral unit was first built as one sequence per gate with its own
transform lanes for each step. Cases worked through that design and
through the block engine that replaced it are listed in the table below.
They were computed from the built decision path, its synthesis runs and
the model, and the status is given as of this revision.

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 27 32

   * - No.
     - Failing case
     - Severity
     - Fix and status
     - Coverage and status
   * - SR-1
     - A gate's decisions alone took 4,658 cycles, and the separation adds
       about 22 dependent transforms of 163 cycles, so one gate needs
       about 8,200 cycles against the 2,240-cycle slot and every gate is
       dropped at the hand-off.
     - High
     - The block engine keeps up to eight gates in flight on shared units
       (spectral block engine specification). Built.
     - Schedule model ``scripts/engine_schedule.py`` at the full gate
       rate (eight contexts meet every gate of 2,800): built. Engine top
       bench against ``process_gate`` (60 gates in ``make test``, 2,048 in
       ``make full``): built, both pass at afa0713.
   * - SR-2
     - Four transform lanes, two rotations, two power squarers and the
       window block take 63 multipliers for the decisions alone. With the
       front end (76), refit engine (25) and moments unit (9) that is 173
       against the device's 156.
     - High
     - One pair of lanes serves every step, and the window, scale, power
       and dot products share multipliers. The transforms take 3
       multipliers each. The engine takes 31.
     - Synthesis of each unit (``runs/ooc-*.md``): built. Whole variant S
       image, 139 of 156 (``runs/pnr-s.md`` run 5): built.
   * - SR-3
     - The decision path synthesized to 35,548 logic cells. With the
       shell and front end (31,559) and the rest of the core (about
       23,200) that is 90,300 against 83,640 LUT4.
     - High
     - The shared units replace the four lanes and two stores of the
       decision path, and the band decision is rebuilt at one bin a
       cycle. The unit targets added up to about 22,000 cells; the engine
       came out at about 38,600.
     - Whole image (``runs/pnr-s.md`` run 5): built, still 5,105 cells
       over the device.
   * - SR-4
     - A subtraction normalized before its transform needs the peak of
       the whole result, so every subtraction becomes a pass of its own
       and a store. A gate then needs about 38 such passes (2,432
       cycles), more than a slot.
     - High
     - A subtraction is formed inside the transform pass at one bit of
       headroom and saturates, and the separation operator needs two
       rotations instead of three (spectral specification, sections 3.3
       and 5). No bar changed state, the largest change was 3.8 dB on a
       figure 24 dB above its bar.
     - ``model/tests/test_spectral_ops.py`` (programme against
       ``process_gate``) and ``runs/model-bars.md``: built.
   * - SR-5
     - A block read through a region mask is normalized by the peak of
       the masked bins, which the block's own peak does not give.
     - Medium
     - Every stored word carries the bit length of its largest field,
       and a masked-peak pass forms the shift before the masked read.
     - Lane and vector unit benches (``tests/unit/s_engine``): built,
       pass.
   * - SR-6
     - A gate stays in the engine for up to five slots, but the intake
       overwrites its gate buffer with the gate after next, and a short
       dwell can end and its header bank be rewritten while its last
       gates are still in flight.
     - High
     - The window passes of a gate end within its own slot and go before
       every other vector pass. Each context copies its settings, dwell
       length and 64 phase differences at ``start``.
     - Schedule model (window passes within the slot) and engine top
       bench (gate bank rewritten from the slot's last cycle, header bank
       rewritten with gates in flight, 16-pulse dwells): built, pass.
