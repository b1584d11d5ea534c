# ============================================================================
# spectral.py : variant S clutter and cross-trip filter
# ============================================================================

from dataclasses import dataclass, field, fields

import numpy as np

from . import arith
from .fixed import round_shift
from .recoherence import rotate

POINTS = 64
HALF = 32
SIGNED_BIN = np.where(np.arange(POINTS) < HALF, np.arange(POINTS), np.arange(POINTS) - POINTS)
WINDOW_CODE = {"rect": 0, "hamming": 1, "blackman": 2}
WINDOW_NAME = {code: name for name, code in WINDOW_CODE.items()}

# Squared Gaussian width of each window's main lobe in bins, Q8. The notch
# rule adds it to the clutter width, fitted to -20 dB on the main lobe.
WINDOW_SIGMA2_Q8 = {"rect": 52, "hamming": 77, "blackman": 111}

# Refit and band constants
VARIANCE_PER_LOG2 = 36821        # 64**2 * ln2 / (2 pi**2) in bins**2, Q8
HALF_LOG2E_Q16 = 47274           # log2(e) / 2, Q16
INV_SQRT_2PI_Q16 = 26145         # 1 / sqrt(2 pi), Q16
NOTCH_LN_Q12 = 5678              # 2 ln 2, Q12
VARIANCE_MIN_Q8 = 92             # 0.36 bins**2
VARIANCE_MAX_Q8 = 1 << 18        # 1,024 bins**2
EXP_ARG_MAX = (1 << 20) - 1
FLOOR_OFFSET = 20                # band floor from bins at least this far from the peak


# ============================================================================
# Settings
# ============================================================================

@dataclass
class BackendSettings:
    """backend_settings_t, one field per register field."""
    noise_h: int = 691               # receiver noise per pulse, LSB**2 Q8
    noise_v: int = 691
    clutter_detect: int = 96         # core to side level, Q4
    clutter_first: int = 128         # Q4
    window_detect: int = 16          # core to side level for Blackman, Q4
    notch_mode: int = 0              # 0 detect, 1 trip 1 always, 2 both always, 3 off
    window_force: int = 0            # 0 auto, 1 rect, 2 hamming, 3 blackman
    clutter_sigma: int = 16          # clutter width in bins, Q4
    notch_min: int = 2
    notch_max: int = 10
    notch_floor: int = 32            # Q4
    band_detect: int = 64            # Q4
    band_floor: int = 64             # Q4
    band_coherence: int = 2048       # -log2 of the lag-one coherence for a band, Q11
    clutter_centre: int = 512        # band centre taken for clutter, bins Q8
    early_coherence: int = 1661      # as band_coherence, for a provisional band beside a notch
    band_k: int = 64                 # Q4
    band_extend: int = 4
    band_min: int = 3
    band_max: int = 12
    cg_iterations: int = 4
    max_passes: int = 12
    settle_shift: int = 8
    settle_velocity: int = 20        # bins, Q10
    power_offset: int = 0            # 1/256 dB
    zdr_offset: int = 0              # 1/256 dB
    phidp_offset: int = 0            # 180 degrees = 32,768
    snr_threshold: int = 768         # 1/256 dB
    sqi_threshold: int = 2048        # -log2(SQI), Q11
    overlay_threshold: int = 5120    # 1/256 dB

    def check(self):
        for item in fields(self):
            if item.name in REGISTER_FIELDS:
                word, low, width, signed = REGISTER_FIELDS[item.name]
                value = getattr(self, item.name)
                limit = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
                if not limit[0] <= value <= limit[1]:
                    raise ValueError(f"{item.name} = {value} does not fit {width} bits")
        if not 1 <= self.max_passes <= 12:
            raise ValueError("max_passes must be 1 to 12")
        if not 0 <= self.cg_iterations <= 4:
            raise ValueError("cg_iterations must be 0 to 4")
        if not self.notch_min <= self.notch_max <= 15:
            raise ValueError("notch_min <= notch_max <= 15")
        if not 1 <= self.band_min <= self.band_max <= 20:
            raise ValueError("1 <= band_min <= band_max <= 20")

    def words(self):
        self.check()
        words = [0] * 32
        for name, (word, low, width, signed) in REGISTER_FIELDS.items():
            words[word] |= (getattr(self, name) & ((1 << width) - 1)) << low
        return words

    @classmethod
    def from_words(cls, words):
        values = {}
        for name, (word, low, width, signed) in REGISTER_FIELDS.items():
            value = (words[word] >> low) & ((1 << width) - 1)
            if signed and value >> (width - 1):
                value -= 1 << width
            values[name] = value
        return cls(**values)


