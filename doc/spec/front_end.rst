..
   ----------------------------------------------------------------------
   front_end.rst : front-end arithmetic beyond the word formats
   ----------------------------------------------------------------------

Front-End Arithmetic
====================

1. Design
---------

The front end turns three channels of converter samples (H, V and the
transmit burst B) into four recohered streams. The down-converter of each
channel follows *Word Formats and Arithmetic*, section "Down-converter
arithmetic". The burst channel stops at the low-pass output, where the burst
analyzer sums a window of samples once per pulse and a CORDIC turns the sums
into the burst phase and frequency. The AFC averages the frequency and
moves the oscillator increment of all three channels at a dwell start. The
recoherence unit rotates every H and V gate twice, by the burst phase of
pulse ``n`` (first trip) and by that of pulse ``n-1`` with the correction
for an increment step (second trip), and frames the result with the pulse
header.

This document fixes every rule that the bit-exact model
(``model/rsp/frontend.py``) and the RTL need beyond *Word Formats and
Arithmetic*. Sample numbers count sample clocks. ``T(n)`` is the trigger
sample of pulse ``n``, ``R`` the setting ``range_zero`` and ``Z(n) = T(n) +
R`` the range-zero sample (the decimation origin) of pulse ``n``.

2. Down-Converter Details
-------------------------

2.1 Oscillator
~~~~~~~~~~~~~~

The phase of sample ``t`` is ``p[t]`` and ``p[t+1] = (p[t] + inc[t]) mod
2**32``. Reset clears the phase and the increment. A dwell start loads the
new increment at its trigger, so ``inc[t]`` is the new value from ``t =
T(n)`` on and ``p[T(n)]`` is still the phase reached with the old one. The
three oscillators load on the same edge and stay bit-identical.

2.2 Saturation points
~~~~~~~~~~~~~~~~~~~~~

Two narrowings of the down-converter can overflow although *Word Formats and
Arithmetic* shows them without a saturation. Both saturate, as the general
fixed-point rule requires.

* The mixer product of the converter sample -8,192 and an oscillator value
  of -131,071 rounds to +65,536, one above the 17-bit range. The mixer
  output is therefore ``sat17((x*cos + 2**13) >> 14)`` and
  ``sat17((x*(-sin) + 2**13) >> 14)``.
* A low-pass output of +131,071 rounds to a matched-filter input of
  +65,536. The matched-filter input is therefore ``sat17((lp + 1) >> 1)``.

With both limits every folded pre-add of two 17-bit values lies within
+-131,070 and fits the 18-bit multiplier input.

2.3 Low-pass grid of a pulse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Low-pass output ``m`` of pulse ``n`` (``m`` may be negative) is formed from
the 64 mixer outputs ending at sample ``Z(n) + 4*m + 3``. Gate ``g`` uses
the outputs ``D*g + D - NMF`` to ``D*g + D - 1``. The burst window uses the
burst channel outputs ``burst_start`` to ``burst_start + burst_length - 1``.
The settings rules of the front-end RTL specification keep every one of
these outputs inside the pulse and after its trigger, so every output
depends only on samples taken under the increment of the pulse's own dwell.

3. CORDIC Arctangent
--------------------

Every angle in the front end comes from one CORDIC in vectoring mode. It
takes a signed pair ``(x, y)`` of up to 48 bits and returns the 16-bit
unsigned phase ``atan2(y, x) / (2*pi) * 2**16``. Both inputs must satisfy
``|x|, |y| < 2**47``.

3.1 Normalization
~~~~~~~~~~~~~~~~~

The pair is scaled so that the larger magnitude has its top bit at bit 21.

.. code-block:: text

   v  = |x| OR |y|                      bitwise OR of the magnitudes
   if v == 0: phase = 0, stop
   b  = index of the top set bit of v   0 to 46
   s  = b - 21
   s > 0:   x0 = (x + 2**(s-1)) >> s,   y0 = (y + 2**(s-1)) >> s
   s <= 0:  x0 = x << -s,               y0 = y << -s

After the shift ``2**21 <= max(|x0|, |y0|) <= 2**22``.

3.2 Iterations
~~~~~~~~~~~~~~

The angle accumulator ``z`` is a 24-bit fraction of a turn. Vectors in the
left half-plane are first turned by half a turn. Then 18 iterations follow,
``i = 0`` to 17, each with a shift that rounds half up.

