# ============================================================================
# moments.py : spectral moments and product record
# ============================================================================

from dataclasses import dataclass

from . import arith
from .fixed import round_shift, saturate
from .spectral import POINTS, angle16, dbpow2, lag_one, log2_big, magnitude_log2

NOT_FORMED = -32768                  # field 6 code 0x8000
WIDTH_PER_ROOT = 24562               # 65536 * sqrt(2)/pi * sqrt(ln 2)
RHO_ONE = 65535
FIELD_MAX = 32767

# Flag bits of field 7
FLAG_POWER = 1 << 0
FLAG_VELOCITY = 1 << 1
FLAG_POLAR = 1 << 2
FLAG_NOTCHED = 1 << 3
FLAG_FIRST = 1 << 4
FLAG_STRONGER = 1 << 5
FLAG_OVERLAID = 1 << 6
FLAG_SETTLED = 1 << 7
PASSES_LOW = 8
WINDOW_LOW = 12
FLAG_TRIP_VALID = 1 << 14
FLAG_OVERRANGE = 1 << 15


@dataclass
class Sums:
    signal: list                     # H and V signal power, Q2
    noise_total: list                # noise over 64 bins, Q2
    total: int                       # H+V power with noise, Q2
    lag_re: int                      # H+V lag one, cosine 2**16
    lag_im: int
    cross_re: int                    # H V* with the refit gain, Q2
    cross_im: int
    exp: int                         # spectrum exponent


def db_big(value):
    """10*log10(value) in 1/256 dB for an integer of any width."""
    return round_shift(log2_big(value) * arith.DB_CONSTANT, arith.DB_SHIFT)


def sums(trip):
    """Lag zero, lag one and cross sums of one trip's refitted spectrum."""
    rows = trip.power
    noise_total = [POINTS * value for value in trip.noise_q2]
    signal = [max(int(rows[p].sum()) - noise_total[p], 0) for p in range(2)]
    lag_re, lag_im = lag_one(rows)

    # cross term over kept bins outside the notch, scaled by the refit gain
    keep = trip.region & ~trip.notch
    h, v = trip.spectrum, trip.spectrum
    cross_re = 4 * int((h.re[0] * v.re[1] + h.im[0] * v.im[1])[keep].sum())
    cross_im = 4 * int((h.im[0] * v.re[1] - h.re[0] * v.im[1])[keep].sum())
    if trip.notch.any():
        outside = sum(max(int(rows[p][keep].sum()) - int(keep.sum()) * trip.noise_q2[p], 0) for p in range(2))
        gain = arith.divide(sum(signal) << 16, outside, 24) if outside else 1 << 16
        cross_re = round_shift(cross_re * gain, 16)
        cross_im = round_shift(cross_im * gain, 16)
    return Sums(signal, noise_total, int(rows.sum()), lag_re, lag_im, cross_re, cross_im, trip.spectrum.exp)


def signed_angle(phase):
    value = ((phase + 32768) & 0xFFFF) - 32768
    return max(value, -FIELD_MAX)


def weather_db(moment):
    """H+V signal in 1/256 dB on the common scale of both trips."""
    total = moment.signal[0] + moment.signal[1]
    return db_big(total) + dbpow2(2 * moment.exp) if total > 0 else None