# name: (word, low bit, width, signed)
REGISTER_FIELDS = {
    "noise_h":           (0, 0, 16, False),
    "noise_v":           (0, 16, 16, False),
    "clutter_detect":    (1, 0, 8, False),
    "clutter_first":     (1, 8, 8, False),
    "window_detect":     (1, 16, 8, False),
    "notch_mode":        (1, 24, 2, False),
    "window_force":      (1, 26, 2, False),
    "clutter_sigma":     (2, 0, 8, False),
    "notch_min":         (2, 8, 4, False),
    "notch_max":         (2, 12, 4, False),
    "notch_floor":       (2, 16, 8, False),
    "band_detect":       (3, 0, 8, False),
    "band_floor":        (3, 8, 8, False),
    "band_k":            (3, 16, 8, False),
    "band_extend":       (3, 24, 3, False),
    "band_coherence":    (9, 0, 16, False),
    "clutter_centre":    (9, 16, 16, False),
    "early_coherence":   (10, 0, 16, False),
    "band_min":          (4, 0, 5, False),
    "band_max":          (4, 8, 5, False),
    "cg_iterations":     (4, 16, 3, False),
    "max_passes":        (4, 20, 4, False),
    "settle_shift":      (4, 24, 4, False),
    "settle_velocity":   (5, 0, 16, False),
    "power_offset":      (6, 0, 16, True),
    "zdr_offset":        (6, 16, 16, True),
    "phidp_offset":      (7, 0, 16, True),
    "snr_threshold":     (7, 16, 16, True),
    "sqi_threshold":     (8, 0, 16, False),
    "overlay_threshold": (8, 16, 16, False),
}


# ============================================================================
# Scaled blocks
# ============================================================================

@dataclass
class Block:
    """H and V rows of 64 complex codes sharing one exponent, value = code * 2**exp."""
    re: np.ndarray
    im: np.ndarray
    exp: int

    def copy(self):
        return Block(self.re.copy(), self.im.copy(), self.exp)


def zeros_block():
    return Block(np.zeros((2, POINTS), np.int64), np.zeros((2, POINTS), np.int64), 0)


def shared_shift(re, im):
    """Block shift of arith.block_shift, common to the H and V rows."""
    return int(np.min(arith.block_shift(re, im)))


def normalize(block, top=17):
    """Bring the larger component of both rows to `top` bits (17 for a transform input)."""
    shift = shared_shift(block.re, block.im) - (17 - top)
    if shift == 0:
        return block.copy()
    re = arith.shift_block(block.re, np.full(2, shift))
    im = arith.shift_block(block.im, np.full(2, shift))
    return Block(re, im, block.exp - shift)


def transform(block, inverse=False):
    """Forward or inverse 64-point transform in natural order, input normalized first."""
    block = normalize(block)
    if inverse:
        re, im = arith.ifft64(block.re, block.im)
        exp = block.exp + 4
    else:
        re, im = arith.fft64(block.re, block.im)
        exp = block.exp
    return Block(arith.natural_order(re), arith.natural_order(im), exp)


def align(value, shift):
    if shift == 0:
        return value
    if shift > 62:
        return np.zeros_like(value)
    return round_shift(value, shift)


def is_zero(block):
    return not (block.re.any() or block.im.any())


def masked(block, mask):
    return Block(np.where(mask, block.re, 0), np.where(mask, block.im, 0), block.exp)


def saturate_block(block, limit):
    return Block(np.clip(block.re, -limit, limit), np.clip(block.im, -limit, limit), block.exp)


def merge(a, b, sign=-1, top=17, b_zero=None):
    """a + sign*b streamed into a transform or rotation, never renormalized.

    Both operands arrive bounded by 2**top - 1. An operand known to be zero
    takes no part. Otherwise both are rounded half up to one exponent one
    above the larger, and the sum saturates to 2**top - 1.
    """
    limit = (1 << top) - 1
    if is_zero(b) if b_zero is None else b_zero:
        return a.copy()
    if is_zero(a):
        return Block(sign * b.re, sign * b.im, b.exp)
    exp = max(a.exp, b.exp) + 1
    re = align(a.re, exp - a.exp) + sign * align(b.re, exp - b.exp)
    im = align(a.im, exp - a.exp) + sign * align(b.im, exp - b.exp)
    return saturate_block(Block(re, im, exp), limit)


def transform_raw(block, inverse=False):
    """Transform of a streamed block as it stands, at most 18 bits, not normalized."""
    if np.abs(block.re).max(initial=0) > 131071 or np.abs(block.im).max(initial=0) > 131071:
        raise ValueError("transform input beyond 18 bits")
    if inverse:
        re, im = arith.ifft64(block.re, block.im)
        exp = block.exp + 4
    else:
        re, im = arith.fft64(block.re, block.im)
        exp = block.exp
    return Block(arith.natural_order(re), arith.natural_order(im), exp)


def live(block, pulses):
    """Samples at and beyond the dwell length set to zero."""
    keep = np.arange(POINTS) < pulses
    return Block(np.where(keep, block.re, 0), np.where(keep, block.im, 0), block.exp)


def remodulate(block, difference, to_trip, pulses, fixed=False):
    """Move a time series into the other trip's frame: trip 2 = trip 1 * exp(+j*d).

    The block is normalized to a 16-bit peak first unless it is `fixed`, a
    streamed block already bounded by 2**16 - 1.
    """
    if not fixed:
        block = normalize(block, top=16)
    angle = np.zeros(POINTS, np.int64)
    codes = np.asarray(difference, np.int64) & 0xFFFF
    angle[:pulses] = (codes << 16) if to_trip == 0 else ((-codes) & 0xFFFF) << 16
    re = np.empty_like(block.re)
    im = np.empty_like(block.im)
    for pol in range(2):
        re[pol], im[pol] = rotate(block.re[pol], block.im[pol], angle)
    live = np.arange(POINTS) < pulses
    return Block(np.where(live, re, 0), np.where(live, im, 0), block.exp)


