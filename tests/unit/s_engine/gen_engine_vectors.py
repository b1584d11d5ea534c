#!/usr/bin/env python3
# ============================================================================
# gen_engine_vectors.py : lane, vector and ratio unit vectors
# ============================================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from rsp import arith, metrics, spectral as sp, spectral_ops, weather  # noqa: E402
from rsp.fixed import round_shift  # noqa: E402
from rsp.weather import Clutter, Weather  # noqa: E402

BANK = {"S1": 0, "S2": 1, "F1": 2, "F2": 3, "TA": 4, "TB": 5, "C": 6, "R": 7, "P": 8, "Q": 9, "X": 10}
LANE_KIND = {"PLAIN": 0, "ROTATE": 1, "CLEAN": 2, "REST": 3}
VECTOR_KIND = {"WINDOW": 0, "UPDATE": 1, "COPY": 2, "PEAK": 3}
POWER_ROW = {3: 0, 8: 0, 4: 1, 9: 1, 13: 2, 17: 3}
ALL = (1 << 64) - 1
ALIGN_MAX = 127


# ============================================================================
# Words and descriptors
# ============================================================================

def bits(value, width):
    return int(value) & ((1 << width) - 1)


def mask_word(mask):
    if mask is None:
        return ALL
    return sum(1 << k for k in range(sp.POINTS) if mask[k])


def block_length(block):
    return int(max(np.abs(block.re).max(initial=0), np.abs(block.im).max(initial=0))).bit_length()


def block_words(block):
    words = []
    for k in range(sp.POINTS):
        fields = [block.re[0, k], block.im[0, k], block.re[1, k], block.im[1, k]]
        if max(abs(int(f)) for f in fields) >= 1 << 19:
            raise ValueError("stored word beyond 20 bits")
        length = max(abs(int(f)) for f in fields).bit_length()
        word = length << 80
        for index, value in enumerate(fields):
            word |= bits(value, 20) << (60 - 20 * index)
        words.append(word)
    return words


def read_shift(block, top):
    shift = min(17 - max(block_length(block), 1), 16) - (17 - top)
    if sp.normalize(block, top).exp != block.exp - shift:
        raise AssertionError("read shift differs from normalize")
    return shift


def alignments(exp_a, exp_b):
    top = max(exp_a, exp_b) + 1
    return min(top - exp_a, ALIGN_MAX), min(top - exp_b, ALIGN_MAX)


def gate_word(re, im):
    return (bits(re, 18) << 18) | bits(im, 18)


# ============================================================================
# Programme with the stored operands of every pass
# ============================================================================

class Recording(spectral_ops.Engine):
    """Engine that keeps the slots as they stood before each pass."""

    def lane(self, step, kind, **options):
        self.before = {name: block.copy() for name, block in self.slots.items()}
        self.options = dict(options, kind=kind)
        return super().lane(step, kind, **options)

    def update(self, step, a, b, scalars, sign, write, dot=False):
        self.before = {name: block.copy() for name, block in self.slots.items()}
        self.options = dict(dot=dot)
        return super().update(step, a, b, scalars, sign, write, dot)

    def copy(self, step, a, write):
        self.before = {name: block.copy() for name, block in self.slots.items()}
        self.options = {}
        return super().copy(step, a, write)

    def window(self, step, trip, weights, write):
        self.before = {}
        self.options = dict(weights=weights)
        return super().window(step, trip, weights, write)

    def ratio(self, step, numerator, denominator):
        self.before = {}
        self.options = {}
        return super().ratio(step, numerator, denominator)

    def record(self, *args, **kwargs):
        entry = super().record(*args, **kwargs)
        entry.extra["before"] = getattr(self, "before", {})
        entry.extra["options"] = getattr(self, "options", {})
        self.before, self.options = {}, {}
        return entry


def run_gate(x_re, x_im, difference, settings):
    original = spectral_ops.Engine
    spectral_ops.Engine = Recording
    try:
        return spectral_ops.process_gate_ops(x_re, x_im, difference, settings)
    finally:
        spectral_ops.Engine = original


# ============================================================================
# Lane issue fields and expected results
# ============================================================================

