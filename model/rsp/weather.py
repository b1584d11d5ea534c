# ============================================================================
# weather.py : float echo scenarios and ideal front end
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

# A full-scale converter sine reaches the gate at about 2**14 through the
# down-converter (mixer gain 8, real-to-complex 1/2, matched-filter input
# halved), so echo levels in dB are referred to that amplitude.
GATE_REFERENCE = 16384.0

WAVELENGTH = {"X": 0.032, "C": 0.053}


@dataclass
class Weather:
    power_db: float
    velocity: float = 0.0
    width: float = 1.0
    zdr_db: float = 0.0
    rhohv: float = 0.99
    phidp_deg: float = 0.0


@dataclass
class Clutter:
    power_db: float
    width: float = 0.25
    zdr_db: float = 0.0
    rhohv: float = 0.8
    phidp_deg: float = 0.0


@dataclass
class Scenario:
    band: str = "X"
    prf: float = 1000.0
    pulses: int = 64
    gates: int = 256
    noise_db: float = -80.0
    trip1: list = field(default_factory=list)
    trip2: list = field(default_factory=list)

    @property
    def wavelength(self):
        return WAVELENGTH[self.band]

    @property
    def nyquist(self):
        return self.wavelength * self.prf / 4.0


# ----------------------------------------------------------------------------
# Gaussian spectra
# ----------------------------------------------------------------------------

def gaussian_series(rng, pulses, gates, velocity, width, nyquist, oversample=8):
    """Unit-power complex series [pulse][gate] with a Gaussian spectrum."""
    size = oversample * pulses
    frequency = np.fft.fftfreq(size)
    mean = velocity / (2.0 * nyquist)
    sigma = max(width / (2.0 * nyquist), 1e-4)
    density = np.zeros(size)
    for alias in range(-3, 4):
        density += np.exp(-0.5 * ((frequency - mean - alias) / sigma) ** 2)
    density /= density.sum()

    # Shape white noise over a long periodic record, then keep one dwell so
    # the periodic wrap of the record never shows inside the dwell.
    white = (rng.standard_normal((size, gates)) + 1j * rng.standard_normal((size, gates))) / np.sqrt(2.0)
    shaped = np.fft.ifft(np.fft.fft(white, axis=0) * np.sqrt(density)[:, None], axis=0) * np.sqrt(size)
    return shaped[:pulses]


def dual_series(rng, scenario, power_db, velocity, width, zdr_db, rhohv, phidp_deg):
    """H and V amplitudes of one scatterer class, array [pol][pulse][gate]."""
    common = gaussian_series(rng, scenario.pulses, scenario.gates, velocity, width, scenario.nyquist)
    own = gaussian_series(rng, scenario.pulses, scenario.gates, velocity, width, scenario.nyquist)
    power_h = GATE_REFERENCE ** 2 * 10.0 ** (power_db / 10.0)
    power_v = power_h * 10.0 ** (-zdr_db / 10.0)
    h = np.sqrt(power_h) * common
    v = np.sqrt(power_v) * (rhohv * common + np.sqrt(max(0.0, 1.0 - rhohv ** 2)) * own)
    v = v * np.exp(-1j * np.deg2rad(phidp_deg))
    return np.stack([h, v])


def echoes(rng, scenario):
    """Echo amplitudes [trip][pol][pulse][gate], each trip in its own coherent frame."""
    shape = (2, 2, scenario.pulses, scenario.gates)
    result = np.zeros(shape, dtype=complex)
    for trip, parts in enumerate((scenario.trip1, scenario.trip2)):
        for part in parts:
            if isinstance(part, Weather):
                result[trip] += dual_series(rng, scenario, part.power_db, part.velocity, part.width,
                                            part.zdr_db, part.rhohv, part.phidp_deg)
            else:
                result[trip] += dual_series(rng, scenario, part.power_db, 0.0, part.width,
                                            part.zdr_db, part.rhohv, part.phidp_deg)
    return result


