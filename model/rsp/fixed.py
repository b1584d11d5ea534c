# ============================================================================
# fixed.py : round, saturate and wrap
# ============================================================================

import numpy as np


def _is_array(value):
    return isinstance(value, np.ndarray)


def round_shift(value, shift):
    """Drop `shift` low bits, rounding half up."""
    if shift < 0:
        raise ValueError("negative shift")
    if shift == 0:
        return value
    if _is_array(value):
        return (value.astype(np.int64) + (1 << (shift - 1))) >> shift
    return (int(value) + (1 << (shift - 1))) >> shift


def saturate(value, width):
    """Clamp to the symmetric range of a signed `width`-bit word."""
    limit = (1 << (width - 1)) - 1
    if _is_array(value):
        return np.clip(value.astype(np.int64), -limit, limit)
    return max(-limit, min(limit, int(value)))


def wrap(value, width):
    """Two's complement wrap to `width` bits."""
    half = 1 << (width - 1)
    mask = (1 << width) - 1
    if _is_array(value):
        return ((value.astype(np.int64) + half) & mask) - half
    return ((int(value) + half) & mask) - half


def wrap_unsigned(value, width):
    mask = (1 << width) - 1
    if _is_array(value):
        return value.astype(np.int64) & mask
    return int(value) & mask


def to_unsigned(value, width):
    """Bit pattern of a signed value, for hex files and packed words."""
    return wrap_unsigned(value, width)


def from_unsigned(value, width):
    return wrap(value, width)