def lane_record(entry, pulses, gate_output=None):
    options = entry.extra["options"]
    slots = entry.extra["before"]
    kind = options["kind"]
    zero = sp.zeros_block()
    a_block = slots[options["a"]] if options.get("a") else zero
    b_block = slots[options["b"]] if options.get("b") else zero
    f = dict(kind=LANE_KIND[kind], inverse=int(bool(options.get("inverse"))), trip=int(options.get("trip", 0)),
             a_bank=0, a_shift=0, a_mask=ALL, a_live=0, a_zero=0, b_bank=0, b_shift=0, b_zero=0,
             a_align=0, b_align=0, out_mask=mask_word(options.get("out_mask")), write_on=0, write_bank=0,
             power_on=0, power_row=0, dot_on=0, dot_bank=0, dot_shift=0, final_on=0, final_trip=0,
             final_keep=ALL, final_noise_h=0, final_noise_v=0)
    if options.get("a"):
        f["a_bank"] = BANK[options["a"]]
    if options.get("b"):
        f["b_bank"] = BANK[options["b"]]

    if kind == "PLAIN":
        read = a_block if options.get("a_mask") is None else sp.masked(a_block, options["a_mask"])
        f["a_mask"] = mask_word(options.get("a_mask"))
        f["a_shift"] = read_shift(read, 17)
        f["a_zero"] = int(sp.is_zero(read))
    elif kind == "ROTATE":
        f["b_shift"] = read_shift(b_block, 16)
        f["b_zero"] = int(sp.is_zero(b_block))
    elif kind == "CLEAN":
        f["a_shift"] = read_shift(a_block, 17)
        f["b_shift"] = read_shift(b_block, 16)
        f["a_live"] = int(bool(options.get("a_live")))
        first = sp.normalize(a_block)
        if f["a_live"]:
            first = sp.live(first, pulses)
        # the merge tests the operand as it enters, after the cut at L
        f["a_zero"] = int(sp.is_zero(first))
        f["b_zero"] = int(sp.is_zero(b_block))
        f["a_align"], f["b_align"] = alignments(a_block.exp - f["a_shift"], b_block.exp - f["b_shift"])
    elif kind == "REST":
        f["a_shift"] = read_shift(a_block, 16)
        f["b_shift"] = read_shift(b_block, 16)
        f["a_zero"] = int(sp.is_zero(a_block))
        f["b_zero"] = int(sp.is_zero(b_block))
        f["a_align"], f["b_align"] = alignments(a_block.exp - f["a_shift"], b_block.exp - f["b_shift"])

    out = entry.output
    if options.get("write"):
        f["write_on"], f["write_bank"] = 1, BANK[options["write"]]
    if options.get("power_row") is not None:
        f["power_on"], f["power_row"] = 1, options["power_row"]
    dot_block = zero
    if options.get("dot"):
        dot_block = slots[options["dot"]]
        f["dot_on"], f["dot_bank"] = 1, BANK[options["dot"]]
        f["dot_shift"] = read_shift(dot_block, 17)

    load = np.zeros((2, sp.POINTS), np.int64)
    if options.get("final") is not None:
        trip, keep, noise = options["final"]
        f["final_on"], f["final_trip"], f["final_keep"] = 1, trip, mask_word(keep)
        f["final_noise_h"], f["final_noise_v"] = noise
        load = sp.power(out) * 4
        load[:, ~keep] = np.array(noise)[:, None]

    if f["dot_on"] and (f["power_on"] or f["final_on"]):
        raise AssertionError("the dot product shares its multipliers with the powers")
    power = sp.power(out).sum(axis=0)
    dot = entry.extra.get("dot", ([0, 0], 0))[0]
    if f["power_on"] and not np.array_equal(power, entry.extra["power"][0]):
        raise AssertionError("power row differs")
    check_lane(f, a_block, b_block, dot_block, entry, pulses)
    return dict(fields=f, a=block_words(a_block), b=block_words(b_block), p=block_words(dot_block),
                out=block_words(out), power=[int(v) for v in power], load=load,
                length=block_length(out), dot=dot)


def rotate_block(block, difference, trip, pulses):
    return sp.remodulate(block, difference, trip, pulses, fixed=True)


def shifted(block, shift):
    re = arith.shift_block(block.re, np.full(2, shift))
    im = arith.shift_block(block.im, np.full(2, shift))
    return sp.Block(re, im, block.exp - shift)


def aligned(block, align):
    return sp.Block(sp.align(block.re, align), sp.align(block.im, align), 0)


