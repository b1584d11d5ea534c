# ============================================================================
# metrics.py : suppression, leakage and bias measurements
# ============================================================================

from dataclasses import dataclass

import numpy as np

from . import moments, spectral, weather
from .weather import Clutter, Scenario, Weather

PARTS_ALL = {"weather1", "clutter1", "weather2", "clutter2", "noise"}


# ============================================================================
# One gate, with and without a component
# ============================================================================

def gate_series(dwell, name, gate):
    i, q = dwell[name]
    return i[:, :, gate], q[:, :, gate]


def decisions(gate):
    trips = gate.trips
    first = 0 if trips[0].first else 1
    return {"window": gate.window, "first": first,
            "notch": [trips[0].notch, trips[1].notch], "band": [trips[0].band, trips[1].band]}


def values(trip):
    """Complex spectrum and refitted power of a trip in common units (DFT/32)."""
    scale = 2.0 ** trip.spectrum.exp
    spectrum = (trip.spectrum.re + 1j * trip.spectrum.im) * scale
    power = trip.power * (scale * scale / 4.0)
    return spectrum, power


def residual(with_part, without_part):
    """Energy that a component leaves in a trip's output, bins the output keeps."""
    spectrum_a, power_a = values(with_part)
    spectrum_b, power_b = values(without_part)
    keep = with_part.region & ~with_part.notch
    energy = float((np.abs(spectrum_a - spectrum_b) ** 2)[:, keep].sum())
    energy += float(np.abs(power_a - power_b)[:, with_part.notch].sum())
    return energy


def component_energy(series, window, pulses):
    """Energy of a component's series [pol][pulse] in the same units."""
    weights = spectral.window_table(window, pulses)[:pulses] / 131072.0
    return float((np.abs(series * weights[None, :]) ** 2).sum() / 16.0)


# ============================================================================
# Scenarios
# ============================================================================

def scenario(band, trip1, trip2, gates, pulses=64, noise_db=-80.0):
    return Scenario(band=band, gates=gates, pulses=pulses, noise_db=noise_db, trip1=trip1, trip2=trip2)


def settings_for(band, **changes):
    values_ = {"clutter_sigma": 16 if band == "X" else 10}
    values_.update(changes)
    return spectral.BackendSettings(**values_)


@dataclass
class Leakage:
    energy_in: float = 0.0
    energy_out: float = 0.0

    def add(self, energy_in, energy_out):
        self.energy_in += energy_in
        self.energy_out += energy_out

    @property
    def db(self):
        if self.energy_out <= 0:
            return float("inf")
        return 10.0 * np.log10(self.energy_in / self.energy_out)


def header_differences(dwell, scramble, seed):
    """The dwell's phase differences, or unrelated ones to model a wrong header."""
    if not scramble:
        return dwell["phase_difference"]
    return np.random.default_rng(90000 + seed).integers(0, 1 << 16, len(dwell["phase_difference"]))


def leakage(scn, removed, settings, seed, trips=(0, 1), scramble=False):
    """Suppression of one component (e.g. "clutter1") in each trip's output.

    The dwell is processed with everything and again without the component,
    with the decisions of the first run, so the difference is what the
    component leaves behind. The energy in is the component's own windowed
    energy in its trip frame.
    """
    rng = np.random.default_rng(seed)
    keep = {"all": set(PARTS_ALL), "without": set(PARTS_ALL) - {removed}}
    dwell = weather.dwell_parts(rng, scn, keep)
    trip_of = int(removed[-1]) - 1
    component = dwell["components"][removed][trip_of]
    result = [Leakage(), Leakage()]
    difference = header_differences(dwell, scramble, seed)
    for gate in range(scn.gates):
        full = spectral.process_gate(*gate_series(dwell, "all", gate), difference, settings)
        part = spectral.process_gate(*gate_series(dwell, "without", gate), difference, settings,
                                     force=decisions(full))
        energy = component_energy(component[:, :, gate], full.window, scn.pulses)
        for trip in trips:
            result[trip].add(energy, residual(full.trips[trip], part.trips[trip]))
    return result


def estimates(scn, settings, seed, scramble=False):
    """Product records in physical units for every gate, both trips."""
    rng = np.random.default_rng(seed)
    dwell = weather.dwell(rng, scn)
    difference = header_differences(dwell, scramble, seed)
    rows = []
    for gate in range(scn.gates):
        out = spectral.process_gate(dwell["i"][:, :, gate], dwell["q"][:, :, gate], difference, settings)
        records = moments.products(out, settings)
        rows.append([moments.to_float(r, scn.nyquist) for r in records])
    return rows


def circular_error(measured, truth, nyquist):
    return (np.asarray(measured) - truth + nyquist) % (2 * nyquist) - nyquist


# ============================================================================
# Batches
# ============================================================================