.. code-block:: text

   x0 < 0:  x0, y0, z = -x0, -y0, 2**23
   else:    z = 0
   sh(v, i) = v                        i = 0
            = (v + 2**(i-1)) >> i      i > 0
   y >= 0:  x, y, z = x + sh(y, i), y - sh(x, i), z + ATAN[i]
   y < 0:   x, y, z = x - sh(y, i), y + sh(x, i), z - ATAN[i]
   phase = ((z + 2**7) >> 8) mod 2**16

The table holds ``ATAN[i] = round(atan(2**-i) / (2*pi) * 2**24)`` for ``i =
0`` to 17. It is written by ``scripts/gen_tables.py`` to
``rtl/tables/fe_cordic_atan.hex``. ``z`` wraps modulo ``2**24``.

The vector grows by the CORDIC gain 1.647, so ``x`` stays below ``2**24``
and ``y`` below ``2**23`` in magnitude. Registers of 26 bits (signed) for
``x`` and ``y`` hold every value. The residual angle after 18 iterations is
below ``atan(2**-17)``, 0.08 LSB of the output, and the error of the result
stays below 0.65 LSB (section 8).

4. Burst Analyzer
-----------------

4.1 Window sums
~~~~~~~~~~~~~~~

The window holds the burst-channel low-pass outputs ``b[k] = lp_b[burst_start
+ k]`` for ``k = 0`` to ``L - 1``, where ``L = burst_length`` (1 to 255) and
``burst_start`` is a signed 12-bit count of low-pass samples from range
zero. Each ``b[k]`` is an 18-bit complex value within +-131,071. The sums
are exact and are listed in the table below.

==== ======================================================== ======== ==================
Sum  Definition                                                Width    Bound
==== ======================================================== ======== ==================
S    ``sum b[k]``, I and Q                                     26       +-33,423,105
P    ``sum (b_i[k]**2 + b_q[k]**2)``                           43 uns.  8,761,599,590,910
R1   ``sum over k < L-1 of b[k+1] * conj(b[k])``, I and Q      44       +-8,727,240,376,828
==== ======================================================== ======== ==================

In full, ``R1_i = sum (b_i[k+1]*b_i[k] + b_q[k+1]*b_q[k])`` and ``R1_q =
sum (b_q[k+1]*b_i[k] - b_i[k+1]*b_q[k])``. For ``L = 1`` the sum R1 is zero.

4.2 Frequency
~~~~~~~~~~~~~

The frequency is ``f = cordic(R1_i, R1_q)`` read as a signed 16-bit value.
One turn per low-pass sample is 25 MHz, so one LSB is 381.47 Hz and the
range is +-12.5 MHz. A positive ``f`` means that the burst lies above the
oscillator frequency.

4.3 Phase
~~~~~~~~~

The burst phase is ``cordic(S_i, S_q)``, the phase of the burst at the
window centre. Its reference sample is the centre of the low-pass taps of
output ``burst_start + (L-1)/2``, which is sample ``Z(n) + 4*burst_start +
2*(L-1) - 28.5``, a fixed offset from range zero. The host centres the
window on the transmit pulse. The angle of S then stays at the pulse centre
whatever the offset frequency, and the reference coincides with the
transmit time, where a magnetron drift between pulses cancels between the
burst and the echoes.

The phase is not moved to range zero with the measured frequency, because
that multiplies the frequency error by the distance. For a window 10
low-pass samples from range zero, an error of 4 frequency LSB (1.5 kHz, a
typical figure at high signal-to-noise ratio) would become 40 phase LSB.

4.4 Valid flag
~~~~~~~~~~~~~~

The burst is valid when ``P >> 16 >= burst_threshold``. The comparison uses
bits 42:16 of P (27 bits) against the 16-bit unsigned threshold, so one
threshold LSB is a window energy of 65,536. A full-scale converter tone
gives low-pass samples of magnitude 32,765, so a window of 20 samples holds
an energy near ``2**34.3`` and a threshold of 3,277 sits 20 dB below it. A
threshold of zero makes every burst valid.

5. AFC
------

The AFC keeps an average frequency ``A`` (signed 32 bits, 16 fraction bits
below the frequency LSB) and an offset ``O`` (32 bits). Reset clears both.
The oscillator increment of a dwell is ``nco_increment + O`` modulo
``2**32``.

5.1 Average
~~~~~~~~~~~

After the burst estimate of a pulse with burst valid, with ``s =
afc_shift`` of the pulse's dwell, the average moves towards the new
frequency. The update is complete before the next trigger, because the
settings rules end the burst window at least 256 sample clocks before it.