def record(trip, moment, other, gate, settings, header_flags=0):
    """Eight 16-bit product fields of one trip of one gate."""
    signal_h, signal_v = moment.signal
    energy, lag = gate.energy_q16, gate.lag_q16
    fields = [0] * 8
    flags = header_flags

    # power H
    snr_h = snr_v = None
    if signal_h > 0:
        level = db_big(signal_h) - dbpow2(10) + dbpow2(2 * moment.exp) - arith.db256(energy)
        fields[0] = saturate(level + settings.power_offset, 16)
        snr_h = db_big(signal_h) - db_big(moment.noise_total[0])
    else:
        fields[0] = -FIELD_MAX
    if signal_v > 0:
        snr_v = db_big(signal_v) - db_big(moment.noise_total[1])

    # velocity and width
    total = signal_h + signal_v
    fields[1] = signed_angle(angle16(moment.lag_re, moment.lag_im))
    lag_log2 = magnitude_log2(moment.lag_re, moment.lag_im)
    if total > 0 and lag_log2 is not None:
        spread = log2_big(total) + arith.log2_q11(lag) - arith.log2_q11(energy) + (16 << 11) - lag_log2
        root = arith.sqrt_round(max(spread, 0) << 21)
        fields[2] = min(65535, round_shift(root * WIDTH_PER_ROOT, 16))
    else:
        fields[2] = 65535

    # ZDR, rhohv, PhiDP
    if signal_h > 0 and signal_v > 0:
        fields[3] = saturate(db_big(signal_h) - db_big(signal_v) + settings.zdr_offset, 16)
        cross_log2 = magnitude_log2(moment.cross_re, moment.cross_im)
        if cross_log2 is None:
            fields[4] = 0
        else:
            level = cross_log2 - ((log2_big(signal_h) + log2_big(signal_v) + 1) >> 1)
            if level >= 0:
                fields[4] = RHO_ONE
            elif -level * 8 >= 1 << arith.EXP_IN_WIDTH:
                fields[4] = 0
            else:
                fields[4] = min(RHO_ONE, round_shift(int(arith.exp2_neg(-level * 8)), 1))
    phase = angle16(moment.cross_re, moment.cross_im) + settings.phidp_offset
    fields[5] = signed_angle(phase & 0xFFFF)
    fields[6] = NOT_FORMED

    # flags
    power_ok = snr_h is not None and snr_h >= settings.snr_threshold
    polar_ok = power_ok and snr_v is not None and snr_v >= settings.snr_threshold
    quality = log2_big(moment.total) + (16 << 11) - lag_log2 if lag_log2 is not None and moment.total > 0 else None
    if power_ok:
        flags |= FLAG_POWER
    if power_ok and quality is not None and quality <= settings.sqi_threshold:
        flags |= FLAG_VELOCITY
    if polar_ok:
        flags |= FLAG_POLAR
    if trip.notch.any():
        flags |= FLAG_NOTCHED
    if trip.first:
        flags |= FLAG_FIRST
    mine, theirs = weather_db(moment), weather_db(other)
    if mine is not None and (theirs is None or mine >= theirs):
        flags |= FLAG_STRONGER
    if theirs is not None and (mine is None or theirs - mine > settings.overlay_threshold):
        flags |= FLAG_OVERLAID
    if trip.settled:
        flags |= FLAG_SETTLED
    flags |= (trip.passes & 15) << PASSES_LOW
    flags |= ({"rect": 0, "hamming": 1, "blackman": 2}[gate.window]) << WINDOW_LOW
    fields[7] = flags
    return fields


def products(gate, settings, header_flags=(0, 0)):
    """Product records of both trips of one gate."""
    moments = [sums(trip) for trip in gate.trips]
    return [record(gate.trips[t], moments[t], moments[1 - t], gate, settings, header_flags[t]) for t in range(2)]


def header_flags(valid_trip1, valid_trip2, overrange):
    flags = []
    for valid in (valid_trip1, valid_trip2):
        value = FLAG_TRIP_VALID if valid else 0
        if overrange:
            value |= FLAG_OVERRANGE
        flags.append(value)
    return flags


def to_float(fields, nyquist):
    """Product record in physical units, for measurement only."""
    def s16(v):
        v &= 0xFFFF
        return v - 65536 if v >= 32768 else v
    return {
        "power": s16(fields[0]) / 256.0,
        "velocity": s16(fields[1]) / 32768.0 * nyquist,
        "width": (fields[2] & 0xFFFF) / 65536.0 * nyquist,
        "zdr": s16(fields[3]) / 256.0,
        "rhohv": (fields[4] & 0xFFFF) / 65535.0,
        "phidp": s16(fields[5]) / 32768.0 * 180.0,
        "flags": fields[7] & 0xFFFF,
    }