def batches(function, count, *args):
    """Run function(seed) for `count` seeds; returns the list of results."""
    return [function(*args, seed) for seed in range(count)]


def pooled_db(parts):
    """Pooled figure and spread (standard deviation of the batch figures)."""
    total_in = sum(p.energy_in for p in parts)
    total_out = sum(p.energy_out for p in parts)
    pooled = 10.0 * np.log10(total_in / total_out) if total_out > 0 else float("inf")
    spread = float(np.std([p.db for p in parts]))
    return pooled, spread


# ============================================================================
# Whole bit-exact chain, converter codes to records
# ============================================================================

CHAIN_PRT = 4000                 # sample clocks; the Doppler is in the echo amplitudes
CHAIN_FIRST = 300


def chain_settings(scn):
    from . import converter, frontend
    return frontend.SampleSettings(prt=CHAIN_PRT, gate_count_m1=scn.gates - 1, decimation=10,
                                   dwell_length_m1=scn.pulses - 1, range_zero=200, burst_start=-24,
                                   burst_length=28, nco_increment=converter.increment_for(30e6),
                                   afc_enable=False)


def chain_streams(amplitudes, scn, seed, noise=True):
    """Converter codes for the echoes, then the front end; streams and phase differences.

    The transmit phases are drawn per pulse (pulse -1 first) and the
    magnetron frequency drifts by 2 kHz over the dwell. The converter noise
    draw depends on the seed only, so runs that differ in one component see
    the same noise.
    """
    from . import converter, frontend
    setup = chain_settings(scn)
    rng = np.random.default_rng(70000 + seed)
    phases = rng.uniform(0, 2 * np.pi, scn.pulses + 1)
    frequencies = np.linspace(20e3, 22e3, scn.pulses + 1)
    length = CHAIN_FIRST + scn.pulses * CHAIN_PRT + 12000
    codes = converter.synthesize([setup], CHAIN_FIRST, length, phases, frequencies, amplitudes,
                                 noise_rms=(0.5, 0.5, 0.5) if noise else (0.0, 0.0, 0.0),
                                 rng=np.random.default_rng(80000 + seed))
    result = frontend.FrontEnd().run(codes, [setup], CHAIN_FIRST)
    streams = result.streams(0)
    difference = np.array([p.header["phase_difference"] for p in result.pulses[:scn.pulses]])
    re = np.round(streams.real).astype(np.int64)
    im = np.round(streams.imag).astype(np.int64)
    return re, im, difference


def chain_amplitudes(dwell, keep, scn):
    amplitudes = np.zeros((2, 2, scn.pulses, scn.gates), complex)
    for name, value in dwell["components"].items():
        if name in keep:
            amplitudes += value
    if "noise" in keep:
        amplitudes[0] += dwell["noise"]
    return amplitudes


def chain_leakage(scn, removed, settings, seed, trips=(0, 1), edge=2):
    """leakage() through converter codes and the bit-exact front end.

    Gates within `edge` of either end are left out, because the transmit
    pulse spreads each echo over its neighbours.
    """
    rng = np.random.default_rng(seed)
    dwell = weather.dwell_parts(rng, scn, {})
    full_re, full_im, difference = chain_streams(chain_amplitudes(dwell, PARTS_ALL, scn), scn, seed)
    part_re, part_im, _ = chain_streams(chain_amplitudes(dwell, PARTS_ALL - {removed}, scn), scn, seed)
    # The component's energy is taken as it reaches the gate through the
    # front end, in its own trip's streams.
    alone_re, alone_im, _ = chain_streams(chain_amplitudes(dwell, {removed}, scn), scn, seed, noise=False)
    trip_of = int(removed[-1]) - 1
    own = slice(2 * trip_of, 2 * trip_of + 2)
    result = [Leakage(), Leakage()]
    for gate in range(edge, scn.gates - edge):
        full = spectral.process_gate(full_re[:, :, gate], full_im[:, :, gate], difference, settings)
        part = spectral.process_gate(part_re[:, :, gate], part_im[:, :, gate], difference, settings,
                                     force=decisions(full))
        series = alone_re[own, :, gate] + 1j * alone_im[own, :, gate]
        energy = component_energy(series, full.window, scn.pulses)
        for trip in trips:
            result[trip].add(energy, residual(full.trips[trip], part.trips[trip]))
    return result


def chain_estimates(scn, settings, seed, edge=2):
    rng = np.random.default_rng(seed)
    dwell = weather.dwell_parts(rng, scn, {})
    re, im, difference = chain_streams(chain_amplitudes(dwell, PARTS_ALL, scn), scn, seed)
    rows = []
    for gate in range(edge, scn.gates - edge):
        out = spectral.process_gate(re[:, :, gate], im[:, :, gate], difference, settings)
        rows.append([moments.to_float(r, scn.nyquist) for r in moments.products(out, settings)])
    return rows
