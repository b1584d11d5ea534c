..
   ----------------------------------------------------------------------
   front_end_rtl.rst : front-end ports, timing and reset
   ----------------------------------------------------------------------

Front End RTL
=============

1. Design
---------

The module ``rsp_front_end`` runs entirely on ``sample_clk``. It contains
three down-converters (``rsp_ddc``, channels H, V and B), the burst
analyzer with the AFC (``rsp_burst_analyzer``, ``rsp_afc``) and the
recoherence unit (``rsp_recoherence``). The arithmetic of every unit is
the one given in the sections "Down-converter arithmetic" and "Recoherence
rotation" of *Word Formats and Arithmetic* and in the front-end arithmetic
specification for the burst analyzer, CORDIC, AFC and recoherence. This
document adds the ports, the cycle timing, the settings rules and the reset
behaviour.

Every input is registered on entry and every output leaves a register. The
three oscillators are loaded with the same increment in the same cycle and
are checked for equality by an assertion in simulation.

2. Ports
--------

The ports of ``rsp_front_end`` are listed in the table below. Every port
belongs to ``sample_clk``. Widths are in bits.

======================== ===== ===== ===============================================
Port                     Dir   Width Meaning
======================== ===== ===== ===============================================
``sample_clk``           in    1     100 MHz sample clock
``rst_sample``           in    1     synchronous reset, active high
``adc_h_sample``         in    14    converter H sample, two's complement
``adc_h_good``           in    1     converter H sample valid (no fault)
``adc_v_sample``         in    14    converter V sample
``adc_v_good``           in    1     converter V sample valid
``adc_b_sample``         in    14    converter B (burst) sample
``adc_b_good``           in    1     converter B sample valid
``pulse_trigger``        in    1     one-cycle pulse, time zero of a pulse
``dwell_start``          in    1     high with ``pulse_trigger`` of pulse 0
``settings``             in    140   ``rsp_pkg::sample_settings_t``, valid with
                                     ``dwell_start``
``azimuth``              in    16    fraction of a turn, valid with
                                     ``pulse_trigger``
``elevation``            in    16    fraction of a turn, valid with
                                     ``pulse_trigger``
``coef_write``           in    1     one-cycle coefficient write strobe
``coef_filter``          in    1     0 for the low-pass, 1 for the matched filter
``coef_address``         in    8     coefficient index, 0 to 31 or 0 to 247
``coef_data``            in    18    coefficient, two's complement
``rc_valid``             out   1     stream word valid, never stalled
``rc_word``              out   38    recohered stream word
``status_increment``     out   32    oscillator increment in force
``status_burst_phase``   out   16    burst phase of the last pulse
``status_burst_freq``    out   16    burst frequency of the last pulse
``status_burst_valid``   out   1     burst valid flag of the last pulse
``status_pulse_cut``     out   1     one-cycle pulse when a pulse is cut short
======================== ===== ===== ===============================================

The status outputs are quasi-static and are read by the register bus
through its own handshake. The front end numbers the dwells and pulses
itself (dwells started since the last reset, pulses since the dwell start),
so the timing generator sends no numbers.

3. Timing
---------

Time is counted in sample clocks from the cycle in which ``pulse_trigger``
is high (cycle 0). Sample ``s`` of a pulse is the value present on
``adc_x_sample`` in cycle ``s``, and the decimation origin is sample
``range_zero``. Low-pass output ``m`` and gate ``g`` are formed from the
samples given in *Word Formats and Arithmetic*, section "Down-converter
arithmetic", counted from this origin. The decimation phase is set at every
trigger, so range zero is the same number of cycles after the trigger in
every pulse and after every reset.

The words of a pulse leave at fixed times, listed in the table below, where
``R`` is ``range_zero``, ``D`` the decimation and ``L = 9,600`` cycles. The
delay ``L`` is a delay line common to H and V that covers the latest burst
window the settings allow, so H and V have identical latency and the burst
estimate of a pulse is always complete before its header leaves.

