# ============================================================================
# spectral_ops.py : spectral gate as the block engine's passes
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import spectral as sp
from .spectral import Block, normalize, masked, merge, remodulate, transform, transform_raw, live


@dataclass
class Pass:
    step: int
    unit: str                        # lane, vector, ratio, decide
    kind: str
    inputs: dict = field(default_factory=dict)
    output: object = None
    extra: dict = field(default_factory=dict)


class Engine:
    """One context of the block engine, replaying process_gate pass by pass."""

    def __init__(self, x_re, x_im, difference, settings):
        self.x_re = np.asarray(x_re, np.int64)
        self.x_im = np.asarray(x_im, np.int64)
        self.pulses = self.x_re.shape[1]
        self.difference = difference
        self.settings = settings
        self.slots = {}
        self.power = {}
        self.trace = []

    # slots, normalized where they are read
    def read(self, name, top=17, mask=None):
        block = self.slots[name] if mask is None else masked(self.slots[name], mask)
        return normalize(block, top)

    def zero(self, name):
        return sp.is_zero(self.slots[name])

    def record(self, *args, **kwargs):
        entry = Pass(*args, **kwargs)
        self.trace.append(entry)
        return entry

    # lane passes
    def lane(self, step, kind, inverse=False, a=None, b=None, trip=0, a_mask=None, a_live=False,
             out_mask=None, write=None, power_row=None, dot=None):
        if kind == "PLAIN":
            out = transform(self.read(a, mask=a_mask), inverse)
        elif kind == "ROTATE":
            out = transform_raw(remodulate(self.slots[b], self.difference, trip, self.pulses), inverse)
        elif kind == "CLEAN":
            first = self.read(a)
            if a_live:
                first = live(first, self.pulses)
            turned = remodulate(self.slots[b], self.difference, trip, self.pulses)
            out = transform_raw(merge(first, turned, b_zero=self.zero(b)), inverse)
        elif kind == "REST":
            rest = merge(self.read(a, 16), self.read(b, 16), top=16, b_zero=self.zero(b))
            out = transform_raw(remodulate(rest, self.difference, trip, self.pulses, fixed=True), inverse)
        else:
            raise ValueError(kind)
        if out_mask is not None:
            out = masked(out, out_mask)
        extra = {}
        if power_row is not None:
            self.power[power_row] = (sp.power(out).sum(axis=0), out.exp)
            extra["power"] = self.power[power_row]
        if dot is not None:
            pointing = self.read(dot)
            extra["dot"] = (sp.dot_rows(pointing, out), pointing.exp + out.exp)
        if write is not None:
            self.slots[write] = out
        self.record(step, "lane", kind, dict(a=a, b=b, trip=trip, inverse=inverse, a_mask=a_mask,
                                             a_live=a_live, out_mask=out_mask, write=write), out, extra)
        return out, extra

    # vector passes
    def window(self, step, trip, weights, write):
        rows = sp.trip_rows(self.x_re, self.x_im, trip, self.pulses)
        out = sp.windowed(rows[0], rows[1], weights)
        self.slots[write] = out
        self.record(step, "vector", "WINDOW", dict(trip=trip, write=write), out)
        return out

    def update(self, step, a, b, scalars, sign, write, dot=False):
        scaled = sp.scale_rows(self.slots[b], scalars)
        out = merge(self.read(a), scaled, sign, b_zero=sp.scaled_zero(self.slots[b], scalars))
        extra = {"dot": (sp.dot_rows(out, out), 2 * out.exp)} if dot else {}
        self.slots[write] = out
        self.record(step, "vector", "UPDATE", dict(a=a, b=b, scalars=scalars, sign=sign, write=write), out, extra)
        return out, extra

    def copy(self, step, a, write):
        out = self.read(a)
        extra = {"dot": (sp.dot_rows(out, out), 2 * out.exp)}
        self.slots[write] = out
        self.record(step, "vector", "COPY", dict(a=a, write=write), out, extra)
        return out, extra

    def ratio(self, step, numerator, denominator):
        out = [sp.ratio(numerator[0][p], numerator[1], denominator[0][p], denominator[1]) for p in range(2)]
        self.record(step, "ratio", "RATIO", dict(numerator=numerator, denominator=denominator), out)
        return out