def receiver_noise(rng, scenario):
    """Receiver noise [pol][pulse][gate], independent in H and V."""
    power = GATE_REFERENCE ** 2 * 10.0 ** (scenario.noise_db / 10.0)
    shape = (2, scenario.pulses, scenario.gates)
    return np.sqrt(power / 2.0) * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


# ----------------------------------------------------------------------------
# Ideal front end
# ----------------------------------------------------------------------------

def burst_phases(rng, pulses):
    """Magnetron phases of pulses -1 .. pulses-1 as 16-bit burst phase codes."""
    return rng.integers(0, 1 << 16, pulses + 1)


def phase_differences(codes):
    """Header phase difference per pulse, first-trip minus second-trip angle."""
    return (codes[1:] - codes[:-1]) & 0xFFFF


def quantize18(values):
    limit = (1 << 17) - 1
    i = np.clip(np.floor(values.real + 0.5), -limit, limit).astype(np.int64)
    q = np.clip(np.floor(values.imag + 0.5), -limit, limit).astype(np.int64)
    return i, q


def recohere(amplitudes, noise, codes):
    """Four recohered series [stream][pulse][gate] in H1, V1, H2, V2 order.

    The receiver sees trip 1 at the phase of pulse n and trip 2 at the phase
    of pulse n-1. Each stream is then turned back by its own trip angle and
    rounded to 18-bit I and Q, as recoherence does.
    """
    angle = 2.0 * np.pi * codes / 65536.0
    first = np.exp(1j * angle[1:])[:, None]
    second = np.exp(1j * angle[:-1])[:, None]
    streams = []
    for trip_angle in (first, second):
        for pol in (0, 1):
            received = amplitudes[0, pol] * first + amplitudes[1, pol] * second + noise[pol]
            streams.append(received * np.conj(trip_angle))
    order = (streams[0], streams[1], streams[2], streams[3])
    i, q = quantize18(np.stack(order))
    return i, q


def dwell(rng, scenario):
    """One dwell of every gate: recohered streams, header phase differences, truth."""
    amplitudes = echoes(rng, scenario)
    noise = receiver_noise(rng, scenario)
    codes = burst_phases(rng, scenario.pulses)
    i, q = recohere(amplitudes, noise, codes)
    return {
        "i": i,
        "q": q,
        "phase_difference": phase_differences(codes),
        "amplitudes": amplitudes,
        "noise": noise,
        "codes": codes,
    }


def dwell_parts(rng, scenario, parts):
    """Recohered streams of the same dwell with only some components kept.

    parts is a set of names from {"weather1", "clutter1", "weather2",
    "clutter2", "noise"}. Every component is drawn once, so the partial
    dwells share their realizations and differ only by what was left out.
    """
    result = {}
    components = {}
    for trip, items in enumerate((scenario.trip1, scenario.trip2)):
        for part in items:
            kind = "weather" if isinstance(part, Weather) else "clutter"
            velocity = part.velocity if kind == "weather" else 0.0
            components.setdefault(f"{kind}{trip + 1}", np.zeros((2, 2, scenario.pulses, scenario.gates), complex))
            components[f"{kind}{trip + 1}"][trip] += dual_series(
                rng, scenario, part.power_db, velocity, part.width, part.zdr_db, part.rhohv, part.phidp_deg)
    noise = receiver_noise(rng, scenario)
    codes = burst_phases(rng, scenario.pulses)
    for name, keep in parts.items():
        amplitudes = np.zeros((2, 2, scenario.pulses, scenario.gates), complex)
        for key, value in components.items():
            if key in keep:
                amplitudes += value
        i, q = recohere(amplitudes, noise if "noise" in keep else 0.0 * noise, codes)
        result[name] = (i, q)
    result["phase_difference"] = phase_differences(codes)
    result["components"] = components
    result["noise"] = noise
    return result