============================ ===================================
Words                        Cycle of the first word
============================ ===================================
header words 0 to 3          ``R + 4*D + L - 4``, one per cycle
gate ``g``, H1, V1, H2, V2   ``R + 4*D*(g + 1) + L``, one per cycle
============================ ===================================

The header time of a pulse is the cycle before its header word 0 leaves,
``R + 4*D + L - 5``. The flags of the header (trip-1 valid, overrange) cover
the samples on the converter ports from the cycle after the previous
pulse's header time up to and including this header time. The AFC average
takes the pulse's frequency at its header time.

The oscillator phase of sample ``s`` is the accumulator value in its cycle.
The accumulator is cleared by reset and adds the increment in force once per
cycle. A new increment, loaded at a dwell start, is first added between the
trigger cycle and the cycle after it, so sample 0 of the dwell's first pulse
still carries the phase reached with the previous increment.

4. Settings
-----------

The settings snapshot is taken in the cycle where ``dwell_start`` and
``pulse_trigger`` are both high and stays in force until the next dwell
start. A ``pulse_trigger`` before the first dwell start after a reset is
ignored. The matched-filter bank, the low-pass bank and the oscillator
increment change in the same cycle.

The settings must keep each pulse inside its own repetition interval and
inside the delay line. The rules are listed below, with ``N`` the number of
matched-filter taps, ``G`` the gate count, ``S`` the signed burst start and
``B`` the burst length.

* ``R + 4*D*G + 256 <= PRT``, so the last gate is formed before the next
  trigger moves the decimation phase.
* ``R + 4*D + L + 64 <= PRT``, so the header of a pulse, and with it the
  AFC average, is complete before the next trigger.
* ``R + 4*(S + B) + 256 <= PRT`` and ``4*S + R >= 64``, so the burst window
  lies after the trigger and before the next one.
* ``4*(N - D) + 64 <= R``, so every low-pass output that reaches gate 0 is
  formed after the trigger. Where this rule is broken and the decimation
  phase changed at the trigger (after a reset, or where ``PRT`` or ``R``
  modulo 4 changed), the first gates use low-pass outputs of the previous
  phase and differ from the arithmetic.

5. Coefficient writes
---------------------

Both filters keep two coefficient banks. The bank in use is the setting
``mf_bank`` in force, and it selects the bank of the low-pass filter and of
the matched filter together. A write with ``coef_write`` high goes to the
bank not in use, so a write never disturbs a running filter. After a reset
the bank in use is 0 until the first dwell start. Both banks are loaded
from the generated tables at configuration, and a reset leaves their
contents unchanged.

A low-pass write at ``coef_address`` ``k`` sets ``h[k]`` and ``h[63-k]``.
A matched-filter write at ``k`` sets ``c[k]`` and ``c[N-1-k]``. Writes are
accepted one per cycle in every cycle outside reset.

6. Reset
--------

A reset of ``sample_clk`` alone (``rst_sample`` high for at least one
cycle) has the effects listed below.

* No word leaves while ``rst_sample`` is high, and a pulse whose words were
  leaving is cut at once. The corner turn drops the partial pulse.
* The oscillator phase and increment, the AFC state, the settings in force,
  the burst history and the status outputs are cleared. Triggers are ignored
  until the first dwell start after the reset.
* The filter delay lines, the delay line of the gates and the coefficient
  banks are not cleared. The filters keep running through the reset on the
  samples delivered, mixed with a phase of zero.
* Coefficient writes are ignored while ``rst_sample`` is high.
* The first pulse after a reset has trip-2 invalid, because it has no
  pulse ``n-1``.

A converter fault (``adc_x_good`` low) or an overrange (a sample at code
-8,192 or 8,191) in any of the three channels is held until the next header
time and is reported in that header. A fault on the converter ports in
cycle ``c`` after a header time cuts the pulse that is leaving, so no word
of it leaves after cycle ``c + 3``, and ``status_pulse_cut`` is asserted.
