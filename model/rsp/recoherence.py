# ============================================================================
# recoherence.py : gate rotation, angles and pulse header
# ============================================================================

import numpy as np

from .fixed import saturate
from .sincos import sincos

PHASE_MASK = (1 << 32) - 1


def signed32(value):
    value &= PHASE_MASK
    return value - (1 << 32) if value >> 31 else value


def rotate(gate_i, gate_q, angle):
    """Rotate gates by exp(-j*angle), angle a 32-bit phase."""
    sin, cos = sincos(np.int64(angle))
    gate_i = np.asarray(gate_i, dtype=np.int64)
    gate_q = np.asarray(gate_q, dtype=np.int64)
    out_i = saturate((gate_i * cos + gate_q * sin + (1 << 16)) >> 17, 18)
    out_q = saturate((gate_q * cos - gate_i * sin + (1 << 16)) >> 17, 18)
    return out_i, out_q


def step_correction(delta_increment, prt, range_zero, burst_start, burst_length):
    """Second-trip angle correction for an increment step at a dwell start.

    The settings are those of pulse n-1. `elapsed` is twice the number of
    samples from its burst reference to the step.
    """
    elapsed = 2 * (prt - range_zero) - 4 * (2 * burst_start + burst_length - 1) + 57
    return ((signed32(delta_increment) * elapsed + 1) >> 1) & PHASE_MASK


def first_angle(burst_phase):
    return (burst_phase & 0xFFFF) << 16


def second_angle(previous_phase, correction):
    return (((previous_phase & 0xFFFF) << 16) + correction) & PHASE_MASK


def phase_difference(angle1, angle2):
    return ((((angle1 - angle2) & PHASE_MASK) + (1 << 15)) >> 16) & 0xFFFF


# ============================================================================
# Stream words
# ============================================================================

FIRST = 1 << 37
HEADER = 1 << 36


def sample_word(out_i, out_q):
    return ((np.asarray(out_i, dtype=np.int64) & 0x3FFFF) << 18) | (np.asarray(out_q, dtype=np.int64) & 0x3FFFF)


def header_words(fields):
    word0 = ((fields["dwell_number"] & 0xFFFF) << 20) | ((fields["pulse_number"] & 0x3F) << 14) \
        | ((fields["dwell_length_m1"] & 0x3F) << 8) | ((fields["decimation"] & 0x1F) << 3)
    word1 = ((fields["gate_count_m1"] & 0x7FF) << 25) | ((fields["prt"] & 0xFFFFF) << 5) \
        | (int(fields["trip1_valid"]) << 4) | (int(fields["trip2_valid"]) << 3) \
        | (int(fields["burst_valid"]) << 2) | (int(fields["afc_step"]) << 1) | int(fields["overrange"])
    word2 = ((fields["burst_phase"] & 0xFFFF) << 20) | ((fields["phase_difference"] & 0xFFFF) << 4)
    word3 = ((fields["azimuth"] & 0xFFFF) << 20) | ((fields["elevation"] & 0xFFFF) << 4)
    words = [word0 | FIRST | HEADER, word1 | HEADER, word2 | HEADER, word3 | HEADER]
    return np.array(words, dtype=np.int64)


def parse_header(words):
    word0, word1, word2, word3 = [int(w) & ((1 << 36) - 1) for w in words]
    return {
        "dwell_number": word0 >> 20 & 0xFFFF,
        "pulse_number": word0 >> 14 & 0x3F,
        "dwell_length_m1": word0 >> 8 & 0x3F,
        "decimation": word0 >> 3 & 0x1F,
        "gate_count_m1": word1 >> 25 & 0x7FF,
        "prt": word1 >> 5 & 0xFFFFF,
        "trip1_valid": bool(word1 >> 4 & 1),
        "trip2_valid": bool(word1 >> 3 & 1),
        "burst_valid": bool(word1 >> 2 & 1),
        "afc_step": bool(word1 >> 1 & 1),
        "overrange": bool(word1 & 1),
        "burst_phase": word2 >> 20 & 0xFFFF,
        "phase_difference": word2 >> 4 & 0xFFFF,
        "azimuth": word3 >> 20 & 0xFFFF,
        "elevation": word3 >> 4 & 0xFFFF,
    }