def power(block):
    """|X|**2 per row, int64."""
    return block.re * block.re + block.im * block.im


def dbpow2(count):
    """10*log10(2**count) in 1/256 dB, as the logarithm unit forms it."""
    return (count * 2048 * arith.DB_CONSTANT + (1 << (arith.DB_SHIFT - 1))) >> arith.DB_SHIFT


def log2_big(value):
    """log2 of a non-negative integer of any width, Q11, with its pre-shift."""
    value = int(value)
    shift = max(0, value.bit_length() - 47)
    return arith.log2_q11(round_shift(value, shift) if shift else value) + (shift << 11)


# ============================================================================
# Windows
# ============================================================================

def window_table(name, pulses):
    """Window of `pulses` points stretched from the 64-entry table, zero beyond."""
    table = arith.window(name)
    out = np.zeros(POINTS, np.int64)
    if pulses == POINTS:
        out[:] = table
        return out
    guard = np.append(table, table[-1])
    for n in range(pulses):
        position = arith.divide(n * 63 * 1024, pulses - 1, 16)
        index = position >> 10
        fraction = position & 1023
        step = int(guard[index + 1]) - int(guard[index])
        out[n] = int(guard[index]) + round_shift(step * fraction, 10)
    return out


def window_sums(weights):
    """Sum of w**2 and of w[n]*w[n+1], both Q16 of unit weight."""
    w = weights.astype(np.int64)
    energy = round_shift(int(np.sum(w * w)), 18)
    lag = round_shift(int(np.sum(w[:-1] * w[1:])), 18)
    return energy, lag


def noise_per_bin(noise_q8, energy_q16, exp):
    """Expected |X|**2 of receiver noise in a bin of exponent exp, Q8."""
    product = int(noise_q8) * int(energy_q16)
    shift = 26 + 2 * exp
    return round_shift(product, shift) if shift > 0 else product << (-shift)


def windowed(x_re, x_im, weights):
    """Window both rows with one block shift; returns the 18-bit block."""
    peak_shift = shared_shift(x_re, x_im)
    re = arith.window_scale(x_re, weights, np.full(2, peak_shift))
    im = arith.window_scale(x_im, weights, np.full(2, peak_shift))
    return Block(re, im, -peak_shift)


# ============================================================================
# Decisions
# ============================================================================

def clutter_levels(total):
    """Core (|k| <= 1, 3 bins) and side (5 <= |k| <= 8, 8 bins) sums of H+V power."""
    distance = np.abs(SIGNED_BIN)
    core = int(total[distance <= 1].sum())
    side = int(total[(distance >= 5) & (distance <= 8)].sum())
    return core, side


def far_level(total):
    """Sum of the 32 bins at |k| >= 16 scaled to 8 bins, the floor away from zero velocity."""
    return round_shift(int(total[np.abs(SIGNED_BIN) >= 16].sum()), 2)


def clutter_test(core, side, noise_q8, level_q4):
    """core/3 > level * max(side/8, noise): true where clutter is seen."""
    reference = max(side * 256, 8 * noise_q8)
    return core * 256 * 8 * 16 > level_q4 * 3 * reference


def smoothed_peak(total):
    smooth = total + np.roll(total, 1) + np.roll(total, -1)
    return int(smooth.max())


def notch_half_width(total, noise_q8, window, settings):
    """Notch half-width from the clutter peak over the noise and the clutter width."""
    peak = int(total[np.abs(SIGNED_BIN) <= 1].max())
    floor_q12 = settings.notch_floor * max(noise_q8, 1)
    level = log2_big(peak << 12) - log2_big(floor_q12)
    if level <= 0:
        return settings.notch_min
    sigma2_q8 = settings.clutter_sigma * settings.clutter_sigma + WINDOW_SIGMA2_Q8[window]
    need_q8 = round_shift(NOTCH_LN_Q12 * sigma2_q8 * level, 23)
    half = settings.notch_min
    while half < settings.notch_max and half * half * 256 < need_q8:
        half += 1
    return half


def notch_mask(half):
    if half < 0:
        return np.zeros(POINTS, bool)
    return np.abs(SIGNED_BIN) <= half