def field_merge(a, b, f, limit, sign=-1):
    if f["b_zero"]:
        return a
    if f["a_zero"]:
        return sp.Block(sign * b.re, sign * b.im, 0)
    first, second = aligned(a, f["a_align"]), aligned(b, f["b_align"])
    return sp.Block(np.clip(first.re + sign * second.re, -limit, limit),
                    np.clip(first.im + sign * second.im, -limit, limit), 0)


def check_lane(f, a_block, b_block, p_block, entry, pulses):
    """The datapath driven by the issue fields alone gives the model's pass."""
    difference = entry.extra["difference"]
    kind = f["kind"]
    keep = np.array([(f["a_mask"] >> k) & 1 for k in range(sp.POINTS)], bool)
    if kind == 0:
        data = shifted(sp.masked(a_block, keep), f["a_shift"])
    elif kind == 1:
        data = rotate_block(shifted(b_block, f["b_shift"]), difference, f["trip"], pulses)
    elif kind == 2:
        first = shifted(a_block, f["a_shift"])
        if f["a_live"]:
            first = sp.live(first, pulses)
        turned = rotate_block(shifted(b_block, f["b_shift"]), difference, f["trip"], pulses)
        data = field_merge(first, turned, f, 131071)
    else:
        rest = field_merge(shifted(a_block, f["a_shift"]), shifted(b_block, f["b_shift"]), f, 65535)
        data = rotate_block(rest, difference, f["trip"], pulses)
    out = sp.transform_raw(sp.Block(data.re, data.im, 0), bool(f["inverse"]))
    out_keep = np.array([(f["out_mask"] >> k) & 1 for k in range(sp.POINTS)], bool)
    out = sp.masked(out, out_keep)
    if not (np.array_equal(out.re, entry.output.re) and np.array_equal(out.im, entry.output.im)):
        raise AssertionError(f"lane fields do not reproduce step {entry.step}")
    if f["dot_on"]:
        pointing = shifted(p_block, f["dot_shift"])
        if sp.dot_rows(pointing, out) != entry.extra["dot"][0]:
            raise AssertionError("dot product differs")


# ============================================================================
# Vector issue fields and expected results
# ============================================================================

def vector_record(entry, x_re, x_im, pulses):
    options = entry.extra["options"]
    slots = entry.extra["before"]
    zero = sp.zeros_block()
    f = dict(kind=VECTOR_KIND[entry.kind], trip=0, window=0, window_shift=0, a_bank=0, a_shift=0,
             a_zero=0, b_bank=0, b_shift=0, scale_h=0, scale_v=0, row_align_h=0, row_align_v=0, b_zero=0,
             a_align=0, b_align=0, subtract=0, mask=ALL, dot_on=0, write_bank=0)
    a_block, b_block = zero, zero
    energy = lag = 0
    out = entry.output
    if entry.kind == "WINDOW":
        trip = entry.inputs["trip"]
        rows = sp.trip_rows(x_re, x_im, trip, pulses)
        f["trip"], f["window"] = trip, options["window"]
        f["window_shift"] = sp.shared_shift(*rows)
        f["write_bank"] = BANK[entry.inputs["write"]]
        energy, lag = sp.window_sums(options["weights"])
    elif entry.kind == "UPDATE":
        a_block, b_block = slots[entry.inputs["a"]], slots[entry.inputs["b"]]
        scalars = entry.inputs["scalars"]
        f["a_bank"], f["b_bank"] = BANK[entry.inputs["a"]], BANK[entry.inputs["b"]]
        f["a_shift"], f["b_shift"] = read_shift(a_block, 17), read_shift(b_block, 17)
        f["scale_h"], f["scale_v"] = scalars[0][0], scalars[1][0]
        f["subtract"] = int(entry.inputs["sign"] < 0)
        f["b_zero"] = int(sp.scaled_zero(b_block, scalars))
        f["a_zero"] = int(sp.is_zero(sp.normalize(a_block)))
        exps = [x for (q, x) in scalars if q]
        if exps:
            top = max(exps)
            f["row_align_h"] = min(top - scalars[0][1], ALIGN_MAX) if scalars[0][0] else 0
            f["row_align_v"] = min(top - scalars[1][1], ALIGN_MAX) if scalars[1][0] else 0
            scaled_exp = b_block.exp - f["b_shift"] + top + 18
            f["a_align"], f["b_align"] = alignments(a_block.exp - f["a_shift"], scaled_exp)
        f["dot_on"] = int(bool(options.get("dot")))
        f["write_bank"] = BANK[entry.inputs["write"]]
    elif entry.kind == "COPY":
        a_block = slots[entry.inputs["a"]]
        f["a_bank"], f["a_shift"] = BANK[entry.inputs["a"]], read_shift(a_block, 17)
        f["dot_on"] = 1
        f["write_bank"] = BANK[entry.inputs["write"]]
    elif entry.kind == "PEAK":
        a_block = slots[entry.inputs["a"]]
        f["a_bank"], f["mask"] = BANK[entry.inputs["a"]], mask_word(entry.inputs["mask"])
        out = sp.masked(a_block, entry.inputs["mask"])
    if entry.kind == "UPDATE":
        check_update(f, a_block, b_block, entry)
    dot = entry.extra.get("dot", ([0, 0], 0))[0]
    buffer = []
    for n in range(sp.POINTS):
        words = []
        for trip in range(2):
            for pol in range(2):
                stream = 2 * trip + pol
                if n < pulses:
                    words.append(gate_word(x_re[stream][n], x_im[stream][n]))
                else:
                    words.append(int(GARBAGE.integers(0, 1 << 36)))
        buffer.append(words)
    return dict(fields=f, a=block_words(a_block), b=block_words(b_block),
                out=block_words(out) if entry.kind != "PEAK" else [0] * sp.POINTS,
                length=block_length(out), dot=dot, energy=energy, lag=lag, buffer=buffer)


