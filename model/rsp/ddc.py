# ============================================================================
# ddc.py : oscillator, mixer, low-pass and matched filter
# ============================================================================

from functools import lru_cache

import numpy as np

from .fixed import saturate
from .sincos import read_table, sincos

LP_TAPS = 64
LP_HALF = 32
MF_MAX_HALF = 248
PHASE_MASK = (1 << 32) - 1


@lru_cache(maxsize=None)
def default_lowpass():
    return read_table("fe_lowpass.hex", 18)


@lru_cache(maxsize=None)
def default_matched(decimation):
    table = read_table(f"fe_mf_d{decimation}.hex", 18)
    return table[:2 * decimation]


def code_to_sample(code):
    """Offset-binary converter code to a two's complement sample."""
    code = np.asarray(code, dtype=np.int64)
    if np.any((code < 0) | (code > 0x3FFF)):
        raise ValueError("converter code outside 14 bits")
    return code - 8192


# ============================================================================
# Oscillator and mixer
# ============================================================================

def oscillator(increment, start_phase=0):
    """Phase of every sample for a per-sample increment array.

    p[0] = start_phase and p[t+1] = p[t] + increment[t].
    """
    increment = np.asarray(increment, dtype=np.int64) & PHASE_MASK
    phase = np.empty(len(increment), dtype=np.int64)
    if len(increment) == 0:
        return phase
    phase[0] = start_phase
    np.cumsum(increment[:-1] & PHASE_MASK, out=phase[1:])
    phase[1:] += start_phase
    return phase & PHASE_MASK


def mix(sample, phase):
    sample = np.asarray(sample, dtype=np.int64)
    sin, cos = sincos(phase)
    mix_i = saturate((sample * cos + (1 << 13)) >> 14, 17)
    mix_q = saturate((sample * -sin + (1 << 13)) >> 14, 17)
    return mix_i, mix_q


# ============================================================================
# Filters
# ============================================================================

def lowpass(mix_i, mix_q, ends, half=None):
    """Low-pass outputs whose 64 inputs end at the sample numbers `ends`.

    Samples before the start of the arrays count as zero.
    """
    half = default_lowpass() if half is None else np.asarray(half, dtype=np.int64)
    if len(half) != LP_HALF:
        raise ValueError("low-pass needs 32 half coefficients")
    ends = np.asarray(ends, dtype=np.int64)
    if np.any(ends >= len(mix_i)):
        raise ValueError("low-pass output beyond the end of the samples")
    padded_i = np.concatenate([np.zeros(LP_TAPS, dtype=np.int64), mix_i])
    padded_q = np.concatenate([np.zeros(LP_TAPS, dtype=np.int64), mix_q])
    index = ends + LP_TAPS
    acc_i = np.zeros(ends.shape, dtype=np.int64)
    acc_q = np.zeros(ends.shape, dtype=np.int64)
    for k in range(LP_HALF):
        newer = index - k
        older = index - (LP_TAPS - 1) + k
        acc_i += half[k] * (padded_i[newer] + padded_i[older])
        acc_q += half[k] * (padded_q[newer] + padded_q[older])
    lp_i = saturate((acc_i + (1 << 16)) >> 17, 18)
    lp_q = saturate((acc_q + (1 << 16)) >> 17, 18)
    return lp_i, lp_q


def mf_input(lp):
    return saturate((np.asarray(lp, dtype=np.int64) + 1) >> 1, 17)


def matched(u_i, u_q, decimation, half, gates):
    """Gates from matched-filter inputs, last axis from low-pass index D - NMF.

    Gate g uses inputs D*g + D - NMF to D*g + D - 1, which are positions
    D*g to D*g + NMF - 1 of the last axis.
    """
    half = np.asarray(half, dtype=np.int64)
    taps = 2 * len(half)
    if taps > 16 * decimation or len(half) > MF_MAX_HALF:
        raise ValueError("matched filter longer than 16 D taps")
    u_i = np.asarray(u_i, dtype=np.int64)
    u_q = np.asarray(u_q, dtype=np.int64)
    if u_i.shape[-1] < decimation * (gates - 1) + taps:
        raise ValueError("too few matched-filter inputs for the gate count")
    start = decimation * np.arange(gates)
    acc_i = np.zeros(u_i.shape[:-1] + (gates,), dtype=np.int64)
    acc_q = np.zeros_like(acc_i)
    for k in range(len(half)):
        newer = start + taps - 1 - k
        older = start + k
        acc_i += half[k] * (u_i[..., newer] + u_i[..., older])
        acc_q += half[k] * (u_q[..., newer] + u_q[..., older])
    gate_i = saturate((acc_i + (1 << 16)) >> 17, 18)
    gate_q = saturate((acc_q + (1 << 16)) >> 17, 18)
    return gate_i, gate_q