def band_decide(total, notch, settings, early=False):
    """Weather band of one trip around its strongest smoothed bin, outside the notch."""
    clean = np.where(notch, 0, total)
    smooth = clean + np.roll(clean, 1) + np.roll(clean, -1) + np.roll(clean, 2) + np.roll(clean, -2)
    peak = int(np.argmax(smooth))
    offset = ((np.arange(POINTS) - peak + HALF) % POINTS) - HALF
    outside = (np.abs(offset) >= FLOOR_OFFSET) & ~notch
    count = int(outside.sum())
    floor = arith.divide(int(clean[outside].sum()), count, 48) if count else 0
    info = {"peak": peak, "floor": floor, "half_q8": 0, "centre_q8": 0}
    # A coherent echo shows as a peak over the floor or as lag-one power,
    # which the white residue of the other trip lacks.
    lag_re, lag_im = lag_one(clean)
    lag_log2 = magnitude_log2(lag_re, lag_im)
    threshold = settings.early_coherence if early else settings.band_coherence
    coherent = lag_log2 is not None and lag_log2 + threshold >= log2_big(int(clean.sum())) + (16 << 11)
    peaked = int(smooth[peak]) * 16 >= settings.band_detect * 5 * floor and smooth[peak] > 0
    if not (coherent if early else (peaked or coherent)):
        return np.zeros(POINTS, bool), info

    # walk out from the peak
    limit = settings.band_floor * 5 * floor
    low = 0
    while low < settings.band_max and int(smooth[(peak - low - 1) % POINTS]) * 16 > limit:
        low += 1
    high = 0
    while high < settings.band_max and int(smooth[(peak + high + 1) % POINTS]) * 16 > limit:
        high += 1

    # centre and spread of the excess over the floor
    region = (offset >= -low - settings.band_extend) & (offset <= high + settings.band_extend) & ~notch
    excess = np.where(region, clean - floor, 0)
    total_excess = int(excess.sum())
    if total_excess <= 0:
        return np.zeros(POINTS, bool), info
    first = int((excess * offset).sum())
    second = int((excess * offset * offset).sum())
    centre_q8 = arith.divide(abs(first) * 256, total_excess, 24) * (1 if first >= 0 else -1)
    spread_q8 = arith.divide(max(second, 0) * 256, total_excess, 24)
    variance_q8 = max(spread_q8 - round_shift(centre_q8 * centre_q8, 8), 64)

    # bins within band_k standard deviations, clamped
    half2_q16 = settings.band_k * settings.band_k * variance_q8
    half2_q16 = min(max(half2_q16, settings.band_min ** 2 << 16), settings.band_max ** 2 << 16)
    distance_q8 = offset * 256 - centre_q8
    band = (distance_q8 * distance_q8 <= half2_q16) & ~notch
    info.update(half_q8=int(np.sqrt(half2_q16)), centre_q8=centre_q8 + peak * 256)
    return band, info


def coherence_log2(total, notch):
    """log2 of |lag one| over lag zero of a power spectrum outside the notch, Q11."""
    clean = np.where(notch, 0, total)
    lag_re, lag_im = lag_one(clean)
    lag_log2 = magnitude_log2(lag_re, lag_im)
    if lag_log2 is None or not clean.any():
        return -(1 << 20)
    return lag_log2 - log2_big(int(clean.sum())) - (16 << 11)


def clutter_like(band, info, settings):
    """A band centred on zero velocity is taken for clutter that the tests missed."""
    if not band.any():
        return False
    centre = wrap16(info["centre_q8"] << 2) >> 2
    return abs(centre) <= settings.clutter_centre


# ============================================================================
# Conjugate-gradient separation
# ============================================================================

def dot_rows(a, b):
    """Re <a, b> per row."""
    return [int(v) for v in (a.re * b.re + a.im * b.im).sum(axis=1)]


def ratio(numerator, numerator_exp, denominator, denominator_exp):
    """numerator/denominator as an 18-bit mantissa q and exponent: q * 2**x."""
    if numerator <= 0 or denominator <= 0:
        return 0, 0
    top_n = numerator.bit_length()
    top_d = denominator.bit_length()
    num = numerator << (47 - top_n) if top_n <= 47 else round_shift(numerator, top_n - 47)
    den = denominator << (30 - top_d) if top_d <= 30 else round_shift(denominator, top_d - 30)
    quotient = arith.divide(num, den, 18)
    return quotient, top_n - top_d - 17 + numerator_exp - denominator_exp


def scale_rows(block, scalars):
    """Row p of the normalized block times q_p * 2**x_p, rounded by 18 bits.

    The rows are aligned to the larger exponent. The result is bounded by
    2**17 - 1, because a normalized code is below 2**17 and q below 2**18.
    """
    block = normalize(block)
    exps = [x for (q, x) in scalars if q]
    if not exps:
        return Block(np.zeros_like(block.re), np.zeros_like(block.im), block.exp)
    top = max(exps)
    re = np.zeros_like(block.re)
    im = np.zeros_like(block.im)
    for pol, (q, x) in enumerate(scalars):
        if q:
            re[pol] = align(round_shift(block.re[pol] * q, 18), top - x)
            im[pol] = align(round_shift(block.im[pol] * q, 18), top - x)
    return Block(re, im, block.exp + top + 18)


def scaled_zero(block, scalars):
    """True when a scaled block is known to be zero before it is formed."""
    return is_zero(block) or not any(q for (q, x) in scalars)


