# ============================================================================
# chain.py : converter codes to product records and packets
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import converter, frontend, moments, packets, recoherence, spectral, weather
from .corner_turn import CornerTurn

# ============================================================================
# Settings of one dwell
# ============================================================================

SAMPLE_BASE = 0x1000
BACKEND_BASE = 0x2000

RUN = 0x000
PRT = 0x004
GATE_COUNT_M1 = 0x008
DECIMATION = 0x00C
DWELL_LENGTH_M1 = 0x010
RANGE_ZERO = 0x014
BURST_START = 0x018
BURST_LENGTH = 0x01C
BURST_THRESHOLD = 0x020
NCO_INCREMENT = 0x024
AFC = 0x028
MATCHED_FILTER = 0x02C
COEFFICIENT = 0x080
OUTPUT_CONTROL = 0x100
SERIES_GATES = 0x104

BACKEND_WORDS = 1 + max(word for word, *_ in spectral.REGISTER_FIELDS.values())

RESET_VALUES = {
    SAMPLE_BASE + RUN: 0,
    SAMPLE_BASE + PRT: 100000,
    SAMPLE_BASE + GATE_COUNT_M1: 2047,
    SAMPLE_BASE + DECIMATION: 10,
    SAMPLE_BASE + DWELL_LENGTH_M1: 63,
    SAMPLE_BASE + RANGE_ZERO: 1024,
    SAMPLE_BASE + BURST_START: 0,
    SAMPLE_BASE + BURST_LENGTH: 32,
    SAMPLE_BASE + BURST_THRESHOLD: 256,
    SAMPLE_BASE + NCO_INCREMENT: 0,
    SAMPLE_BASE + AFC: 0x40,
    SAMPLE_BASE + MATCHED_FILTER: 0x2800,
    BACKEND_BASE + OUTPUT_CONTROL: 0xF1,
    BACKEND_BASE + SERIES_GATES: 0x07FF0000,
}


@dataclass
class DwellSettings:
    sample: frontend.SampleSettings
    backend: spectral.BackendSettings = field(default_factory=spectral.BackendSettings)
    output: packets.OutputSettings = field(default_factory=packets.OutputSettings)

    @classmethod
    def from_registers(cls, registers, lowpass=None, matched=None):
        """Settings of a dwell from register values, unwritten ones at reset.

        The timing generator's latch raises a PRT below 16, a dwell below 16
        pulses and a decimation below 10.
        """
        value = {**RESET_VALUES, **registers}.get
        sample = frontend.SampleSettings(
            prt=max(value(SAMPLE_BASE + PRT) & 0xFFFFF, 16),
            gate_count_m1=value(SAMPLE_BASE + GATE_COUNT_M1) & 0x7FF,
            decimation=max(value(SAMPLE_BASE + DECIMATION) & 0x1F, 10),
            dwell_length_m1=max(value(SAMPLE_BASE + DWELL_LENGTH_M1) & 0x3F, 15),
            range_zero=value(SAMPLE_BASE + RANGE_ZERO) & 0xFFFF,
            burst_start=((value(SAMPLE_BASE + BURST_START) + 0x800) & 0xFFF) - 0x800,
            burst_length=value(SAMPLE_BASE + BURST_LENGTH) & 0xFF,
            burst_threshold=value(SAMPLE_BASE + BURST_THRESHOLD) & 0xFFFF,
            nco_increment=value(SAMPLE_BASE + NCO_INCREMENT) & 0xFFFFFFFF,
            afc_enable=bool(value(SAMPLE_BASE + AFC) & 1),
            afc_shift=value(SAMPLE_BASE + AFC) >> 4 & 15,
            mf_bank=value(SAMPLE_BASE + MATCHED_FILTER) & 1,
            mf_half_taps=value(SAMPLE_BASE + MATCHED_FILTER) >> 8 & 0xFF,
            lowpass=lowpass, matched=matched)
        backend = spectral.BackendSettings.from_words([value(BACKEND_BASE + 4 * index, 0) for index in range(32)])
        control = value(BACKEND_BASE + OUTPUT_CONTROL)
        gates = value(BACKEND_BASE + SERIES_GATES)
        output = packets.OutputSettings(bool(control & 1), bool(control & 2), control >> 4 & 15,
                                        gates & 0x7FF, gates >> 16 & 0x7FF)
        return cls(sample, backend, output)

    def sample_registers(self):
        s = self.sample
        values = {
            PRT: s.prt,
            GATE_COUNT_M1: s.gate_count_m1,
            DECIMATION: s.decimation,
            DWELL_LENGTH_M1: s.dwell_length_m1,
            RANGE_ZERO: s.range_zero,
            BURST_START: s.burst_start & 0xFFF,
            BURST_LENGTH: s.burst_length,
            BURST_THRESHOLD: s.burst_threshold,
            NCO_INCREMENT: s.nco_increment & 0xFFFFFFFF,
            AFC: int(s.afc_enable) | (s.afc_shift & 15) << 4,
            MATCHED_FILTER: (s.mf_bank & 1) | (s.mf_half_taps & 0xFF) << 8,
        }
        return {SAMPLE_BASE + address: value for address, value in values.items()}

    def backend_registers(self):
        words = self.backend.words()
        values = {BACKEND_BASE + 4 * index: words[index] for index in range(BACKEND_WORDS)}
        values[BACKEND_BASE + OUTPUT_CONTROL] = self.output.control_word()
        values[BACKEND_BASE + SERIES_GATES] = self.output.gates_word()
        return values

    def coefficient_writes(self):
        s = self.sample
        writes = [(SAMPLE_BASE + COEFFICIENT, (int(value) & 0x3FFFF) | index << 20)
                  for index, value in enumerate(s.lowpass)]
        writes += [(SAMPLE_BASE + COEFFICIENT, (int(value) & 0x3FFFF) | index << 20 | 1 << 31)
                   for index, value in enumerate(s.matched)]
        return writes


