# ============================================================================
# burst.py : burst analyzer and AFC
# ============================================================================

from dataclasses import dataclass

import numpy as np

from .cordic import atan2_scalar


@dataclass
class BurstEstimate:
    phase: int                 # 16-bit unsigned, at the window centre
    frequency: int             # 16-bit signed, 25 MHz per turn
    valid: bool
    sum_i: int
    sum_q: int
    power: int
    lag_i: int
    lag_q: int


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def window_sums(b_i, b_q):
    b_i = np.asarray(b_i, dtype=np.int64)
    b_q = np.asarray(b_q, dtype=np.int64)
    sum_i = int(b_i.sum())
    sum_q = int(b_q.sum())
    power = int((b_i * b_i + b_q * b_q).sum())
    lag_i = int((b_i[1:] * b_i[:-1] + b_q[1:] * b_q[:-1]).sum())
    lag_q = int((b_q[1:] * b_i[:-1] - b_i[1:] * b_q[:-1]).sum())
    return sum_i, sum_q, power, lag_i, lag_q


def analyze(b_i, b_q, burst_start, threshold):
    length = len(b_i)
    if not 1 <= length <= 255:
        raise ValueError("burst length must be 1 to 255")
    if not -2048 <= burst_start <= 2047:
        raise ValueError("burst start must fit 12 bits signed")
    sum_i, sum_q, power, lag_i, lag_q = window_sums(b_i, b_q)

    frequency = signed16(atan2_scalar(lag_i, lag_q))
    phase = atan2_scalar(sum_i, sum_q)
    valid = bool((power >> 16) >= threshold)
    return BurstEstimate(phase, frequency, valid, sum_i, sum_q, power, lag_i, lag_q)


class Afc:
    """Frequency average and oscillator offset, updated as in the spec."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.average = 0
        self.offset = 0

    def update(self, estimate, shift):
        if not estimate.valid:
            return
        difference = (estimate.frequency << 16) - self.average
        if shift:
            difference = (difference + (1 << (shift - 1))) >> shift
        self.average += difference

    def dwell_start(self, enable):
        if not enable:
            self.average = 0
            self.offset = 0
            return
        step = (self.average + (1 << 15)) >> 16
        self.offset = (self.offset + (step << 14)) & 0xFFFFFFFF
        self.average -= step << 16