class CrossTrip:
    """Least-squares split of one gate into trip A and trip B coherent parts."""

    def __init__(self, region_a, region_b, trip_a, difference, pulses):
        self.region_a = region_a
        self.region_b = region_b
        self.trip_a = trip_a
        self.trip_b = 1 - trip_a
        self.difference = difference
        self.pulses = pulses
        self.transforms = 0

    def fft(self, block):
        self.transforms += 1
        return transform(block)

    def fft_raw(self, block):
        self.transforms += 1
        return transform_raw(block)

    def ifft(self, block):
        self.transforms += 1
        return transform(block, inverse=True)

    def clean(self, series, part, to_trip):
        """F(z - U part) with the subtraction streamed into the transform."""
        turned = remodulate(part, self.difference, to_trip, self.pulses)
        return self.fft_raw(merge(normalize(series), turned, b_zero=is_zero(part)))

    def operator(self, vector):
        """T p = P_B F (t - U_B F'(P_A F U_A t)), t = F' p at the dwell's pulses.

        U_B U_A is the identity up to rounding and the cut at the dwell
        length, so the rotation of t back into trip B's frame is left out.
        """
        series = self.ifft(vector)
        part = self.ifft(masked(self.fft_raw(remodulate(series, self.difference, self.trip_a, self.pulses)),
                                self.region_a))
        turned = remodulate(part, self.difference, self.trip_b, self.pulses)
        image = self.fft_raw(merge(live(normalize(series), self.pulses), turned, b_zero=is_zero(part)))
        return masked(image, self.region_b)

    def solve(self, rhs, iterations):
        """Coefficients of trip B in its own bins, by conjugate gradients on T.

        Every vector is kept as the update left it and normalized where it
        is read, so a dot product of an updated vector uses its stored codes.
        """
        solution = zeros_block()
        residual = normalize(rhs)
        direction = residual.copy()
        rr = dot_rows(residual, residual)
        rr_exp = 2 * residual.exp
        used = 0
        for _ in range(iterations if self.region_b.any() else 0):
            if max(rr) <= 0:
                break
            used += 1
            image = self.operator(direction)
            pointing = normalize(direction)
            curvature = dot_rows(pointing, image)
            alpha = [ratio(rr[p], rr_exp, curvature[p], pointing.exp + image.exp) for p in range(2)]
            solution = merge(normalize(solution), scale_rows(direction, alpha), +1,
                             b_zero=scaled_zero(direction, alpha))
            residual = merge(normalize(residual), scale_rows(image, alpha), -1, b_zero=scaled_zero(image, alpha))
            rr_new = dot_rows(residual, residual)
            rr_new_exp = 2 * residual.exp
            beta = [ratio(rr_new[p], rr_new_exp, rr[p], rr_exp) for p in range(2)]
            direction = merge(normalize(residual), scale_rows(direction, beta), +1,
                              b_zero=scaled_zero(direction, beta))
            rr, rr_exp = rr_new, rr_new_exp
        return solution, used


# ============================================================================
# Gaussian refit
# ============================================================================

@dataclass
class Refit:
    spectrum: np.ndarray             # H and V power, Q2 code**2
    passes: int = 0
    settled: bool = True
    centre_q10: int = 0
    variance_q8: int = 0


def lag_one(rows):
    """Sum over bins of power * exp(+j*2*pi*k/64), cosine at 2**16."""
    cos, sin = arith.twiddles()
    total = [int(v) for v in rows.sum(axis=0)] if rows.ndim == 2 else [int(v) for v in rows]
    re = sum(p * int(c) for p, c in zip(total, cos))
    im = -sum(p * int(s) for p, s in zip(total, sin))
    return re, im


def magnitude_log2(re, im):
    """log2 |re + j im| in Q11, or None for a zero vector."""
    top = max(abs(re), abs(im)).bit_length()
    if top == 0:
        return None
    shift = max(0, top - 23)
    re_n = round_shift(re, shift) if shift else re
    im_n = round_shift(im, shift) if shift else im
    return ((arith.log2_q11(re_n * re_n + im_n * im_n) + 1) >> 1) + (shift << 11)


def angle16(re, im):
    """16-bit phase of (re, im) by the front-end CORDIC."""
    from .cordic import atan2_scalar
    top = max(abs(re), abs(im)).bit_length()
    shift = max(0, top - 46)
    if shift:
        re, im = round_shift(re, shift), round_shift(im, shift)
    return atan2_scalar(re, im)


def wrap16(value):
    return ((int(value) + 32768) & 0xFFFF) - 32768


def shape_parameters(rows, noise_q2):
    """Signal per pol, centre (Q10 bins) and variance (Q8 bins**2) of H+V power rows."""
    signal = [max(int(rows[p].sum()) - POINTS * noise_q2[p], 0) for p in range(2)]
    re, im = lag_one(rows)
    centre = angle16(re, im)
    total = signal[0] + signal[1]
    lag_log2 = magnitude_log2(re, im)
    if total <= 0 or lag_log2 is None:
        return signal, centre, VARIANCE_MAX_Q8
    spread = max(log2_big(total) + (16 << 11) - lag_log2, 0)
    variance = round_shift(spread * VARIANCE_PER_LOG2, 11)
    return signal, centre, min(max(variance, VARIANCE_MIN_Q8), VARIANCE_MAX_Q8)


def gaussian_fill(signal, noise_q2, centre_q10, variance_q8, bins):
    """Noise plus the Gaussian model in the given bins, Q2 power, per pol."""
    level = arith.log2_q11(variance_q8)
    inverse = int(arith.exp2_neg((level & 2047) << 3))
    inverse_shift = level >> 11
    root = int(arith.exp2_neg((level & 4095) << 2))
    root_shift = level >> 12
    fill = np.zeros((2, len(bins)), np.int64)
    for index, k in enumerate(bins):
        distance = wrap16(k * 1024 - centre_q10)
        scaled = round_shift(distance * distance * HALF_LOG2E_Q16, 16)
        argument = min(round_shift(scaled * inverse, 15 + inverse_shift), EXP_ARG_MAX)
        height = int(arith.exp2_neg(argument))
        for pol in range(2):
            amplitude = round_shift(round_shift(signal[pol] * root, 17) * INV_SQRT_2PI_Q16, 12 + root_shift)
            fill[pol, index] = noise_q2[pol] + round_shift(amplitude * height, 17)
    return fill