def register_writes(settings):
    """Register writes per group: group k is written while dwell k-1 runs.

    Group 0 configures the design before the first dwell and ends with RUN.
    A later group holds only the pulse settings that change for its dwell,
    and the coefficient sets when the dwell moves to the other bank. The
    last group clears RUN and must take effect in the last pulse of the
    last dwell. Back-end registers take effect in the cycle after their
    write, not at a dwell start, so a change after group 0 is refused.
    """
    groups = []
    previous = None
    for index, dwell in enumerate(settings):
        writes = []
        registers = {**dwell.sample_registers(), **dwell.backend_registers()}
        if previous is None:
            writes += dwell.coefficient_writes()
            writes += list(registers.items())
        else:
            if dwell.sample.mf_bank != previous.sample.mf_bank:
                writes += dwell.coefficient_writes()
            elif (not np.array_equal(dwell.sample.matched, previous.sample.matched)
                  or not np.array_equal(dwell.sample.lowpass, previous.sample.lowpass)):
                raise ValueError(f"dwell {index} changes coefficients without changing bank")
            if dwell.backend_registers() != previous.backend_registers():
                raise ValueError(f"dwell {index} changes back-end registers, which no dwell start latches")
            old = previous.sample_registers()
            writes += [(address, value) for address, value in dwell.sample_registers().items()
                       if old[address] != value]
        if previous is None:
            writes.append((SAMPLE_BASE + RUN, 1))
        groups.append(writes)
        previous = dwell
    groups.append([(SAMPLE_BASE + RUN, 0)])
    return groups


# ============================================================================
# Core
# ============================================================================

@dataclass
class DwellProducts:
    descriptor: object
    records: np.ndarray           # [gate][trip][field], 16-bit unsigned
    headers: list
    invalid: bool


