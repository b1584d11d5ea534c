# ============================================================================
# converter.py : baseband scenario to converter codes
# ============================================================================

from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 100e6
CODE_MIN = -8192
CODE_MAX = 8191

# Echo amplitudes arrive in gate units, where a full-scale converter sine
# gives 16,384 (the reference of the weather generator).
CODES_PER_GATE_UNIT = 8191.0 / 16384.0


@dataclass
class PulseTiming:
    trigger: np.ndarray        # trigger sample of every pulse
    range_zero: np.ndarray
    decimation: np.ndarray
    prt: np.ndarray


def timing(dwells, first_trigger):
    """Trigger sample and shape settings of every pulse of a dwell list."""
    trigger, range_zero, decimation, prt = [], [], [], []
    time = first_trigger
    for settings in dwells:
        for _ in range(settings.pulses):
            trigger.append(time)
            range_zero.append(settings.range_zero)
            decimation.append(settings.decimation)
            prt.append(settings.prt)
            time += settings.prt
    return PulseTiming(*(np.array(v, dtype=np.int64) for v in (trigger, range_zero, decimation, prt)))


def zero_range_centre(trigger, range_zero, decimation):
    """Sample at the centre of the transmit pulse, so zero range lands in gate 0.

    Gate g sums low-pass outputs centred D*(g-1) - 1/2 after range zero, and a
    low-pass output m is centred 28.5 samples before sample Z + 4m.
    """
    return trigger + range_zero - 4.0 * decimation - 30.5


def pulse_shape(offset, width, rise=8.0):
    """Rectangular pulse of full width `width` samples with raised-cosine edges."""
    edge = np.abs(offset) - (width - rise) / 2.0
    shape = np.where(edge <= 0, 1.0, 0.0)
    ramp = (edge > 0) & (edge < rise)
    shape = np.where(ramp, 0.5 * (1.0 + np.cos(np.pi * np.clip(edge, 0, rise) / rise)), shape)
    return shape


def _carrier(time, centre, frequency, phase):
    return np.exp(1j * (2 * np.pi * frequency / SAMPLE_RATE * (time - centre) + phase))


def synthesize(dwells, first_trigger, length, tx_phase, tx_frequency, amplitudes,
               if_frequency=30e6, noise_rms=(2.0, 2.0, 2.0), burst_amplitude=6000.0,
               rng=None, codes_per_unit=CODES_PER_GATE_UNIT):
    """Offset-binary codes [3][length] for H, V and B.

    tx_phase and tx_frequency (radians, hertz offset from the IF) have one
    entry per pulse, or one more with pulse -1 first, whose echoes then fill
    the second trip of pulse 0. amplitudes is [trip][pol][pulse][gate] in
    gate units; gates beyond a pulse's gate count are ignored.
    """
    rng = np.random.default_rng(0) if rng is None else rng
    pulse = timing(dwells, first_trigger)
    count = len(pulse.trigger)
    tx_phase = np.asarray(tx_phase, dtype=float)
    tx_frequency = np.asarray(tx_frequency, dtype=float)
    has_previous = len(tx_phase) == count + 1
    if len(tx_phase) not in (count, count + 1) or len(tx_frequency) != len(tx_phase):
        raise ValueError("one transmit phase and frequency per pulse, optionally pulse -1 first")
    if not has_previous:
        tx_phase = np.concatenate([[0.0], tx_phase])
        tx_frequency = np.concatenate([[0.0], tx_frequency])
    amplitudes = np.asarray(amplitudes, dtype=complex)
    if amplitudes.shape[:3] != (2, 2, count):
        raise ValueError("amplitudes must be [trip][pol][pulse][gate]")
    if pulse.trigger[-1] + pulse.prt[-1] > length:
        raise ValueError("record shorter than the pulses")

    signal = np.zeros((3, length), dtype=complex)
    centre = zero_range_centre(pulse.trigger, pulse.range_zero, pulse.decimation)
    for n in range(count):
        start = pulse.trigger[n]
        stop = pulse.trigger[n + 1] if n + 1 < count else length
        time = np.arange(start, stop, dtype=float)
        d = int(pulse.decimation[n])
        width = 4.0 * d
        frequency = if_frequency + tx_frequency[n + 1]

        # transmit burst
        signal[2, start:stop] += burst_amplitude * pulse_shape(time - centre[n], width) \
            * _carrier(time, centre[n], frequency, tx_phase[n + 1])

        # Echoes are delayed copies of a transmit pulse, trip 1 of pulse n
        # and trip 2 of pulse n-1. The carrier is referred to the echo centre,
        # so the delay's own phase stays in the gate amplitude.
        trips = [(0, frequency, tx_phase[n + 1])]
        if n > 0 or has_previous:
            trips.append((1, if_frequency + tx_frequency[n], tx_phase[n]))
        gates = amplitudes.shape[3]
        position = (time - centre[n]) / width
        nearest = np.rint(position).astype(np.int64)
        for step in (-1, 0, 1):
            gate = nearest + step
            inside = (gate >= 0) & (gate < gates)
            echo_centre = centre[n] + gate * width
            shape = pulse_shape(time - echo_centre, width)
            for trip, trip_frequency, trip_phase in trips:
                carrier = _carrier(time, echo_centre, trip_frequency, trip_phase)
                for pol in (0, 1):
                    value = np.where(inside, amplitudes[trip, pol, n, np.clip(gate, 0, gates - 1)], 0)
                    signal[pol, start:stop] += codes_per_unit * value * shape * carrier

    real = signal.real
    for channel in range(3):
        real[channel] += noise_rms[channel] * rng.standard_normal(length)
    sample = np.clip(np.floor(real + 0.5), CODE_MIN, CODE_MAX).astype(np.int64)
    return sample + 8192


def increment_for(frequency):
    return int(round(frequency / SAMPLE_RATE * (1 << 32))) & 0xFFFFFFFF