def refit(spectrum, notch, noise_q2, weather, settings):
    """GMAP-like notch refit of one trip on both pols together.

    spectrum holds the H and V powers (Q2). Stream s writes the notch bins
    from the model of stream s-1 (noise for stream 1) and accumulates the
    sums. The loop stops after stream s >= 2 when the signal power moved by
    at most 2**-settle_shift and the centre by at most settle_velocity, or
    after max_passes streams.
    """
    rows = spectrum.copy()
    if not notch.any():
        return Refit(rows, 0, True)
    bins = np.nonzero(notch)[0]
    if not weather:
        keep = ~notch
        for pol in range(2):
            rows[pol, notch] = arith.divide(int(rows[pol, keep].sum()), int(keep.sum()), 48)
        return Refit(rows, 1, True)

    rows[:, notch] = np.array(noise_q2)[:, None]
    previous = None
    settled = False
    for stream in range(1, settings.max_passes + 1):
        if previous is not None:
            rows[:, bins] = gaussian_fill(previous[0], noise_q2, previous[1], previous[2], bins)
        signal, centre, variance = shape_parameters(rows, noise_q2)
        if previous is not None:
            now, before = sum(signal), sum(previous[0])
            moved = abs(wrap16(centre - previous[1]))
            if (abs(now - before) << settings.settle_shift) <= now and moved <= settings.settle_velocity:
                settled = True
                break
        previous = (signal, centre, variance)
    return Refit(rows, stream, settled, centre, variance)


# ============================================================================
# Gate
# ============================================================================

@dataclass
class TripOutput:
    spectrum: Block                  # final complex spectrum of the trip
    power: np.ndarray                # refitted H and V power, Q2
    notch: np.ndarray
    band: np.ndarray
    region: np.ndarray               # bins kept for the cross term
    noise_q2: list
    passes: int
    settled: bool
    first: bool


@dataclass
class GateOutput:
    trips: list
    window: str
    energy_q16: int
    lag_q16: int
    transforms: int                  # reserved in the slot
    executed: int                    # carried out, fewer when a region is empty
    iterations: int
    trace: dict = field(default_factory=dict)


def trip_rows(x_re, x_im, trip, pulses):
    re = np.zeros((2, POINTS), np.int64)
    im = np.zeros((2, POINTS), np.int64)
    re[:, :pulses] = x_re[2 * trip:2 * trip + 2]
    im[:, :pulses] = x_im[2 * trip:2 * trip + 2]
    return re, im


def noise_pair(settings, energy, exp):
    return [noise_per_bin(settings.noise_h, energy, exp), noise_per_bin(settings.noise_v, energy, exp)]


