# ============================================================================
# fe_reference.py : independent front-end reference for the RTL self-checks
# ============================================================================

import math

import numpy as np

MASK32 = (1 << 32) - 1


def sat(value, width):
    limit = (1 << (width - 1)) - 1
    return max(-limit, min(limit, value))


def rshift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# ============================================================================
# Tables
# ============================================================================

def qsin_table():
    return [round(131071 * math.sin(2 * math.pi * (k + 0.5) / 4096)) for k in range(1024)]


def lowpass_taps(cutoff=0.22):
    from scipy.signal import firwin
    taps = np.round(firwin(64, cutoff) * (1 << 17)).astype(int)
    error = (1 << 17) - int(taps.sum())
    taps[31] += error // 2
    return [int(v) for v in taps[:32]]


def gaussian_half(half, sigma):
    n = 2 * half
    centre = (n - 1) / 2
    taps = np.exp(-0.5 * ((np.arange(n) - centre) / sigma) ** 2)
    taps = np.round(taps / taps.sum() * (1 << 17)).astype(int)
    return [int(v) for v in taps[:half]]


def write_hex(path, values, width=18):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << width) - 1):0{(width + 3) // 4}x}\n")


# ============================================================================
# Sine, cosine, mixer
# ============================================================================

QSIN = qsin_table()


def sincos(phase):
    k = (phase >> 20) & 1023
    quadrant = (phase >> 30) & 3
    a, b = QSIN[k], QSIN[1023 - k]
    s0, c0 = [(a, b), (b, -a), (-a, -b), (-b, a)][quadrant]
    e = ((phase >> 2) & 0x3FFFF) - (1 << 17)
    d = (e * 201 + (1 << 7)) >> 8
    sin = sat(s0 + ((d * c0 + (1 << 26)) >> 27), 18)
    cos = sat(c0 - ((d * s0 + (1 << 26)) >> 27), 18)
    return sin, cos


def mix(sample, phase):
    sin, cos = sincos(phase)
    return sat(rshift(sample * cos, 14), 17), sat(rshift(sample * -sin, 14), 17)


def lowpass(mix_i, mix_q, end, half):
    acc_i = sum(half[k] * (mix_i[end - k] + mix_i[end - 63 + k]) for k in range(32))
    acc_q = sum(half[k] * (mix_q[end - k] + mix_q[end - 63 + k]) for k in range(32))
    return sat(rshift(acc_i, 17), 18), sat(rshift(acc_q, 17), 18)


def halve(lp):
    return sat((lp + 1) >> 1, 17)


def matched(u_i, u_q, end, coef):
    n = 2 * len(coef)
    acc_i = sum(coef[k] * (u_i[end - k] + u_i[end - n + 1 + k]) for k in range(len(coef)))
    acc_q = sum(coef[k] * (u_q[end - k] + u_q[end - n + 1 + k]) for k in range(len(coef)))
    return sat(rshift(acc_i, 17), 18), sat(rshift(acc_q, 17), 18)


# ============================================================================
# CORDIC arctangent
# ============================================================================

ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 24)) for i in range(18)]


def cordic(x, y):
    v = abs(x) | abs(y)
    if v == 0:
        return 0
    s = v.bit_length() - 1 - 21
    if s > 0:
        x, y = rshift(x, s), rshift(y, s)
    else:
        x, y = x << -s, y << -s
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 23

    def sh(value, i):
        return value if i == 0 else rshift(value, i)

    for i in range(18):
        if y >= 0:
            x, y, z = x + sh(y, i), y - sh(x, i), z + ATAN[i]
        else:
            x, y, z = x - sh(y, i), y + sh(x, i), z - ATAN[i]
        z &= (1 << 24) - 1
    return ((z + (1 << 7)) >> 8) & 0xFFFF