.. code-block:: text

   d = (f << 16) - A                              33 bits
   A = A + d                     s = 0
       A + ((d + 2**(s-1)) >> s) s > 0

A stays between its old value and ``f << 16``, so it never overflows.

5.2 Step at a dwell start
~~~~~~~~~~~~~~~~~~~~~~~~~

At the trigger of a dwell's first pulse, with ``afc_enable`` of the new
dwell set, the average is rounded to a whole frequency LSB and moved into
the offset.

.. code-block:: text

   k = (A + 2**15) >> 16                          16 bits signed
   O = (O + (k << 14)) mod 2**32
   A = A - (k << 16)

One frequency LSB at 25 MS/s is ``25e6 / 2**16`` Hz. The oscillator runs at
100 MS/s, where one increment LSB is ``100e6 / 2**32`` Hz, so the same
frequency is ``(25e6 / 2**16) / (100e6 / 2**32) = 2**14`` increment LSB. A
positive ``f`` raises the increment, which moves the oscillator towards the
burst. Subtracting the step from ``A`` leaves the residual that the next
dwell will measure.

With ``afc_enable`` clear at a dwell start, ``O`` and ``A`` are cleared,
and the oscillator returns to ``nco_increment``. The increment change of a
dwell start is ``delta_inc = inc_new - inc_old`` as a signed 32-bit value.
It includes changes of ``nco_increment`` by the host. Header bit 1 of word 1
(AFC step) is set in every pulse of a dwell whose start had a nonzero
``delta_inc``, except in the first dwell after a reset.

6. Recoherence
--------------

6.1 Gate delay
~~~~~~~~~~~~~~

The H and V gates of a pulse wait in one delay line until the burst estimate
of the same pulse is complete. The delay is a fixed number of sample clocks
that is the same for H and V and for every pulse, given in the front-end RTL
specification, so range zero and the H-V alignment never depend on data.

6.2 Angles
~~~~~~~~~~

Both angles are 32-bit phases. The rotation itself follows *Word Formats and
Arithmetic*, section "Recoherence rotation".

.. code-block:: text

   angle1(n) = burst_phase(n) << 16
   angle2(n) = ((burst_phase(n-1) << 16) + C(n)) mod 2**32

``C(n)`` is zero except for the first pulse of a dwell whose start had a
nonzero ``delta_inc``.

.. code-block:: text

   E    = 2*(PRT - R) - 4*(2*burst_start + burst_length - 1) + 57
   C(n) = ((delta_inc * E + 1) >> 1) mod 2**32

``PRT``, ``R``, ``burst_start`` and ``burst_length`` are the settings of
pulse ``n-1``. ``E`` is an odd count of 23 bits (signed), and the product
is formed at full width with ``delta_inc`` signed.

6.3 Derivation of the second-trip correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second-trip echo in pulse ``n`` is a copy of burst ``n-1``. After mixing,
the gate carries the burst phase minus the oscillator phase accumulated
between the burst reference and the gate, ``P(gate) - P(ref)``. Recoherence
removes the burst phase, and the pulses of one dwell all see the same
accumulated phase, so they are coherent.

The burst phase of pulse ``n-1`` refers to sample ``Z(n-1) +
4*burst_start + 2*(L-1) - 28.5`` (section 4.3). The increment step takes
effect after sample ``T(n)``, so the old increment ran for ``E/2`` samples
from that reference to the step. Compared with the pulses that follow in the new
dwell, the oscillator has therefore accumulated ``delta_inc * E/2`` less
phase by the time of the gate, and the mixer removed that much less from the
echo. The gate rotation adds the same amount to the angle. ``E`` is odd and
``delta_inc`` is even for every AFC step, so the halving is exact for them.
The gates of pulse ``n`` lie wholly under the new increment (section 2.3),
so the correction is the same for every gate.

An increment step also turns the first-trip and second-trip phase of the
echo at delay ``tau`` by ``2*pi*delta_f*tau`` between the dwells (``delta_f``
the step in hertz). Within a dwell it is constant and harmless. A filter whose
history spans the dwell start sees it, so such a filter restarts its history
where header bit 1 (AFC step) is set. For one frequency LSB and the longest
range (2,048 gates at D = 31, 2.54 ms) it is about 6 rad.

6.4 Header fields
~~~~~~~~~~~~~~~~~

The fields that recoherence fills are listed in the table below. The field
positions are those of *Word Formats and Arithmetic*.