def check_update(f, a_block, b_block, entry):
    scalars = ((f["scale_h"], f["row_align_h"]), (f["scale_v"], f["row_align_v"]))
    normal = shifted(b_block, f["b_shift"])
    re = np.zeros_like(normal.re)
    im = np.zeros_like(normal.im)
    for pol, (q, align) in enumerate(scalars):
        if q:
            re[pol] = sp.align(round_shift(normal.re[pol] * q, 18), align)
            im[pol] = sp.align(round_shift(normal.im[pol] * q, 18), align)
    sign = -1 if f["subtract"] else 1
    out = field_merge(shifted(a_block, f["a_shift"]), sp.Block(re, im, 0), f, 131071, sign)
    if not (np.array_equal(out.re, entry.output.re) and np.array_equal(out.im, entry.output.im)):
        raise AssertionError(f"update fields do not reproduce step {entry.step}")


# ============================================================================
# Gates
# ============================================================================

GARBAGE = np.random.default_rng(7)


def scenes():
    noise_only = ("X", [], [], 64, {})
    yield "clutter50", ("X", [Weather(-60, velocity=4.2, width=1.0), Clutter(-10)], [], 64, {}), 3
    yield "second10", ("C", [Weather(-60, velocity=3.0, width=1.0)], [Weather(-50, velocity=-5.0, width=1.0)],
                       64, {}), 3
    for width in (0.5, 1.0, 2.0):
        yield f"weather{width}", ("X", [Weather(-60, velocity=2.5, width=width)], [], 64, {}), 2
    yield "noise", noise_only, 3
    for pulses in (16, 23, 32):
        yield f"pulses{pulses}", ("X", [Weather(-60, velocity=-3.0, width=1.0), Clutter(-20)],
                                  [Weather(-55, velocity=4.0, width=0.5)], pulses, {}), 3
    for force in (1, 2, 3):
        yield f"force{force}", ("C", [Weather(-58, velocity=6.0, width=1.0)], [Weather(-52, velocity=1.0, width=1.0)],
                                32, {"window_force": force}), 2
    for mode in (2, 3):
        yield f"mode{mode}", ("X", [Weather(-60, velocity=5.0, width=0.5), Clutter(-30)],
                              [Weather(-45, velocity=-2.0, width=0.5), Clutter(-25)], 64, {"notch_mode": mode}), 2
    yield "clutter50trip2", ("X", [Weather(-60, velocity=5.0, width=0.5), Clutter(-10)],
                             [Weather(-50, velocity=-3.0, width=0.5)], 64, {}), 3
    yield "hamming23", ("X", [Weather(-50, velocity=1.0, width=1.0)], [], 23, {"window_force": 2}), 2