def core_dwell(ct_dwell, backend):
    """Variant S core on one dwell of the corner-turn stream."""
    headers = [recoherence.parse_header(words) for words in ct_dwell.headers]
    difference = np.array([header["phase_difference"] for header in headers], np.int64)
    flags = moments.header_flags(all(h["trip1_valid"] for h in headers),
                                 all(h["trip2_valid"] for h in headers),
                                 any(h["overrange"] for h in headers))
    sample_i, sample_q = ct_dwell.samples()
    gates = sample_i.shape[2]
    records = np.zeros((gates, 2, 8), np.int64)
    for gate in range(gates):
        output = spectral.process_gate(sample_i[:, :, gate], sample_q[:, :, gate], difference, backend)
        records[gate] = np.array(moments.products(output, backend, flags)) & 0xFFFF
    invalid = bool(ct_dwell.stream[-1, 4] & 1)
    return DwellProducts(ct_dwell.descriptor, records, headers, invalid)


# ============================================================================
# Whole chain
# ============================================================================

@dataclass
class ChainResult:
    front_end: frontend.FrontEndResult
    corner_turn: CornerTurn
    ct_dwells: list
    products: list
    product_payloads: list
    series_payloads: list


def run(codes, settings, first_trigger=0, azimuth=None, elevation=None, good=None, corner_turn=None):
    """Codes [3][samples] (H, V, B from the end of reset) through the whole chain.

    The reader takes every dwell as soon as it is complete.
    """
    front = frontend.FrontEnd().run(codes, [dwell.sample for dwell in settings], first_trigger,
                                    azimuth=azimuth, elevation=elevation, good=good)
    return back_end(front.words, settings, front=front, corner_turn=corner_turn)


def back_end(words, settings, lost=None, sample_resets=(), front=None, corner_turn=None):
    """Recohered stream words, as the sample FIFO delivers them, to products and packets.

    lost gives the FIFO lost flag per word, and sample_resets the word
    indices before which the sample domain was reset. This is the entry for
    a stream captured from the design, where words were cut or dropped.
    """
    ct = corner_turn or CornerTurn()
    resets = set(sample_resets)
    ct_dwells = []
    written = ct.dwells_written
    for index, word in enumerate(words):
        if index in resets:
            ct.sample_reset()
        ct.push(word, bool(lost[index]) if lost is not None else False)
        if ct.dwells_written != written:
            ct_dwells += ct.read_all()
            written = ct.dwells_written
    ct_dwells += ct.read_all()

    products = []
    for ct_dwell in ct_dwells:
        dwell = settings[ct_dwell.descriptor.number]
        products.append(core_dwell(ct_dwell, dwell.backend))

    # A disabled formatter takes the records and sends nothing, so its dwells form no packet.
    sent = [(p.descriptor, p.records) for p in products if settings[p.descriptor.number].output.product_enable]
    product_payloads = packets.product_packets(sent)
    series_payloads = packets.series_packets(ct.taps, lambda number: settings[number].output)
    return ChainResult(front, ct, ct_dwells, products, product_payloads, series_payloads)


# ============================================================================
# Scenario to converter codes
# ============================================================================

def synthesize(settings, scenario, seed, first_trigger=0, tail=4096, magnetron_offset=(0.0, 0.0),
               noise_rms=(2.0, 2.0, 2.0), if_frequency=30e6):
    """Converter codes [3][samples] of a weather scenario over the dwells.

    The scenario's pulses must equal the pulses of all dwells and its gates
    the largest gate count. Receiver noise is added at the converters
    (noise_rms codes), not from the scenario. The magnetron frequency ramps
    linearly between the two offsets (Hz from the IF) over the pulses.
    """
    dwells = [dwell.sample for dwell in settings]
    count = sum(dwell.pulses for dwell in dwells)
    if scenario.pulses != count:
        raise ValueError("scenario pulses must cover every dwell")
    rng = np.random.default_rng(seed)
    amplitudes = weather.echoes(rng, scenario)
    phase = rng.uniform(0.0, 2.0 * np.pi, count + 1)
    frequency = np.linspace(*magnetron_offset, count + 1)
    length = first_trigger + sum(dwell.pulses * dwell.prt for dwell in dwells) + tail
    return converter.synthesize(dwells, first_trigger, length, phase, frequency, amplitudes,
                                if_frequency=if_frequency, noise_rms=noise_rms, rng=rng)
