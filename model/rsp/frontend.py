# ============================================================================
# frontend.py : sample-domain chain, converter codes to recohered stream
# ============================================================================

from dataclasses import dataclass, field, replace

import numpy as np

from . import burst, ddc, recoherence
from .fixed import wrap

HEADER_DELAY = 9596            # header time after range zero, less 4*D
SHAPE_FIELDS = ("prt", "range_zero", "decimation", "gate_count_m1", "mf_bank", "mf_half_taps")


@dataclass
class SampleSettings:
    prt: int
    gate_count_m1: int
    decimation: int
    dwell_length_m1: int
    range_zero: int
    burst_start: int
    burst_length: int
    burst_threshold: int = 0
    nco_increment: int = 0
    afc_enable: bool = True
    afc_shift: int = 4
    mf_bank: int = 0
    mf_half_taps: int = 0
    lowpass: np.ndarray = None
    matched: np.ndarray = None

    def __post_init__(self):
        if self.mf_half_taps == 0:
            self.mf_half_taps = 2 * self.decimation
        if self.lowpass is None:
            self.lowpass = ddc.default_lowpass()
        if self.matched is None:
            if self.mf_half_taps != 2 * self.decimation:
                raise ValueError("non-default matched-filter length needs its coefficients")
            self.matched = ddc.default_matched(self.decimation)
        self.lowpass = np.asarray(self.lowpass, dtype=np.int64)
        self.matched = np.asarray(self.matched, dtype=np.int64)
        self.check()

    @property
    def gates(self):
        return self.gate_count_m1 + 1

    @property
    def pulses(self):
        return self.dwell_length_m1 + 1

    @property
    def mf_taps(self):
        return 2 * self.mf_half_taps

    def check(self):
        d, r, p = self.decimation, self.range_zero, self.prt
        rules = [
            (10 <= d <= 31, "decimation 10 to 31"),
            (0 <= self.gate_count_m1 < 2048, "gate count 1 to 2048"),
            (15 <= self.dwell_length_m1 <= 63, "dwell length 16 to 64"),
            (0 < p < (1 << 20), "PRT below 2**20"),
            (0 <= r < (1 << 16), "range zero below 2**16"),
            (-2048 <= self.burst_start <= 2047, "burst start 12 bits signed"),
            (1 <= self.burst_length <= 255, "burst length 1 to 255"),
            (0 <= self.burst_threshold < (1 << 16), "threshold 16 bits"),
            (0 <= self.afc_shift < 16, "AFC shift 4 bits"),
            (1 <= self.mf_half_taps <= 8 * d, "matched filter at most 16 D taps"),
            (len(self.matched) == self.mf_half_taps, "matched coefficients match mf_half_taps"),
            (len(self.lowpass) == ddc.LP_HALF, "32 low-pass coefficients"),
            (r + 4 * d * self.gates + 256 <= p, "R + 4DG + 256 <= PRT"),
            (r + 4 * (self.burst_start + self.burst_length) + 256 <= p, "R + 4(S+B) + 256 <= PRT"),
            (4 * self.burst_start + r >= 64, "4S + R >= 64"),
            (4 * (self.mf_taps - d) + 64 <= r, "4(N-D) + 64 <= R"),
        ]
        broken = [text for ok, text in rules if not ok]
        if broken:
            raise ValueError("settings break: " + ", ".join(broken))


@dataclass
class PulseRecord:
    trigger: int
    header: dict
    estimate: burst.BurstEstimate
    increment: int
    angle1: int
    angle2: int
    gate_i: np.ndarray          # [pol][gate], pol 0 = H, 1 = V
    gate_q: np.ndarray
    out_i: np.ndarray           # [stream][gate], H1, V1, H2, V2
    out_q: np.ndarray


@dataclass
class FrontEndResult:
    words: np.ndarray
    pulses: list = field(default_factory=list)
    dwells: list = field(default_factory=list)   # (settings, first pulse index)

    def streams(self, dwell):
        """Recohered samples of one dwell as complex [stream][pulse][gate]."""
        settings, first = self.dwells[dwell]
        records = self.pulses[first:first + settings.pulses]
        out = np.array([[r.out_i[s] + 1j * r.out_q[s] for r in records] for s in range(4)])
        return out