def drawn_gates():
    for index, (name, (band, trip1, trip2, pulses, changes), count) in enumerate(scenes()):
        scn = metrics.scenario(band, trip1, trip2, count, pulses=pulses)
        dwell = weather.dwell(np.random.default_rng(100 + index), scn)
        settings = metrics.settings_for(band, **changes)
        for gate in range(count):
            yield (f"{name}_{gate}", dwell["i"][:, :, gate], dwell["q"][:, :, gate],
                   np.asarray(dwell["phase_difference"]), settings)
    rng = np.random.default_rng(31)
    settings = sp.BackendSettings()
    for pulses in (16, 23, 64):
        yield (f"random{pulses}", rng.integers(-3000, 3000, (4, pulses)), rng.integers(-3000, 3000, (4, pulses)),
               rng.integers(0, 1 << 16, pulses), settings)
    full = 131071 * rng.choice([-1, 1], (4, 64))
    yield "full_scale", full, -full[:, ::-1], rng.integers(0, 1 << 16, 64), settings
    yield "zero", np.zeros((4, 64), np.int64), np.zeros((4, 64), np.int64), rng.integers(0, 1 << 16, 64), settings


# ============================================================================
# Direct cases beside the programme
# ============================================================================

def random_block(rng, top, exp):
    re = rng.integers(-top, top + 1, (2, sp.POINTS))
    im = rng.integers(-top, top + 1, (2, sp.POINTS))
    return sp.Block(re, im, exp)


def direct_engine(rng, pulses):
    x = rng.integers(-2000, 2000, (4, pulses))
    difference = rng.integers(0, 1 << 16, pulses)
    return Recording(x, x, difference, sp.BackendSettings())


def direct_lane(rng):
    """Edge passes: zero, full-scale, saturating, masks, zero operands, far alignments."""
    cases = []
    for pulses in (64, 23):
        engine = direct_engine(rng, pulses)
        # The largest transform output is 370,740. A peak that rounds up to
        # 2**17 at its read shift would need a second shift, which no
        # descriptor can give, so the stored blocks stay below that.
        full = 370740 * rng.choice([-1, 1], (2, sp.POINTS))
        wide = sp.Block(full, -full[:, ::-1], 2)
        top = sp.Block(np.full((2, sp.POINTS), 131071), np.full((2, sp.POINTS), -131071), -3)
        bottom = sp.Block(np.full((2, sp.POINTS), -131071), np.full((2, sp.POINTS), 131071), -3)
        single = sp.zeros_block()
        single.re[1, 17] = 1
        single.exp = -7
        empty, whole = np.zeros(sp.POINTS, bool), np.ones(sp.POINTS, bool)
        some = rng.random(sp.POINTS) < 0.3

        # plain reads
        engine.slots.update(S1=sp.zeros_block(), F1=wide, F2=random_block(rng, 1, 9),
                            C=random_block(rng, 300000, -40), Q=single)
        engine.lane(90, "PLAIN", a="S1", write="R", power_row=0)
        engine.lane(90, "PLAIN", inverse=True, a="F1", write="TA", power_row=1)
        engine.lane(90, "PLAIN", a="F2", a_mask=empty, write="TB")
        engine.lane(90, "PLAIN", inverse=True, a="C", a_mask=whole, out_mask=some, write="X")
        engine.lane(90, "PLAIN", a="C", a_mask=some, write="P")
        engine.lane(90, "PLAIN", a="Q", write="S2", power_row=2)

        # rest of a trip, saturating and with zero operands
        engine.slots.update(TA=top, TB=bottom, S1=sp.zeros_block(), R=sp.zeros_block())
        engine.lane(90, "REST", a="TA", b="TB", trip=1, write="C")
        engine.lane(90, "REST", a="S1", b="TB", trip=0, out_mask=some, write="Q")
        engine.lane(90, "REST", a="TA", b="R", trip=1, write="S1")

        # rotations
        engine.slots.update(R=sp.zeros_block(), F1=wide)
        engine.lane(90, "ROTATE", b="R", trip=0, write="TB")
        engine.lane(90, "ROTATE", b="F1", trip=1, inverse=True, out_mask=some, write="TB")

        # cleanings: zero operands, far alignments, live cut, finals
        engine.slots.update(S1=sp.zeros_block(), S2=random_block(rng, 131071, -5), R=sp.zeros_block(), F1=wide,
                            F2=random_block(rng, 1, 9), X=random_block(rng, 131071, 100),
                            Q=random_block(rng, 131071, -100), P=random_block(rng, 100, 3),
                            TB=random_block(rng, 90000, -12))
        engine.lane(90, "CLEAN", a="S2", b="R", trip=1, write="C", power_row=2)
        engine.lane(90, "CLEAN", a="S1", b="F2", trip=0, write="C", dot="P")
        engine.lane(90, "CLEAN", a="X", b="Q", trip=1, a_live=True, out_mask=some, write="Q", dot="P")
        engine.lane(90, "CLEAN", a="Q", b="X", trip=0, write="TA", power_row=3)
        engine.lane(90, "CLEAN", a="TA", a_live=True, b="F1", trip=1, inverse=True, out_mask=whole, dot="C")
        engine.lane(90, "CLEAN", a="S2", b="TB", trip=0)
        engine.trace[-1].extra["options"]["final"] = (0, some, [int(v) for v in rng.integers(0, 1 << 40, 2)])
        engine.lane(90, "CLEAN", a="F1", b="C", trip=1, write="C")
        engine.trace[-1].extra["options"]["final"] = (1, whole, [0, (1 << 48) - 1])
        cases.append((f"direct_lane{pulses}", engine))
    return cases


