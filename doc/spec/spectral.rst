..
   ----------------------------------------------------------------------
   spectral.rst : variant S spectral clutter and cross-trip filter
   ----------------------------------------------------------------------

Spectral Unit (Variant S)
=========================

9. Test scenarios
-----------------

The model draws its echoes in ``model/rsp/weather.py``. Every echo class
(weather, ground clutter) is a complex Gaussian process with a Gaussian
Doppler spectrum, drawn per gate and per trip in the trip's own coherent
frame. The generator shapes white noise over a record eight dwells long and
keeps one dwell, so the dwell shows no periodic wrap. H and V share one
process, with the V part decorrelated to the stated rhohv, scaled to the
stated ZDR and turned by PhiDP. Receiver noise is white and independent in
H and V.

Levels are in dB relative to a full-scale converter sine at the gate, an
amplitude of 2**14 through the down-converter gains of the word-format
specification. The ideal front end (``recohere``) places trip 1 at the
burst phase of pulse n and trip 2 at that of pulse n-1, draws every burst
phase uniformly as a 16-bit code, turns each stream back by its trip angle
and rounds to 18-bit I and Q. The header phase difference is the code
difference, exactly as recoherence forms it.

The parameters below hold for every bar unless the bar says otherwise.
They were fixed before the algorithm was tuned and are not chosen to
flatter the result.

=========================== ================ ==========================================
Parameter                   Value            Reason
=========================== ================ ==========================================
Wavelength                  3.2 cm, 5.3 cm   the two bands the radars are built for
PRF                         1,000 Hz         Nyquist 8.0 m/s (X), 13.25 m/s (C), range
                                             150 km, so second trip is common
Dwell                       64 pulses        the full dwell, 16 and 32 pulses in the
                                             unit checks
Receiver noise              -80 dB           about 1.6 LSB rms at the gate, so 18-bit
                                             rounding stays 12 dB under it
Weather SNR                 20 dB            moderate, so noise correction matters
Weather width               1 m/s and 2 m/s  stratiform and convective; 2 m/s is a
                                             quarter of the X-band Nyquist interval
Weather rhohv, ZDR          0.98, 0 to 2 dB  rain
Clutter width               0.25 m/s         wind-blown vegetation. A 3 rpm scan with
                                             a 1 degree beam alone gives 0.08 m/s (X)
                                             and 0.13 m/s (C), so this is the wide end
Clutter ZDR, rhohv          +3 dB, 0.8       ground targets decorrelate H and V
Clutter to weather          30 dB, 50 dB     the customer's figures
Burst phase                 uniform, 16 bit  magnetron
Weather velocity            drawn uniformly  except where a sweep sets it
=========================== ================ ==========================================