def process_gate(x_re, x_im, difference, settings, force=None, trace=False):
    """One gate of one dwell: streams [H1, V1, H2, V2][pulse], header phase differences.

    force may fix the decisions (window, first trip, notch and band masks)
    to those of another run, which the bar measurements use.
    """
    x_re = np.asarray(x_re, np.int64)
    x_im = np.asarray(x_im, np.int64)
    pulses = x_re.shape[1]
    rows = [trip_rows(x_re, x_im, trip, pulses) for trip in range(2)]
    transforms = 0

    # probe spectra, Blackman
    probe_weights = window_table("blackman", pulses)
    probe_energy, _ = window_sums(probe_weights)
    probe_series = [windowed(re, im, probe_weights) for re, im in rows]
    probe = [transform(series) for series in probe_series]
    transforms += 2
    probe_total = [power(spectrum).sum(axis=0) for spectrum in probe]
    probe_noise = [sum(noise_pair(settings, probe_energy, spectrum.exp)) for spectrum in probe]

    # clutter seen per trip, clutter-first trip
    levels = [clutter_levels(total) for total in probe_total]
    seen = [clutter_test(core, side, noise, settings.clutter_detect)
            for (core, side), noise in zip(levels, probe_noise)]
    if settings.notch_mode >= 1:
        seen[0] = True
    if settings.notch_mode == 2:
        seen[1] = True
    if settings.notch_mode == 3:
        seen = [False, False]
    strong = [clutter_test(core, side, noise, settings.clutter_first)
              for (core, side), noise in zip(levels, probe_noise)]
    if strong[0] or strong[1]:
        reference = [max(side * 256, 8 * noise) for (core, side), noise in zip(levels, probe_noise)]
        first = 0 if levels[0][0] * reference[1] >= levels[1][0] * reference[0] else 1
    else:
        peaks = [smoothed_peak(total) for total in probe_total]
        scale = [2 * spectrum.exp for spectrum in probe]
        top = max(scale)
        first = 0 if align(peaks[0], top - scale[0]) >= align(peaks[1], top - scale[1]) else 1

    # window
    if settings.window_force:
        window = WINDOW_NAME[settings.window_force - 1]
    else:
        # Weak clutter hidden under the other trip is often found only after
        # the first cleaning, so a lower test than the notch test picks the
        # window.
        possible = [clutter_test(core, side, noise, settings.window_detect)
                    for (core, side), noise in zip(levels, probe_noise)]
        window = "blackman" if (possible[0] or possible[1] or seen[0] or seen[1]) else "hamming"
    if force:
        window, first = force["window"], force["first"]
    weights = window_table(window, pulses)
    energy, lag = window_sums(weights)
    if window == "blackman":
        series, spectra = probe_series, probe
    else:
        series = [windowed(re, im, weights) for re, im in rows]
        spectra = [transform(block) for block in series]
        transforms += 2

    # trip A notch, from its own spectrum
    trip_a, trip_b = first, 1 - first
    total_a = power(spectra[trip_a]).sum(axis=0)
    noise_a = sum(noise_pair(settings, energy, spectra[trip_a].exp))
    notch = [np.zeros(POINTS, bool), np.zeros(POINTS, bool)]
    band = [np.zeros(POINTS, bool), np.zeros(POINTS, bool)]
    if seen[trip_a]:
        notch[trip_a] = notch_mask(notch_half_width(total_a, noise_a, window, settings))
    if force:
        notch[trip_a] = force["notch"][trip_a]

    # The first cleaning of trip B removes trip A's notch and a provisional
    # band of trip A from its own spectrum. Trip A's final band is decided
    # once trip B's region has been taken out of it. Next to a notch the
    # provisional band needs lag-one coherence, because peaks of trip B's
    # white residue in a clutter trip would otherwise cut a hole into trip
    # B's echo.
    early_band, _ = band_decide(total_a, notch[trip_a], settings, early=notch[trip_a].any())
    if notch[trip_a].any():
        total_b0 = power(spectra[trip_b]).sum(axis=0)
        if coherence_log2(total_a, notch[trip_a]) < coherence_log2(total_b0, np.zeros(POINTS, bool)):
            early_band[:] = False
    early_a = notch[trip_a] | early_band

    # trip B seen through the removal of trip A's notched component or band
    cross = CrossTrip(early_a, None, trip_a, difference, pulses)
    clutter_a = cross.ifft(masked(spectra[trip_a], early_a))
    cleaned_b = cross.clean(series[trip_b], clutter_a, trip_b)
    total_b = power(cleaned_b).sum(axis=0)
    noise_b = sum(noise_pair(settings, energy, cleaned_b.exp))
    core_b, side_b = clutter_levels(total_b)
    seen_b = clutter_test(core_b, side_b, noise_b, settings.clutter_detect)
    if trip_b == 0:
        seen_b = seen_b or clutter_test(core_b, far_level(total_b), noise_b, settings.clutter_detect)
    if settings.notch_mode == 3:
        seen_b = False
    elif settings.notch_mode == 2 or (settings.notch_mode == 1 and trip_b == 0):
        seen_b = True
    if seen_b:
        notch[trip_b] = notch_mask(notch_half_width(total_b, noise_b, window, settings))
    band[trip_b], band_info_b = band_decide(total_b, notch[trip_b], settings)
    if trip_b == 0 and not seen_b and settings.notch_mode != 3 and clutter_like(band[trip_b], band_info_b, settings):
        seen_b = True
        notch[trip_b] = notch_mask(notch_half_width(total_b, noise_b, window, settings))
        band[trip_b], band_info_b = band_decide(total_b, notch[trip_b], settings)
    if force:
        notch[trip_b], band[trip_b] = force["notch"][trip_b], force["band"][trip_b]
    region_b = notch[trip_b] | band[trip_b]

    # trip A seen through the removal of trip B's region
    part_b = cross.ifft(masked(cleaned_b, region_b))
    cleaned_a = cross.clean(series[trip_a], part_b, trip_a)
    total_a = power(cleaned_a).sum(axis=0)
    band[trip_a], band_info_a = band_decide(total_a, notch[trip_a], settings)
    if trip_a == 0 and not notch[trip_a].any() and settings.notch_mode != 3:
        noise_a = sum(noise_pair(settings, energy, cleaned_a.exp))
        core_a, side_a = clutter_levels(total_a)
        late_a = clutter_test(core_a, side_a, noise_a, settings.clutter_detect) or \
            clutter_test(core_a, far_level(total_a), noise_a, settings.clutter_detect)
        if late_a or clutter_like(band[trip_a], band_info_a, settings):
            notch[trip_a] = notch_mask(notch_half_width(total_a, noise_a, window, settings))
            band[trip_a], band_info_a = band_decide(total_a, notch[trip_a], settings)
    if force:
        band[trip_a] = force["band"][trip_a]
    region_a = notch[trip_a] | band[trip_a]

    # The trip that turned out to hold the clutter is projected exactly.
    if notch[trip_b].any() and not notch[trip_a].any():
        trip_a, trip_b = trip_b, trip_a
        region_a, region_b = region_b, region_a
    # The four transforms of steps 5 and 7 were counted on the first instance.
    cross = CrossTrip(region_a, region_b, trip_a, difference, pulses)
    cross.transforms = 4

    # trip B coefficients by conjugate gradients, then both cleaned spectra
    # The rest of trip A is formed at a 16-bit peak, because it is rotated
    # on its way into the transform.
    part_a = cross.ifft(masked(spectra[trip_a], region_a))
    rest_a = merge(normalize(series[trip_a], top=16), normalize(part_a, top=16), top=16, b_zero=is_zero(part_a))
    rhs = masked(cross.fft_raw(remodulate(rest_a, difference, trip_b, pulses, fixed=True)), region_b)
    solution, iterations = cross.solve(rhs, settings.cg_iterations)
    estimate_b = cross.ifft(solution) if iterations else zeros_block()
    final = [None, None]
    final[trip_a] = cross.clean(series[trip_a], estimate_b, trip_a)
    estimate_a = cross.ifft(masked(final[trip_a], region_a))
    final[trip_b] = cross.clean(series[trip_b], estimate_a, trip_b)
    transforms += cross.transforms

    # refit per trip
    regions = [region_a, region_b] if trip_a == 0 else [region_b, region_a]
    trips = []
    for trip in range(2):
        other = 1 - trip
        taken = int(regions[other].sum())
        noise = [round_shift(value * (POINTS - taken), 6 + 6) for value in noise_pair(settings, energy, final[trip].exp)]
        keep = np.ones(POINTS, bool)
        if band[other].any() and regions[trip].any():
            keep = regions[trip].copy()
        rows_q2 = power(final[trip]) * 4
        rows_q2[:, ~keep] = np.array(noise)[:, None]
        result = refit(rows_q2, notch[trip], noise, band[trip].any(), settings)
        trips.append(TripOutput(final[trip], result.spectrum, notch[trip], band[trip], keep, noise,
                                result.passes, result.settled, trip == trip_a))

    intermediate = {}
    if trace:
        intermediate = dict(probe=probe, spectra=spectra, cleaned_b=cleaned_b, cleaned_a=cleaned_a, seen=seen,
                            seen_b=seen_b, band_info=(band_info_a, band_info_b), solution=solution)
    scheduled = 12 + 4 * settings.cg_iterations + (0 if window == "blackman" else 2)
    return GateOutput(trips, window, energy, lag, scheduled, transforms, iterations, intermediate)