def direct_vector(rng):
    cases = []
    for pulses in (64, 16):
        engine = direct_engine(rng, pulses)
        full = sp.Block(np.full((2, sp.POINTS), 131071), np.full((2, sp.POINTS), 131071), 0)
        engine.slots.update(R=full.copy(), Q=full.copy(), P=random_block(rng, 524287, -10),
                            X=sp.zeros_block(), TA=random_block(rng, 3, 20), C=random_block(rng, 131071, -120))
        q_top = (1 << 18) - 1
        engine.update(91, "R", "Q", [(q_top, -18), (q_top, -18)], -1, "R", dot=True)
        engine.slots["R"] = full.copy()
        engine.update(91, "R", "Q", [(q_top, -18), (q_top, -18)], +1, "R", dot=True)
        engine.update(91, "X", "P", [(70000, -3), (0, 0)], +1, "X")
        engine.update(91, "X", "P", [(0, 0), (0, 0)], -1, "TB", dot=True)
        engine.update(91, "P", "TA", [(200000, 40), (150000, -40)], -1, "P", dot=True)
        engine.update(91, "C", "P", [(131072, 5), (262000, -2)], +1, "C")
        engine.update(91, "C", "X", [(131072, 5), (262000, -2)], +1, "Q", dot=True)
        engine.update(91, "TA", "C", [(99999, 3), (65536, 3)], -1, "TA", dot=True)
        engine.copy(91, "P", "R")
        engine.copy(91, "X", "TB")
        engine.copy(91, "TA", "S1")
        for index, blocks in enumerate(((0, 0), (131071, 131071), (1, 0))):
            x = np.zeros((4, pulses), np.int64)
            x[:, 0] = blocks[0]
            x[:, -1] = -blocks[1]
            if index == 2:
                x = rng.integers(-131071, 131072, (4, pulses))
            engine.x_re, engine.x_im = x, -x
            for name in ("rect", "hamming", "blackman"):
                engine.window(91, index % 2, sp.window_table(name, pulses), "S1" if index % 2 == 0 else "S2")
                engine.trace[-1].extra["options"]["window"] = sp.WINDOW_CODE[name]
                engine.trace[-1].extra["x"] = (x, -x)
        cases.append((f"direct_vector{pulses}", engine))
    return cases


def direct_ratio(rng):
    cases = []
    top = (1 << 47) - 1
    values = [0, -1, 1, 2, top, -top, 1 << 46, (1 << 29) + 1, (1 << 30) - 1, 12345]
    for numerator in values:
        for denominator in values:
            cases.append(((numerator, int(rng.integers(-1 << 47, 1 << 47))), 0,
                          (denominator, int(rng.integers(0, 1 << 47))), 0))
    for _ in range(300):
        widths = rng.integers(1, 48, 4)
        pair = [int(rng.integers(1 << (w - 1), 1 << w)) * int(rng.choice([1, 1, 1, -1])) for w in widths]
        exponents = [int(e) for e in rng.integers(-200, 200, 2)]
        cases.append(((pair[0], pair[1]), exponents[0], (pair[2], pair[3]), exponents[1]))
    # exponents near the ends of the 10-bit range, x still representable
    cases.append(((top, top), 450, (1, 1), 0))
    cases.append(((1, 1), -440, (top, top), 0))
    cases.append(((top, 1), 511, (top, 1), 511))
    cases.append(((1, top), -512, (1, top), -512))
    cases.append(((top, top), 0, (1, 1), -482))
    # exponents that wrap in 10 bits
    cases.append(((top, top), 500, (1, 1), -20))
    cases.append(((1, 3), -500, (top, top), 30))
    cases.append(((top, 1 << 20), 511, (1, 1 << 40), -512))
    return cases


