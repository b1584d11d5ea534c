# ============================================================================
# cordic.py : vectoring CORDIC arctangent
# ============================================================================

from functools import lru_cache

import numpy as np

from .sincos import read_table

ITERATIONS = 18
ANGLE_BITS = 24
INPUT_LIMIT = 1 << 47
NORMAL_TOP = 21


@lru_cache(maxsize=None)
def atan_table():
    table = read_table("fe_cordic_atan.hex", ANGLE_BITS, signed=False)
    if len(table) != ITERATIONS:
        raise ValueError("CORDIC table must hold 18 entries")
    return table


def _top_bit(value):
    top = np.zeros(value.shape, dtype=np.int64)
    rest = value.copy()
    for step in (32, 16, 8, 4, 2, 1):
        high = rest >> step
        upper = high != 0
        top = np.where(upper, top + step, top)
        rest = np.where(upper, high, rest)
    return top


def atan2(x, y):
    """16-bit unsigned phase of the vector (x, y), numpy int64 in and out."""
    x = np.atleast_1d(np.asarray(x, dtype=np.int64))
    y = np.atleast_1d(np.asarray(y, dtype=np.int64))
    if np.any(np.abs(x) >= INPUT_LIMIT) or np.any(np.abs(y) >= INPUT_LIMIT):
        raise ValueError("CORDIC input beyond 47 bits of magnitude")

    # normalize to a top bit at 21
    magnitude = np.abs(x) | np.abs(y)
    zero = magnitude == 0
    shift = _top_bit(magnitude) - NORMAL_TOP
    down = np.maximum(shift, 0)
    up = np.maximum(-shift, 0)
    half = np.where(down > 0, np.int64(1) << np.maximum(down - 1, 0), 0)
    xs = np.where(shift > 0, (x + half) >> down, x << up)
    ys = np.where(shift > 0, (y + half) >> down, y << up)

    # left half-plane
    left = xs < 0
    xs = np.where(left, -xs, xs)
    ys = np.where(left, -ys, ys)
    z = np.where(left, np.int64(1) << (ANGLE_BITS - 1), 0)

    table = atan_table()
    for i in range(ITERATIONS):
        if i == 0:
            xi, yi = xs, ys
        else:
            rounding = np.int64(1) << (i - 1)
            xi = (xs + rounding) >> i
            yi = (ys + rounding) >> i
        positive = ys >= 0
        xs, ys, z = (np.where(positive, xs + yi, xs - yi),
                     np.where(positive, ys - xi, ys + xi),
                     np.where(positive, z + table[i], z - table[i]))
    z &= (1 << ANGLE_BITS) - 1
    phase = ((z + (1 << 7)) >> 8) & 0xFFFF
    return np.where(zero, 0, phase)


def atan2_scalar(x, y):
    return int(atan2(int(x), int(y))[0])