# ============================================================================
# Float reference
# ============================================================================

def float_gate(x_re, x_im, difference, decisions, settings):
    """The same gate in floating point, with the decisions of a fixed-point run.

    Returns per trip the complex spectrum (DFT/32 of the windowed series)
    and the refitted power, both in the units of the fixed-point model
    scaled to value, so the two can be compared bin by bin.
    """
    x = np.asarray(x_re, float) + 1j * np.asarray(x_im, float)
    pulses = x.shape[1]
    series = np.zeros((2, 2, POINTS), complex)
    series[0, :, :pulses] = x[0:2]
    series[1, :, :pulses] = x[2:4]
    weights = window_table(decisions["window"], pulses) / 131072.0
    z = series * weights
    live = np.arange(POINTS) < pulses
    rotation = np.zeros(POINTS, complex)
    rotation[:pulses] = np.exp(2j * np.pi * (np.asarray(difference, float)) / 65536.0)

    def to_trip(values, trip):
        turned = values * (rotation if trip == 1 else np.conj(rotation))
        return np.where(live, turned, 0)

    trip_a = decisions["first"]
    trip_b = 1 - trip_a
    region = [decisions["notch"][t] | decisions["band"][t] for t in range(2)]
    fft = lambda v: np.fft.fft(v, axis=-1)
    ifft = lambda v: np.fft.ifft(v, axis=-1)

    def project_a(values):
        return ifft(np.where(region[trip_a], fft(values), 0))

    def operator(vector):
        series_a = to_trip(ifft(vector), trip_a)
        return np.where(region[trip_b], fft(to_trip(series_a - project_a(series_a), trip_b)), 0)

    # conjugate gradients per polarization
    rhs = np.where(region[trip_b], fft(to_trip(z[trip_a] - project_a(z[trip_a]), trip_b)), 0)
    solution = np.zeros_like(rhs)
    residual = rhs.copy()
    direction = residual.copy()
    rr = np.sum(np.abs(residual) ** 2, axis=-1)
    for _ in range(settings.cg_iterations if region[trip_b].any() else 0):
        image = operator(direction)
        curvature = np.real(np.sum(np.conj(direction) * image, axis=-1))
        alpha = np.where(curvature > 0, rr / np.where(curvature > 0, curvature, 1), 0)
        solution = solution + alpha[:, None] * direction
        residual = residual - alpha[:, None] * image
        rr_new = np.sum(np.abs(residual) ** 2, axis=-1)
        beta = np.where(rr > 0, rr_new / np.where(rr > 0, rr, 1), 0)
        direction = residual + beta[:, None] * direction
        rr = rr_new

    final = [None, None]
    final[trip_a] = fft(z[trip_a] - to_trip(ifft(solution), trip_a))
    final[trip_b] = fft(z[trip_b] - to_trip(ifft(np.where(region[trip_a], final[trip_a], 0)), trip_b))
    return [spectrum / 32.0 for spectrum in final]