# ============================================================================
# Files
# ============================================================================

LANE_ORDER = ["kind", "inverse", "trip", "a_bank", "a_shift", "a_mask", "a_live", "a_zero", "b_bank", "b_shift",
              "b_zero", "a_align", "b_align", "out_mask", "write_on", "write_bank", "power_on", "power_row",
              "dot_on", "dot_bank", "dot_shift", "final_on", "final_trip", "final_keep", "final_noise_h",
              "final_noise_v"]
LANE_WIDTH = {"a_shift": 6, "b_shift": 6, "dot_shift": 6}
VECTOR_ORDER = ["kind", "trip", "window", "window_shift", "a_bank", "a_shift", "a_zero", "b_bank", "b_shift",
                "scale_h", "scale_v", "row_align_h", "row_align_v", "b_zero", "a_align", "b_align", "subtract",
                "mask", "dot_on", "write_bank"]
VECTOR_WIDTH = {"a_shift": 6, "b_shift": 6}


def field_text(fields, order, widths):
    return " ".join(f"{bits(fields[name], widths.get(name, 64)):x}" for name in order)


def differences_text(difference, pulses):
    codes = [int(v) & 0xFFFF for v in difference] + [int(v) for v in GARBAGE.integers(0, 1 << 16, 64 - pulses)]
    return [f"d {code:x}" for code in codes]


def lane_lines(number, entry_records, pulses, difference, tag):
    lines = [f"gate {number} {tag:x} {pulses - 1:x}"] + differences_text(difference, pulses)
    for step, record in entry_records:
        f = record["fields"]
        dot = record["dot"]
        lines.append(f"lane {step} {field_text(f, LANE_ORDER, LANE_WIDTH)} {record['length']:x} "
                     f"{bits(dot[0], 48):x} {bits(dot[1], 48):x}")
        for k in range(sp.POINTS):
            lines.append(f"w {record['a'][k]:x} {record['b'][k]:x} {record['p'][k]:x} {record['out'][k]:x} "
                         f"{record['power'][k]:x} {int(record['load'][0, k]):x} {int(record['load'][1, k]):x}")
    return lines


def vector_lines(number, entry_records, pulses, tag):
    lines = [f"gate {number} {tag:x} {pulses - 1:x}"]
    for step, record in entry_records:
        f = record["fields"]
        dot = record["dot"]
        lines.append(f"vector {step} {field_text(f, VECTOR_ORDER, VECTOR_WIDTH)} {record['length']:x} "
                     f"{bits(dot[0], 48):x} {bits(dot[1], 48):x} {record['energy']:x} {record['lag']:x}")
        for k in range(sp.POINTS):
            buffer = " ".join(f"{word:x}" for word in record["buffer"][k])
            lines.append(f"w {record['a'][k]:x} {record['b'][k]:x} {record['out'][k]:x} {buffer}")
    return lines


def ratio_line(numerator, numerator_exp, denominator, denominator_exp):
    """One ratio; the exponent wraps in its 10 bits, as the unit forms it."""
    out = [sp.ratio(numerator[p], numerator_exp, denominator[p], denominator_exp) for p in range(2)]
    for q, x in out:
        if not 0 <= q < 1 << 18:
            raise ValueError("ratio mantissa beyond 18 bits")
    return (f"ratio {bits(numerator[0], 48):x} {bits(numerator[1], 48):x} {bits(numerator_exp, 10):x} "
            f"{bits(denominator[0], 48):x} {bits(denominator[1], 48):x} {bits(denominator_exp, 10):x} "
            f"{out[0][0]:x} {bits(out[0][1], 10):x} {out[1][0]:x} {bits(out[1][1], 10):x}")


def attach_differences(trace, difference):
    for entry in trace:
        entry.extra["difference"] = difference


