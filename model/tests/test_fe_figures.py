# ============================================================================
# test_fe_figures.py : tone tests of the oscillator and down-converter
# ============================================================================

import numpy as np
import pytest
from scipy.signal.windows import kaiser

from rsp import ddc
from rsp.sincos import sincos

NCO_SFDR_TARGET = 100.0        # dBc
CHAIN_SFDR_TARGET = 90.0       # dBc, low-pass and gate outputs
PASSBAND_EDGE = 4e6
STOPBAND_EDGE = 21e6
RIPPLE_TARGET = 0.01           # dB peak to peak
STOPBAND_TARGET = 90.0         # dB
SAMPLE_RATE = 100e6


def sfdr(signal, guard=24):
    """Carrier to largest spur in dB for a complex record."""
    window = kaiser(len(signal), 38.0)
    spectrum = np.abs(np.fft.fft((signal - 0 * signal.mean()) * window)) ** 2
    peak = int(spectrum.argmax())
    bins = np.arange(len(spectrum))
    distance = np.minimum((bins - peak) % len(spectrum), (peak - bins) % len(spectrum))
    spur = spectrum[distance > guard].max()
    return 10 * np.log10(spectrum[peak] / spur)


def tone_gain(frequency, outputs=4096, amplitude=60000.0):
    """Gain of the bit-exact low-pass for a complex tone at the mixer output."""
    count = 4 * outputs + 128
    time = np.arange(count)
    tone = amplitude * np.exp(2j * np.pi * frequency / SAMPLE_RATE * time)
    mix_i = np.floor(tone.real + 0.5).astype(np.int64)
    mix_q = np.floor(tone.imag + 0.5).astype(np.int64)
    ends = 100 + 4 * np.arange(outputs)
    lp_i, lp_q = ddc.lowpass(mix_i, mix_q, ends)
    reference = np.exp(2j * np.pi * frequency / SAMPLE_RATE * ends)
    response = np.vdot(reference, lp_i + 1j * lp_q) / outputs
    return np.abs(response) / amplitude


# ----------------------------------------------------------------------------
# Oscillator
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("increment", [0x4CCCCCCD, 0x12345679, 0x00A3D70B, 0x7FF00001])
def test_oscillator_sfdr(increment):
    phase = ddc.oscillator(np.full(1 << 18, increment))
    sin, cos = sincos(phase)
    figure = sfdr(cos + 1j * sin)
    print(f"oscillator {increment:#010x} SFDR {figure:.1f} dBc")
    assert figure >= NCO_SFDR_TARGET


# ----------------------------------------------------------------------------
# Low-pass response
# ----------------------------------------------------------------------------

def test_passband_ripple():
    gains = [tone_gain(f) for f in np.linspace(-PASSBAND_EDGE, PASSBAND_EDGE, 41)]
    ripple = 20 * np.log10(max(gains) / min(gains))
    print(f"passband ripple {ripple:.4f} dB peak to peak, gain {20 * np.log10(np.mean(gains)):.4f} dB")
    assert ripple <= RIPPLE_TARGET


def test_stopband_rejection():
    frequencies = np.concatenate([np.linspace(STOPBAND_EDGE, 49.9e6, 60), -np.linspace(STOPBAND_EDGE, 49.9e6, 60)])
    worst = max(tone_gain(f, outputs=8192) for f in frequencies)
    rejection = -20 * np.log10(worst)
    print(f"stopband rejection {rejection:.1f} dB from {STOPBAND_EDGE / 1e6:.0f} MHz")
    assert rejection >= STOPBAND_TARGET


# ----------------------------------------------------------------------------
# Whole chain
# ----------------------------------------------------------------------------

def chain(offset, outputs=1 << 15):
    rng = np.random.default_rng(5)
    count = 4 * outputs + 4096
    time = np.arange(count)
    analog = 8191 * 10 ** (-1 / 20) * np.cos(2 * np.pi * (30e6 + offset) / SAMPLE_RATE * time + 0.3)
    sample = np.clip(np.floor(analog + rng.standard_normal(count) + 0.5), -8192, 8191).astype(np.int64)
    increment = int(round(30e6 / SAMPLE_RATE * 2**32))
    mix_i, mix_q = ddc.mix(sample, ddc.oscillator(np.full(count, increment)))
    ends = 1000 + 4 * np.arange(outputs - 256)
    return ddc.lowpass(mix_i, mix_q, ends)


@pytest.mark.parametrize("offset", [3.7e6, 1.37e6, -0.61e6, 0.173e6])
def test_chain_sfdr_lowpass(offset):
    lp_i, lp_q = chain(offset)
    figure = sfdr(lp_i + 1j * lp_q)
    print(f"chain to low-pass, offset {offset / 1e6:+.3f} MHz, SFDR {figure:.1f} dBc")
    assert figure >= CHAIN_SFDR_TARGET


@pytest.mark.parametrize("offset", [0.173e6, -0.29e6])
def test_chain_sfdr_gate(offset):
    # Tones inside the D = 10 matched-filter passband (about +-0.5 MHz).
    lp_i, lp_q = chain(offset)
    decimation = 10
    u_i, u_q = ddc.mf_input(lp_i), ddc.mf_input(lp_q)
    gates = (len(u_i) - 4 * decimation) // decimation
    gate_i, gate_q = ddc.matched(u_i, u_q, decimation, ddc.default_matched(decimation), gates)
    figure = sfdr(gate_i + 1j * gate_q, guard=8)
    print(f"chain to gate, offset {offset / 1e6:+.3f} MHz, SFDR {figure:.1f} dBc")
    assert figure >= CHAIN_SFDR_TARGET