======================= ===========================================================
Field                   Rule
======================= ===========================================================
dwell number            dwells started since reset, first dwell 0, modulo 2**16
pulse number            0 at a dwell start, then one more per pulse
burst phase             ``burst_phase(n)``
phase difference        ``((angle1 - angle2) mod 2**32 + 2**15) >> 16`` modulo 2**16
trip-1 valid            every ``adc_x_good`` high in H, V and B over the flag span
trip-2 valid            trip-1 valid for ``n`` and ``n-1``, ``n-1`` the previous
                        trigger after the last reset, and equal ``prt``,
                        ``range_zero``, ``decimation``, ``gate_count_m1``,
                        ``mf_bank`` and ``mf_half_taps`` in ``n-1`` and ``n``
burst valid             section 4.4
AFC step                section 5.2
overrange               a sample at -8,192 or +8,191 in H, V or B in the flag span
azimuth, elevation      pedestal angles taken at ``T(n)``
======================= ===========================================================

The flag span of pulse ``n`` runs from the sample after the previous
pulse's header time to the sample at its own header time ``H(n) = Z(n) +
4*D + 9,596``, the cycle of its first header word in the front-end RTL
specification, which holds a fault or overrange until the next header
leaves. For the first pulse after a reset the span starts at the end of the
reset. A sample counts in the cycle in which it is present on
``adc_x_sample``.

The first pulse after a reset has no burst ``n-1``. Its second-trip angle
uses a previous burst phase of zero and ``C = 0``, and its trip-2 valid bit
is clear.

6.5 Settings
~~~~~~~~~~~~

Every setting of ``sample_settings_t`` is taken at the trigger of a dwell's
first pulse and holds for the whole dwell, so the header of each pulse
carries exactly the settings that shaped it. This includes the burst window,
the threshold and both AFC settings.

7. Filter Design
----------------

7.1 Targets
~~~~~~~~~~~

The low-pass targets follow from the signal band and the converter. The
shortest pulse (one gate at D = 10, 0.4 us) keeps its main lobe within
+-2.5 MHz, and a magnetron still 1 MHz off before the AFC settles moves it
further, so the passband reaches 4 MHz. Decimation by 4 folds 21 to 29 MHz
onto it, so the stopband starts at 21 MHz. A full-scale signal there must
alias below the quantization noise of an ideal 14-bit converter over the
whole band (86 dB), which with 4 dB of margin sets 90 dB. A passband ripple
of 0.01 dB is far below the ZDR accuracy that the products need. The digital
chain must add no spur above the level to which out-of-band signals are
held, so its SFDR target equals the stopband target, and the oscillator
alone gets 10 dB more.

The targets are listed in the table below.

============================ =============== ==========
Figure                       Band            Target
============================ =============== ==========
passband ripple              0 to +-4 MHz    0.01 dB
stopband rejection           21 to 50 MHz    90 dB
oscillator SFDR              full band       100 dBc
chain SFDR, low-pass output  -1 dBFS tone    90 dBc
chain SFDR, gate output      -1 dBFS tone    90 dBc
============================ =============== ==========

7.2 Low-pass filter
~~~~~~~~~~~~~~~~~~~

The default low-pass is a 64-tap equiripple design (passband 0 to 4 MHz,
stopband 21 to 50 MHz, stopband weight 10). Its floating-point stopband lies
near -180 dB, so the 18-bit coefficients set the floor. Plain rounding to a
sum of ``2**17`` leaves -87 dB, and a seeded search over pairs of +1 and -1
changes, which keep the sum, brings the peak to -94.9 dB. The three outer
taps at each end are zero.

7.3 Matched filter
~~~~~~~~~~~~~~~~~~

The matched filter is a Gaussian with a bandwidth-duration product of 0.72
against a rectangular pulse of one gate (D low-pass samples), the best
Gaussian for such a pulse, with a loss of about 0.5 dB against the ideal
matched filter. Its standard deviation is ``sqrt(ln 2)/(0.72*pi) * D =
0.368*D`` low-pass samples. The default length is ``NMF = 4*D``, which cuts
the Gaussian at 5.4 standard deviations, 127 dB below its peak, and uses a
quarter of the allowed ``16*D``. The coefficients are rounded to a sum of
``2**17``, so the DC gain is exactly 1.

7.4 Tables
~~~~~~~~~~

The generated tables are listed in the table below. Each file holds one
value per line in hexadecimal, two's complement where signed, after a
comment line naming its generator.