def peak_before(entry):
    """PEAK pass that the sequencer runs before a lane read through a mask."""
    options = entry.extra["options"]
    slot = options["a"]
    return spectral_ops.Pass(entry.step - 1, "vector", "PEAK", dict(a=slot, mask=options["a_mask"]), None,
                             dict(before=entry.extra["before"], options={}))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gen_engine_vectors.py <outdir>")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(2027)
    lane_text, vector_text, ratio_text = [], [], []
    counts = dict(gates=0, lane=0, vector=0, ratio=0)
    number = 0

    for name, x_re, x_im, difference, settings in drawn_gates():
        x_re = np.asarray(x_re, np.int64)
        x_im = np.asarray(x_im, np.int64)
        pulses = x_re.shape[1]
        gate, trace = run_gate(x_re, x_im, difference, settings)
        attach_differences(trace, difference)
        probe = next(entry for entry in trace if entry.kind == "PROBE")
        window_code = {1: 2, 2: 2, 6: sp.WINDOW_CODE[probe.output["window"]], 7: sp.WINDOW_CODE[probe.output["window"]]}
        tag = int(rng.integers(0, 16))
        lanes, vectors = [], []
        for entry in trace:
            if entry.unit == "lane":
                options = entry.extra["options"]
                if entry.step in (33, 37):
                    trip = options["trip"]
                    result = gate.trips[trip]
                    options["final"] = (trip, result.region, list(result.noise_q2))
                if options.get("power_row") is not None and POWER_ROW[entry.step] != options["power_row"]:
                    raise AssertionError("power row")
                lanes.append((entry.step, lane_record(entry, pulses)))
                if options.get("a_mask") is not None:
                    vectors.append((entry.step - 1, vector_record(peak_before(entry), x_re, x_im, pulses)))
            elif entry.unit == "vector":
                if entry.kind == "WINDOW":
                    entry.extra["options"]["window"] = window_code[entry.step]
                vectors.append((entry.step, vector_record(entry, x_re, x_im, pulses)))
            elif entry.unit == "ratio":
                ratio_text.append(ratio_line(entry.inputs["numerator"][0], entry.inputs["numerator"][1],
                                             entry.inputs["denominator"][0], entry.inputs["denominator"][1]))
                counts["ratio"] += 1
        lane_text += lane_lines(number, lanes, pulses, difference, tag)
        vector_text += vector_lines(number, vectors, pulses, tag)
        counts["lane"] += len(lanes)
        counts["vector"] += len(vectors)
        counts["gates"] += 1
        number += 1

    # direct lane and vector passes, each set as one more gate
    for name, engine in direct_lane(rng):
        attach_differences(engine.trace, engine.difference)
        records = [(entry.step, lane_record(entry, engine.pulses)) for entry in engine.trace]
        lane_text += lane_lines(number, records, engine.pulses, engine.difference, int(rng.integers(0, 16)))
        counts["lane"] += len(records)
        number += 1
    for name, engine in direct_vector(rng):
        records = []
        for entry in engine.trace:
            x_re, x_im = entry.extra.get("x", (engine.x_re, engine.x_im))
            records.append((entry.step, vector_record(entry, x_re, x_im, engine.pulses)))
        for mask in (np.zeros(sp.POINTS, bool), np.ones(sp.POINTS, bool), rng.random(sp.POINTS) < 0.1):
            for slot in ("P", "C", "X"):
                entry = spectral_ops.Pass(91, "vector", "PEAK", dict(a=slot, mask=mask), None,
                                          dict(before=engine.slots, options={}))
                records.append((91, vector_record(entry, engine.x_re, engine.x_im, engine.pulses)))
        vector_text += vector_lines(number, records, engine.pulses, int(rng.integers(0, 16)))
        counts["vector"] += len(records)
        number += 1
    for case in direct_ratio(rng):
        ratio_text.append(ratio_line(*case))
        counts["ratio"] += 1

    (folder / "lane.txt").write_text("\n".join(lane_text + ["end"]) + "\n")
    (folder / "vector.txt").write_text("\n".join(vector_text + ["end"]) + "\n")
    (folder / "ratio.txt").write_text("\n".join(ratio_text + ["end"]) + "\n")
    print(f"{counts['gates']} gates, {counts['lane']} lane passes, {counts['vector']} vector passes, "
          f"{counts['ratio']} ratios in {folder}")


if __name__ == "__main__":
    main()