class FrontEnd:
    """Bit-exact sample domain from the end of a reset."""

    def __init__(self):
        self.afc = burst.Afc()
        self.increment = 0
        self.phase = 0
        self.previous = None
        self.dwell_number = 0
        self.last_header_time = -1

    def run(self, codes, dwells, first_trigger, azimuth=None, elevation=None, good=None):
        """codes: [3][samples] converter codes H, V, B from the end of reset."""
        codes = np.asarray(codes, dtype=np.int64)
        samples = ddc.code_to_sample(codes)
        length = samples.shape[1]
        overrange = np.any((samples == -8192) | (samples == 8191), axis=0)
        fault = np.zeros(length, dtype=bool) if good is None else ~np.all(np.asarray(good, dtype=bool), axis=0)
        overrange_count = np.concatenate([[0], np.cumsum(overrange)])
        fault_count = np.concatenate([[0], np.cumsum(fault)])

        total = sum(settings.pulses for settings in dwells)
        azimuth = np.zeros(total, dtype=np.int64) if azimuth is None else np.asarray(azimuth)
        elevation = np.zeros(total, dtype=np.int64) if elevation is None else np.asarray(elevation)

        result = FrontEndResult(words=None)
        words = []
        trigger = first_trigger
        pulse_index = 0
        phase_time = 0
        for settings in dwells:
            result.dwells.append((settings, len(result.pulses)))
            span = settings.pulses * settings.prt
            if trigger + span > length:
                raise ValueError("converter record ends inside a dwell")

            # oscillator up to the dwell start, then the new increment
            self.phase = (self.phase + self.increment * (trigger - phase_time)) & ddc.PHASE_MASK
            phase_time = trigger
            first_dwell = self.previous is None
            self.afc.dwell_start(settings.afc_enable)
            new_increment = (settings.nco_increment + self.afc.offset) & ddc.PHASE_MASK
            delta = recoherence.signed32(new_increment - self.increment)
            self.increment = new_increment
            afc_step = delta != 0 and not first_dwell

            phase = ddc.oscillator(np.full(span, self.increment), self.phase)
            mixed = [ddc.mix(samples[channel, trigger:trigger + span], phase) for channel in range(3)]

            # low-pass ends relative to the dwell start
            d = settings.decimation
            offsets = np.arange(settings.pulses)[:, None] * settings.prt + settings.range_zero + 3
            gate_m = np.arange(d - settings.mf_taps, d * settings.gates)
            burst_m = settings.burst_start + np.arange(settings.burst_length)
            gate_ends = offsets + 4 * gate_m[None, :]
            burst_ends = offsets + 4 * burst_m[None, :]
            if gate_ends.min() - 63 < 4 or burst_ends.min() - 63 < 4:
                raise ValueError("low-pass input before the trigger")

            gates = []
            for channel in range(2):
                lp_i, lp_q = ddc.lowpass(*mixed[channel], gate_ends, settings.lowpass)
                gates.append(ddc.matched(ddc.mf_input(lp_i), ddc.mf_input(lp_q), d,
                                         settings.matched, settings.gates))
            gate_i = np.stack([gates[0][0], gates[1][0]], axis=1)
            gate_q = np.stack([gates[0][1], gates[1][1]], axis=1)
            burst_i, burst_q = ddc.lowpass(*mixed[2], burst_ends, settings.lowpass)

            for j in range(settings.pulses):
                pulse_trigger = trigger + j * settings.prt
                estimate = burst.analyze(burst_i[j], burst_q[j], settings.burst_start,
                                         settings.burst_threshold)
                self.afc.update(estimate, settings.afc_shift)

                # flags over the span since the last header
                header_time = pulse_trigger + settings.range_zero + 4 * d + HEADER_DELAY
                low = self.last_header_time + 1
                high = min(header_time, length - 1) + 1
                over = bool(overrange_count[high] - overrange_count[low] > 0)
                bad = bool(fault_count[high] - fault_count[low] > 0)
                self.last_header_time = header_time
                trip1_valid = not bad

                previous = self.previous
                trip2_valid = (previous is not None and previous["trip1_valid"] and trip1_valid
                               and all(getattr(previous["settings"], name) == getattr(settings, name)
                                       for name in SHAPE_FIELDS))
                if previous is None:
                    previous_phase, correction = 0, 0
                else:
                    previous_phase = previous["phase"]
                    correction = 0
                    if j == 0 and delta != 0:
                        before = previous["settings"]
                        correction = recoherence.step_correction(delta, before.prt, before.range_zero,
                                                                 before.burst_start, before.burst_length)
                angle1 = recoherence.first_angle(estimate.phase)
                angle2 = recoherence.second_angle(previous_phase, correction)

                out = [recoherence.rotate(gate_i[j, pol], gate_q[j, pol], angle)
                       for angle in (angle1, angle2) for pol in (0, 1)]
                out_i = np.stack([o[0] for o in out])
                out_q = np.stack([o[1] for o in out])

                header = {
                    "dwell_number": self.dwell_number & 0xFFFF,
                    "pulse_number": j,
                    "dwell_length_m1": settings.dwell_length_m1,
                    "decimation": d,
                    "gate_count_m1": settings.gate_count_m1,
                    "prt": settings.prt,
                    "trip1_valid": trip1_valid,
                    "trip2_valid": trip2_valid,
                    "burst_valid": bool(estimate.valid),
                    "afc_step": afc_step,
                    "overrange": over,
                    "burst_phase": estimate.phase,
                    "phase_difference": recoherence.phase_difference(angle1, angle2),
                    "azimuth": int(azimuth[pulse_index]) & 0xFFFF,
                    "elevation": int(elevation[pulse_index]) & 0xFFFF,
                }
                words.append(recoherence.header_words(header))
                words.append(recoherence.sample_word(out_i, out_q).T.reshape(-1))
                result.pulses.append(PulseRecord(pulse_trigger, header, estimate, self.increment,
                                                 angle1, angle2, gate_i[j], gate_q[j], out_i, out_q))
                self.previous = {"phase": estimate.phase, "trip1_valid": trip1_valid, "settings": settings}
                pulse_index += 1

            self.dwell_number += 1
            trigger += span

        result.words = np.concatenate(words) if words else np.zeros(0, dtype=np.int64)
        return result