============================ ========== =========================================
File                         Entries    Contents
============================ ========== =========================================
``fe_qsin.hex``              1,024      quarter sine, 18 bits
``fe_cordic_atan.hex``       18         ``ATAN[i]``, 24 bits unsigned
``fe_lowpass.hex``           32         ``h[0]`` to ``h[31]``, 18 bits
``fe_mf_d10.hex`` to         248 each   ``c[0]`` to ``c[2*D-1]``, then zeros,
``fe_mf_d31.hex``                       18 bits
============================ ========== =========================================

7.5 Comparison with the reference design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*FPGA Based Signal Processing Platform for Weather Radar*, section "Our
Approach", uses a 96-tap Kaiser low-pass and a 144-tap Gaussian with 16-bit
coefficients. The two designs are compared in the table below. The
reference figures for the low-pass are those of a 96-tap Kaiser design
(beta 8, cut-off 12.5 MHz) with 16-bit coefficients computed for the same
band edges, since the paper gives no stopband figure.

================================ ===================== =====================
Item                             Reference             This design
================================ ===================== =====================
low-pass taps, coefficient bits  96, 16                64, 18
stopband from 21 MHz             87.1 dB               94.7 dB
passband ripple to 4 MHz         0.0007 dB             0.0021 dB
Gaussian taps                    144                   40 to 124 (4 D)
multipliers per channel          32                    24
================================ ===================== =====================

The 16-bit coefficients, not the length, limit the reference filter, so
64 taps at 18 bits reject more with a third fewer multipliers.

8. Measured Figures
-------------------

The figures below are measured on the bit-exact model with tone tests and
are checked against their targets by ``make model-test``. Tones are 2**18
oscillator samples or 2**15 low-pass outputs, windowed (Kaiser, beta 38).
The chain input is a -1 dBFS converter tone at 30 MHz plus the offset, with
1 LSB of Gaussian noise before the 14-bit rounding, and the oscillator at
30 MHz.

=================================== ======================== ==========
Figure                              Condition                Measured
=================================== ======================== ==========
sine and cosine error               every phase tried        1.05 LSB
CORDIC error                        inputs of 3 to 48 bits   0.60 LSB
oscillator SFDR                     30 MHz (worst of four)   113.3 dBc
passband ripple                     0 to +-4 MHz, 41 tones   0.0021 dB
stopband rejection                  21 to 50 MHz, 120 tones  94.7 dB
chain SFDR, low-pass output         offsets -0.61 to 3.7 MHz 96.5 dBc
chain SFDR, gate output (D = 10)    offsets -0.29, 0.17 MHz  91.6 dBc
burst phase error                   offsets to 300 kHz       3.5 LSB
burst frequency error               offsets to 300 kHz       4.2 LSB
recohered residual, either trip     random echoes, 64 pulses -65 dB
=================================== ======================== ==========

The largest spur at the gate output lies at DC. The matched-filter input
drops one bit with round half up, which rounds every odd low-pass value up
and leaves a bias of a quarter LSB in I and Q. Against a -1 dBFS tone,
which reaches the gate at about 14,600, this is -92 dBc, and it is inherent
in the word formats. The burst rows hold the worst pulse of four runs at
D = 10, 23 and 31 with a 66 dB burst-to-noise ratio. The recohered
residual is what remains of a gate after a fit to the echoes of its own and
its two neighbouring gates.

9. Scenario Synthesis
---------------------

The model turns echo amplitudes into converter codes for the tests
(``model/rsp/converter.py``). Every pulse transmits a rectangular pulse of
one gate (``4*D`` samples at half amplitude) with raised-cosine edges of 8
samples, at the IF plus its own frequency offset and with its own phase.
Its centre lies at sample ``Z(n) - 4*D - 30.5``, so that an echo from zero
range peaks in gate 0 and an echo delayed by ``4*D*g`` samples peaks in
gate ``g``. The burst channel carries the transmit pulse. An echo is a
delayed copy of the pulse that produced it, so second-trip echoes in the
listening time of pulse ``n`` carry the phase and frequency of pulse
``n-1``. Receiver noise is added before the rounding to 14 bits, which
clips at the converter limits.

Echo amplitudes are given in gate units, where a full-scale converter sine
reaches 16,384. Through the whole chain at D = 10, an echo of amplitude
``a`` in gate ``g`` reaches the recohered gate ``g`` as ``0.8225*a`` and
each neighbouring gate as ``0.0886*a``, because the matched filter spans
four gates.