def process_gate_ops(x_re, x_im, difference, settings, force=None):
    """process_gate as the engine programme; returns (GateOutput, trace)."""
    engine = Engine(x_re, x_im, difference, settings)
    pulses = engine.pulses

    # steps 1 to 5: probe
    probe_weights = sp.window_table("blackman", pulses)
    probe_energy, _ = sp.window_sums(probe_weights)
    engine.window(1, 0, probe_weights, "S1")
    engine.window(2, 1, probe_weights, "S2")
    engine.lane(3, "PLAIN", a="S1", write="F1", power_row=0)
    engine.lane(4, "PLAIN", a="S2", write="F2", power_row=1)
    probe_total = [engine.power[0][0], engine.power[1][0]]
    probe_noise = [sum(sp.noise_pair(settings, probe_energy, engine.power[r][1])) for r in range(2)]
    levels = [sp.clutter_levels(total) for total in probe_total]
    seen = [sp.clutter_test(core, side, noise, settings.clutter_detect)
            for (core, side), noise in zip(levels, probe_noise)]
    if settings.notch_mode >= 1:
        seen[0] = True
    if settings.notch_mode == 2:
        seen[1] = True
    if settings.notch_mode == 3:
        seen = [False, False]
    strong = [sp.clutter_test(core, side, noise, settings.clutter_first)
              for (core, side), noise in zip(levels, probe_noise)]
    if strong[0] or strong[1]:
        reference = [max(side * 256, 8 * noise) for (core, side), noise in zip(levels, probe_noise)]
        first = 0 if levels[0][0] * reference[1] >= levels[1][0] * reference[0] else 1
    else:
        peaks = [sp.smoothed_peak(total) for total in probe_total]
        scale = [2 * engine.power[r][1] for r in range(2)]
        top = max(scale)
        first = 0 if sp.align(peaks[0], top - scale[0]) >= sp.align(peaks[1], top - scale[1]) else 1
    if settings.window_force:
        window = sp.WINDOW_NAME[settings.window_force - 1]
    else:
        possible = [sp.clutter_test(core, side, noise, settings.window_detect)
                    for (core, side), noise in zip(levels, probe_noise)]
        window = "blackman" if (possible[0] or possible[1] or seen[0] or seen[1]) else "hamming"
    if force:
        window, first = force["window"], force["first"]
    engine.record(5, "decide", "PROBE", {}, dict(window=window, first=first, seen=list(seen)))

    # steps 6 to 9: chosen window
    weights = sp.window_table(window, pulses)
    energy, lag = sp.window_sums(weights)
    if window != "blackman":
        engine.window(6, 0, weights, "S1")
        engine.window(7, 1, weights, "S2")
        engine.lane(8, "PLAIN", a="S1", write="F1", power_row=0)
        engine.lane(9, "PLAIN", a="S2", write="F2", power_row=1)
    series = ["S1", "S2"]
    spectra = ["F1", "F2"]

    # step 10: trip A notch and provisional band
    trip_a, trip_b = first, 1 - first
    total_a, exp_a = engine.power[trip_a]
    noise_a = sum(sp.noise_pair(settings, energy, exp_a))
    notch = [np.zeros(sp.POINTS, bool), np.zeros(sp.POINTS, bool)]
    band = [np.zeros(sp.POINTS, bool), np.zeros(sp.POINTS, bool)]
    if seen[trip_a]:
        notch[trip_a] = sp.notch_mask(sp.notch_half_width(total_a, noise_a, window, settings))
    if force:
        notch[trip_a] = force["notch"][trip_a]
    early_band, _ = sp.band_decide(total_a, notch[trip_a], settings, early=notch[trip_a].any())
    if notch[trip_a].any():
        total_b0 = engine.power[trip_b][0]
        if sp.coherence_log2(total_a, notch[trip_a]) < sp.coherence_log2(total_b0, np.zeros(sp.POINTS, bool)):
            early_band[:] = False
    early_a = notch[trip_a] | early_band
    engine.record(10, "decide", "TRIP_A", {}, dict(notch=notch[trip_a].copy(), early=early_a.copy()))

    # steps 11 to 13: trip B cleaned of trip A's notch and provisional band
    engine.lane(12, "PLAIN", inverse=True, a=spectra[trip_a], a_mask=early_a, write="TA")
    cleaned_b, _ = engine.lane(13, "CLEAN", a=series[trip_b], b="TA", trip=trip_b, write="C", power_row=2)

    # step 14: trip B decisions
    total_b, exp_b = engine.power[2]
    noise_b = sum(sp.noise_pair(settings, energy, exp_b))
    core_b, side_b = sp.clutter_levels(total_b)
    seen_b = sp.clutter_test(core_b, side_b, noise_b, settings.clutter_detect)
    if trip_b == 0:
        seen_b = seen_b or sp.clutter_test(core_b, sp.far_level(total_b), noise_b, settings.clutter_detect)
    if settings.notch_mode == 3:
        seen_b = False
    elif settings.notch_mode == 2 or (settings.notch_mode == 1 and trip_b == 0):
        seen_b = True
    if seen_b:
        notch[trip_b] = sp.notch_mask(sp.notch_half_width(total_b, noise_b, window, settings))
    band[trip_b], info_b = sp.band_decide(total_b, notch[trip_b], settings)
    if trip_b == 0 and not seen_b and settings.notch_mode != 3 and sp.clutter_like(band[trip_b], info_b, settings):
        seen_b = True
        notch[trip_b] = sp.notch_mask(sp.notch_half_width(total_b, noise_b, window, settings))
        band[trip_b], info_b = sp.band_decide(total_b, notch[trip_b], settings)
    if force:
        notch[trip_b], band[trip_b] = force["notch"][trip_b], force["band"][trip_b]
    region_b = notch[trip_b] | band[trip_b]
    engine.record(14, "decide", "TRIP_B", {}, dict(notch=notch[trip_b].copy(), band=band[trip_b].copy()))

    # steps 15 to 17: trip A cleaned of trip B's region
    engine.lane(16, "PLAIN", inverse=True, a="C", a_mask=region_b, write="TA")
    engine.lane(17, "CLEAN", a=series[trip_a], b="TA", trip=trip_a, power_row=3)

    # step 18: trip A band, late tests, swap
    total_a, exp_a = engine.power[3]
    band[trip_a], info_a = sp.band_decide(total_a, notch[trip_a], settings)
    if trip_a == 0 and not notch[trip_a].any() and settings.notch_mode != 3:
        noise_a = sum(sp.noise_pair(settings, energy, exp_a))
        core_a, side_a = sp.clutter_levels(total_a)
        late_a = sp.clutter_test(core_a, side_a, noise_a, settings.clutter_detect) or \
            sp.clutter_test(core_a, sp.far_level(total_a), noise_a, settings.clutter_detect)
        if late_a or sp.clutter_like(band[trip_a], info_a, settings):
            notch[trip_a] = sp.notch_mask(sp.notch_half_width(total_a, noise_a, window, settings))
            band[trip_a], info_a = sp.band_decide(total_a, notch[trip_a], settings)
    if force:
        band[trip_a] = force["band"][trip_a]
    region_a = notch[trip_a] | band[trip_a]
    if notch[trip_b].any() and not notch[trip_a].any():
        trip_a, trip_b = trip_b, trip_a
        region_a, region_b = region_b, region_a
    engine.record(18, "decide", "BAND_A", {}, dict(trip_a=trip_a, region_a=region_a.copy(),
                                                   region_b=region_b.copy()))

    # steps 19 to 22: right-hand side of the separation
    engine.lane(20, "PLAIN", inverse=True, a=spectra[trip_a], a_mask=region_a, write="TA")
    engine.lane(21, "REST", a=series[trip_a], b="TA", trip=trip_b, out_mask=region_b, write="R")
    _, copied = engine.copy(22, "R", "P")
    rr = copied["dot"]
    engine.slots["X"] = sp.zeros_block()

    # steps 23 to 30: conjugate gradients
    iterations = 0
    for _ in range(settings.cg_iterations if region_b.any() else 0):
        if max(rr[0]) <= 0:
            break
        iterations += 1
        engine.lane(23, "PLAIN", inverse=True, a="P", write="TA")
        engine.lane(24, "ROTATE", b="TA", trip=trip_a, out_mask=region_a, write="TB")
        engine.lane(25, "PLAIN", inverse=True, a="TB", write="TB")
        _, image = engine.lane(26, "CLEAN", a="TA", a_live=True, b="TB", trip=trip_b, out_mask=region_b,
                               write="Q", dot="P")
        alpha = engine.ratio(27, rr, image["dot"])
        engine.update(28, "X", "P", alpha, +1, "X")
        _, updated = engine.update(29, "R", "Q", alpha, -1, "R", dot=True)
        beta = engine.ratio(30, updated["dot"], rr)
        engine.update(30, "R", "P", beta, +1, "P")
        rr = updated["dot"]

    # steps 31 to 37: final spectra
    final = [None, None]
    if iterations:
        engine.lane(31, "PLAIN", inverse=True, a="X", write="TA")
    else:
        engine.slots["TA"] = sp.zeros_block()
    final[trip_a], _ = engine.lane(33, "CLEAN", a=series[trip_a], b="TA", trip=trip_a, write="C")
    engine.lane(35, "PLAIN", inverse=True, a="C", a_mask=region_a, write="TA")
    final[trip_b], _ = engine.lane(37, "CLEAN", a=series[trip_b], b="TA", trip=trip_b)

    # refit per trip, as process_gate
    regions = [region_a, region_b] if trip_a == 0 else [region_b, region_a]
    trips = []
    for trip in range(2):
        other = 1 - trip
        taken = int(regions[other].sum())
        noise = [sp.round_shift(value * (sp.POINTS - taken), 6 + 6)
                 for value in sp.noise_pair(settings, energy, final[trip].exp)]
        keep = np.ones(sp.POINTS, bool)
        if band[other].any() and regions[trip].any():
            keep = regions[trip].copy()
        rows_q2 = sp.power(final[trip]) * 4
        rows_q2[:, ~keep] = np.array(noise)[:, None]
        result = sp.refit(rows_q2, notch[trip], noise, band[trip].any(), settings)
        trips.append(sp.TripOutput(final[trip], result.spectrum, notch[trip], band[trip], keep, noise,
                                   result.passes, result.settled, trip == trip_a))
    lanes = sum(1 for entry in engine.trace if entry.unit == "lane")
    scheduled = 12 + 4 * settings.cg_iterations + (0 if window == "blackman" else 2)
    return sp.GateOutput(trips, window, energy, lag, scheduled, lanes, iterations), engine.trace
