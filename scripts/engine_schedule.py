#!/usr/bin/env python3
# ============================================================================
# engine_schedule.py : cycle schedule of the spectral block engine
# ============================================================================

import argparse
import json
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from rsp import metrics, spectral, spectral_ops, weather          # noqa: E402
from rsp.weather import Clutter, Weather                           # noqa: E402

# ============================================================================
# Unit timing and assumed figures
# ============================================================================

SLOT_CYCLES   = 2240
HANDOFF_CYCLE = 2136
LATENCY_SLOTS = 7
PASS_CYCLES   = 64
TAKE_CYCLES   = 65              # next pass taken after the last read
READ_HOLD     = 66              # bank read port held from the cycle after the take
WRITE_DELAY   = 109
LANE_DONE     = 5               # done 6 cycles after the last write
VECTOR_DELAY  = 28
VECTOR_DONE   = 96
RATIO_CYCLES  = 26
ISSUE_DELAY   = 13              # done to the dependent take, 11 to 14 on the sequencer
GATE_END      = 72              # last gate buffer address of a window pass, after its take

# decision tasks, longest chains of the decision unit
ROW_SCAN      = 72
BAND_PART     = 220
BAND_EXTRA    = 11
PROBE_TASK    = 288
FINAL_TASK    = 105

BANKS = {"S1": 0, "S2": 1, "F1": 2, "F2": 3, "TA": 4, "TB": 5, "C": 6, "R": 7, "P": 8, "Q": 9, "X": 10}
WINDOW_STEPS = {1, 2, 6, 7}
PROBE_STEPS = {3, 4, 5}

# Steps that wait until every earlier step of their context is complete.
# The others wait only for the slots they read.
BARRIER_STEPS = {5, 6, 10, 11, 12, 14, 15, 16, 18, 19, 20, 27, 29, 32, 33, 34, 35, 36, 37}

LANE_STEPS = {3, 4, 8, 9, 12, 13, 16, 17, 20, 21, 23, 24, 25, 26, 31, 33, 35, 37}
VECTOR_STEPS = {1, 2, 6, 7, 22, 28, 29, 30}
DECIDE_STEPS = {5: "PROBE", 10: "TRIP_A", 14: "TRIP_B", 18: "BAND_A"}

# ============================================================================
# Gates and their traces
# ============================================================================

# name, band, trip 1, trip 2, setting changes
SCENES = [
    ("clutter 50 dB", "X", [Weather(-60, velocity=4.2, width=1.0), Clutter(-10)], [], {}),
    ("second trip", "C", [Weather(-50, velocity=5.0, width=0.5)], [Weather(-53, velocity=-4.0, width=0.5)], {}),
    ("clutter, second trip", "X", [Weather(-60, velocity=5.0, width=0.5), Clutter(-10)],
     [Weather(-25, velocity=-3.0, width=0.5)], {}),
    ("weather 1 m/s", "X", [Weather(-40, velocity=3.0, width=1.0)], [], {}),
    ("weather 2 m/s", "X", [Weather(-40, velocity=2.0, width=2.0)], [], {}),
    ("trip 2 clutter", "X", [], [Weather(-45, velocity=-2.0, width=0.5), Clutter(-25)], {"notch_mode": 2}),
    ("noise only", "C", [], [], {}),
]
WINDOWS = [("auto", {}), ("Hamming", {"window_force": 2}), ("Blackman", {"window_force": 3})]
PULSES = [16, 32, 64]


class Counter:
    """Decision work between two records of the engine trace."""

    NAMES = ("band_decide", "coherence_log2")

    def __init__(self):
        self.events = []
        self.saved = {}

    def __enter__(self):
        for name in self.NAMES:
            original = getattr(spectral, name)
            self.saved[name] = original
            setattr(spectral, name, self.wrap(name, original))
        original_record = spectral_ops.Engine.record
        self.saved["record"] = original_record
        events = self.events

        def record(engine, *args, **kwargs):
            entry = original_record(engine, *args, **kwargs)
            events.append(("record", entry))
            return entry
        spectral_ops.Engine.record = record
        return self

    def __exit__(self, *exc):
        for name in self.NAMES:
            setattr(spectral, name, self.saved[name])
        spectral_ops.Engine.record = self.saved["record"]

    def wrap(self, name, original):
        events = self.events

        def counted(*args, **kwargs):
            events.append((name, None))
            return original(*args, **kwargs)
        return counted


def decision_cycles(kind, calls):
    """Cycles of a decision task from the band decisions the decision unit makes for it.

    A notched trip A needs the coherence of trip B, which the unit forms with
    a band decision of B.
    """
    bands = calls.get("band_decide", 0)
    if kind == "PROBE":
        return PROBE_TASK
    if kind == "TRIP_A" and calls.get("coherence_log2", 0):
        bands += 1
    if kind in ("TRIP_A", "TRIP_B", "BAND_A"):
        return ROW_SCAN + BAND_PART * bands + BAND_EXTRA + (2 if kind == "BAND_A" else 0)
    raise ValueError(kind)


def op(step, unit, kind, reads=(), write=None, cycles=0, waits=None, after_ratio=False, **extra):
    ports = [BANKS[r] for r in reads if r]
    return dict(step=step, unit=unit, kind=kind, reads=ports, write=BANKS[write] if write else None, cycles=cycles,
                barrier=step in BARRIER_STEPS, waits=ports if waits is None else [BANKS[w] for w in waits],
                after_ratio=after_ratio, **extra)


def programme(trace, events):
    """Passes of one gate in issue order, with the steps the trace leaves out."""
    calls = {}
    work = {}
    for name, entry in events:
        if name == "record":
            work[id(entry)] = calls
            calls = {}
        else:
            calls[name] = calls.get(name, 0) + 1

    ops = []
    zero_ta = False
    for entry in trace:
        step, unit, kind = entry.step, entry.unit, entry.kind
        inputs = entry.inputs
        if unit == "lane":
            if step not in LANE_STEPS:
                raise ValueError(f"lane pass at step {step}")
            if step in (12, 16, 20, 35):
                source = inputs["a"]
                ops.append(op(step - 1, "vector", "PEAK", reads=[source]))
            if step == 33:
                zero_ta = not any(o["step"] == 31 for o in ops)
                ops.append(op(32, "decide", "FINAL", cycles=FINAL_TASK))
            if step == 37:
                ops.append(op(36, "decide", "FINAL", cycles=FINAL_TASK))
            reads = [inputs["a"], inputs["b"]]
            if step == 26:
                reads.append("P")
            if step == 33 and zero_ta:
                reads = [inputs["a"]]
            ops.append(op(step, "lane", kind, reads=reads, write=inputs["write"],
                          final=step in (33, 37)))
        elif unit == "vector":
            if step not in VECTOR_STEPS:
                raise ValueError(f"vector pass at step {step}")
            reads = [] if kind == "WINDOW" else [inputs.get("a"), inputs.get("b")]
            # the update of step 30 waits for beta, not for the update of step 28
            ops.append(op(step, "vector", kind, reads=reads, write=inputs["write"], after_ratio=step == 30))
        elif unit == "ratio":
            if step not in (27, 30):
                raise ValueError(f"ratio at step {step}")
            ops.append(op(step, "ratio", "RATIO", cycles=RATIO_CYCLES, waits=["R"] if step == 30 else None))
        elif unit == "decide":
            if DECIDE_STEPS.get(step) != kind:
                raise ValueError(f"decision {kind} at step {step}")
            ops.append(op(step, "decide", kind, cycles=decision_cycles(kind, work[id(entry)])))
        else:
            raise ValueError(f"unit {unit}")
    # The residual is updated before the solution, so beta is formed while
    # the solution's update runs.
    for index in range(len(ops) - 1):
        if ops[index]["step"] == 28 and ops[index + 1]["step"] == 29:
            ops[index], ops[index + 1] = ops[index + 1], ops[index]
    steps = [o["step"] for o in ops]
    for must in (1, 2, 3, 4, 5, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 32, 33, 34, 35, 36, 37):
        if must not in steps:
            raise ValueError(f"step {must} missing from the programme")
    return ops


def draw_traces(gates_per_case, seed):
    """Programmes of real gates over every scene, dwell length and window."""
    cases = []
    index = 0
    for scene_name, band, trip1, trip2, changes in SCENES:
        for pulses in PULSES:
            for window_name, window_change in WINDOWS:
                index += 1
                scn = metrics.scenario(band, trip1, trip2, gates_per_case, pulses=pulses)
                dwell = weather.dwell(np.random.default_rng(seed + index), scn)
                settings = metrics.settings_for(band, **changes, **window_change)
                for gate in range(gates_per_case):
                    x_re, x_im = dwell["i"][:, :, gate], dwell["q"][:, :, gate]
                    with Counter() as counter:
                        out, trace = spectral_ops.process_gate_ops(x_re, x_im, dwell["phase_difference"],
                                                                   settings)
                    ops = programme(trace, counter.events)
                    lanes = sum(1 for o in ops if o["unit"] == "lane")
                    if lanes != out.executed:
                        raise ValueError("lane passes of the programme differ from process_gate")
                    cases.append(dict(scene=scene_name, pulses=pulses, window=out.window, force=window_name,
                                      iterations=out.iterations, ops=ops))
    return cases


# ============================================================================
# Schedule
# ============================================================================

class Port:
    """Reservations of one bank port, as cycle intervals."""

    def __init__(self):
        self.taken = []

    def free(self, start, end):
        return all(end <= s or start >= e for s, e in self.taken)

    def hold(self, start, end):
        self.taken.append((start, end))

    def prune(self, now):
        self.taken = [(s, e) for s, e in self.taken if e > now]


def windows_of(o, t):
    """Read and write intervals of a pass issued at cycle t."""
    reads = [(bank, t + 1, t + 1 + READ_HOLD) for bank in o["reads"]]
    if o["unit"] == "lane" and o["step"] == 26:
        # the lane reads P for its dot product with its output
        reads[-1] = (BANKS["P"], t + WRITE_DELAY - 8, t + WRITE_DELAY + 56)
    writes = []
    if o["write"] is not None:
        delay = WRITE_DELAY if o["unit"] == "lane" else VECTOR_DELAY
        writes.append((o["write"], t + delay, t + delay + PASS_CYCLES))
    return reads, writes


def cycles_of(o):
    """Unit occupancy and completion after issue."""
    if o["unit"] == "lane":
        return TAKE_CYCLES, WRITE_DELAY + PASS_CYCLES + LANE_DONE
    if o["unit"] == "vector":
        return TAKE_CYCLES, VECTOR_DONE
    return o["cycles"], o["cycles"]


class Context:
    def __init__(self, number, gate, case, start):
        self.number = number
        self.gate = gate
        self.case = case
        self.start = start
        self.ops = [dict(o) for o in case["ops"]]
        self.next = 0
        self.pending = {}                # bank: done cycle of the pass that writes it
        self.readers = {}                # bank: read end of the last reader
        self.last_done = 0
        self.last_issue = start
        self.ratio_done = 0
        self.window_end = 0


def simulate(sequence, contexts, probe_priority=False):
    """Runs the gates of `sequence` (cases) one slot apart; returns per-gate records."""
    units = {"vector": 0, "lane": 0, "ratio": 0, "decide": 0}
    busy = {name: 0 for name in units}
    waits = {name: 0 for name in units}
    blocked = {name: 0 for name in units}
    lane_writes = [-10 ** 9] * len(BANKS)
    read_ports = [Port() for _ in BANKS]
    write_ports = [Port() for _ in BANKS]
    free = list(range(contexts))
    active = []
    records = []
    hazards = 0
    next_gate = 0
    t = 0
    end_of_starts = len(sequence) * SLOT_CYCLES

    def ready_at(ctx, o):
        """Earliest cycle at which the next step of ctx may issue, from its own context."""
        if o["barrier"]:
            return ctx.last_done + ISSUE_DELAY
        waits = [ctx.pending[b] + ISSUE_DELAY for b in o["waits"] if b in ctx.pending]
        if o["after_ratio"]:
            waits.append(ctx.ratio_done + ISSUE_DELAY)
        return max(waits + [0])

    while next_gate < len(sequence) or active:
        # gate start
        if next_gate < len(sequence) and t == next_gate * SLOT_CYCLES:
            record = dict(gate=next_gate, case=sequence[next_gate], start=t)
            if free:
                ctx = Context(free.pop(0), next_gate, sequence[next_gate], t)
                active.append(ctx)
                ctx.record = record
                record["ops"] = ctx.ops
            else:
                record.update(overrun=True)
            records.append(record)
            next_gate += 1

        # retire completed contexts
        for ctx in list(active):
            if ctx.next == len(ctx.ops) and ctx.last_done <= t:
                ctx.record.update(done=ctx.last_done, window_end=ctx.window_end, overrun=False)
                active.remove(ctx)
                free.append(ctx.number)
                free.sort()

        for port in read_ports + write_ports:
            port.prune(t)

        # issue, oldest gate first per unit, window passes ahead of any vector pass
        wake = []
        for unit in units:
            if units[unit] > t:
                wake.append(units[unit])
                continue
            candidates = []
            for ctx in active:
                if ctx.next >= len(ctx.ops):
                    continue
                o = ctx.ops[ctx.next]
                if o["unit"] != unit:
                    continue
                ready = ready_at(ctx, o)
                if ready > t:
                    wake.append(ready)
                    continue
                first = 0 if o["step"] in WINDOW_STEPS or (probe_priority and o["step"] in PROBE_STEPS) else 1
                candidates.append((first, ctx.gate, ctx, o))
            candidates.sort(key=lambda c: c[:2])
            # the chosen step waits for its banks and holds the unit meanwhile
            for _, _, ctx, o in candidates[:1]:
                reads, writes = windows_of(o, t)
                # A vector write waits for every lane pass that writes its bank and was
                # taken in the last WRITE_DELAY + 64 cycles, a bound that one counter per bank keeps.
                held = unit == "vector" and any(lane_writes[b] > t - (WRITE_DELAY + 64) for b, _, _ in writes)
                if held or not all(read_ports[b].free(s, e) for b, s, e in reads) or \
                        not all(write_ports[b].free(s, e) for b, s, e in writes):
                    wake.append(t + 1)
                    blocked[unit] += 1
                    continue
                for b, s, e in reads:
                    read_ports[b].hold(s, e)
                for b, s, e in writes:
                    write_ports[b].hold(s, e)
                    if unit == "lane":
                        lane_writes[b] = t
                    # a slot written before an earlier reader of this context is through
                    if ctx.readers.get(b, 0) > s:
                        hazards += 1
                for b, s, e in reads:
                    ctx.readers[b] = max(ctx.readers.get(b, 0), e)
                occupy, complete = cycles_of(o)
                units[unit] = t + occupy
                busy[unit] += occupy
                o["issue"] = t
                waits[unit] += t - max(ready_at(ctx, o), ctx.last_issue)
                ctx.last_issue = t
                o["done"] = t + complete
                ctx.last_done = max(ctx.last_done, t + complete)
                if o["write"] is not None:
                    ctx.pending[o["write"]] = t + complete
                if unit == "ratio":
                    ctx.ratio_done = t + complete
                if o["step"] in WINDOW_STEPS:
                    ctx.window_end = max(ctx.window_end, t + GATE_END)
                ctx.next += 1
                wake.append(units[unit])

        # next event
        for ctx in active:
            if ctx.next == len(ctx.ops):
                wake.append(ctx.last_done)
        if next_gate < len(sequence):
            wake.append(next_gate * SLOT_CYCLES)
        later = [w for w in wake if w > t]
        if not later:
            if not active and next_gate >= len(sequence):
                break
            later = [t + 1]
        t = min(later)

    span = max(t, end_of_starts)
    utilization = {unit: busy[unit] / span for unit in busy}
    started = max(1, sum(1 for r in records if not r.get("overrun")))
    utilization.update({"wait_" + unit: waits[unit] / started for unit in waits})
    utilization.update({"blocked_" + unit: blocked[unit] / started for unit in blocked})
    return records, utilization, hazards


# ============================================================================
# Report
# ============================================================================

def summarize(records, utilization, hazards):
    latency = []
    missed = 0
    window_missed = 0
    overruns = 0
    for r in records:
        if r.get("overrun"):
            overruns += 1
            continue
        slots = (r["done"] - r["start"]) / SLOT_CYCLES
        latency.append(slots)
        if r["done"] > r["start"] + (LATENCY_SLOTS - 1) * SLOT_CYCLES + HANDOFF_CYCLE:
            missed += 1
        if r["window_end"] > r["start"] + SLOT_CYCLES:
            window_missed += 1
    latency = np.array(latency) if latency else np.array([np.inf])
    return dict(gates=len(records), overruns=overruns, missed=missed, window_missed=window_missed,
                hazards=hazards, latency_max=float(latency.max()),
                latency_999=float(np.percentile(latency, 99.9)), latency_mean=float(latency.mean()),
                utilization=utilization)


def alone(case):
    """Latency of one gate with the engine to itself."""
    records, _, _ = simulate([case], 1)
    return (records[0]["done"] - records[0]["start"])


def main():
    global SLOT_CYCLES, HANDOFF_CYCLE, LATENCY_SLOTS, WRITE_DELAY, ISSUE_DELAY, ROW_SCAN, BAND_PART, BAND_EXTRA, PROBE_TASK
    global FINAL_TASK
    parser = argparse.ArgumentParser(description="cycle schedule of the spectral block engine")
    parser.add_argument("--gates-per-case", type=int, default=6)
    parser.add_argument("--gates", type=int, default=2400)
    parser.add_argument("--worst", type=int, default=400, help="worst gates back to back")
    parser.add_argument("--contexts", type=int, nargs="+", default=[6, 7, 8])
    parser.add_argument("--require", type=int, default=7, help="contexts that must meet every deadline")
    parser.add_argument("--seed", type=int, default=300)
    parser.add_argument("--slot", type=int, default=SLOT_CYCLES)
    parser.add_argument("--latency-slots", type=int, default=LATENCY_SLOTS)
    parser.add_argument("--write-delay", type=int, default=WRITE_DELAY)
    parser.add_argument("--issue-delay", type=int, default=ISSUE_DELAY)
    parser.add_argument("--decision-scale", type=float, default=1.0, help="factor on the decision estimates")
    parser.add_argument("--oldest-first", action="store_true", help="steps 3 to 5 in age order like the rest")
    parser.add_argument("--json", type=pathlib.Path)
    args = parser.parse_args()

    HANDOFF_CYCLE = HANDOFF_CYCLE - (SLOT_CYCLES - args.slot)
    SLOT_CYCLES = args.slot
    LATENCY_SLOTS = args.latency_slots
    WRITE_DELAY = args.write_delay
    ISSUE_DELAY = args.issue_delay
    ROW_SCAN, BAND_PART, BAND_EXTRA, PROBE_TASK, FINAL_TASK = (
        round(args.decision_scale * value) for value in (ROW_SCAN, BAND_PART, BAND_EXTRA, PROBE_TASK, FINAL_TASK))

    if args.require not in args.contexts:
        print(f"FAIL {args.require} contexts required but not simulated")
        return 1

    began = time.time()
    cases = draw_traces(args.gates_per_case, args.seed)
    print(f"traces {len(cases)} gates from {len(SCENES)} scenes x {len(PULSES)} lengths x {len(WINDOWS)} "
          f"windows in {time.time() - began:.0f} s")

    for case in cases:
        case["alone"] = alone(case)
        case["lanes"] = sum(1 for o in case["ops"] if o["unit"] == "lane")
        case["vectors"] = sum(1 for o in case["ops"] if o["unit"] == "vector")
    kinds = {}
    for case in cases:
        key = (case["scene"], case["window"])
        kinds.setdefault(key, []).append(case)
    print("\nkind                               window    gates lane vector alone (cycles, max)")
    for (scene, window), group in sorted(kinds.items()):
        print(f"  {scene:32s} {window:9s} {len(group):5d} {max(c['lanes'] for c in group):4d} "
              f"{max(c['vectors'] for c in group):6d} {max(c['alone'] for c in group):6d}")
    tasks = {}
    for case in cases:
        for o in case["ops"]:
            if o["unit"] == "decide":
                tasks.setdefault(o["kind"], []).append(o["cycles"])
    print("\ndecision task cycles: " +
          ", ".join(f"{k} {min(v)}-{max(v)}" for k, v in sorted(tasks.items())))

    rng = np.random.default_rng(args.seed)
    mix = [cases[i] for i in rng.integers(0, len(cases), args.gates)]
    ranked = sorted(cases, key=lambda c: (c["alone"], c["lanes"]), reverse=True)
    worst_pool = ranked[:max(4, len(ranked) // 20)]
    worst = [worst_pool[i] for i in rng.integers(0, len(worst_pool), args.worst)]
    sequences = {"mix": mix, "worst": worst, "mix then worst": mix[:args.gates // 2] + worst + mix[args.gates // 2:]}

    results = []
    print(f"\nslot {SLOT_CYCLES}, hand-off {HANDOFF_CYCLE}, deadline {(LATENCY_SLOTS - 1) * SLOT_CYCLES + HANDOFF_CYCLE}"
          " cycles after start")
    print("contexts sequence        gates overrun late window  max    99.9%  mean   lane   vector ratio  decide")
    failed = False
    for contexts in args.contexts:
        for name, sequence in sequences.items():
            records, utilization, hazards = simulate(sequence, contexts, not args.oldest_first)
            s = summarize(records, utilization, hazards)
            s.update(contexts=contexts, sequence=name)
            results.append(s)
            u = s["utilization"]
            print(f"{contexts:8d} {name:15s} {s['gates']:5d} {s['overruns']:7d} {s['missed']:4d} "
                  f"{s['window_missed']:6d} {s['latency_max']:6.2f} {s['latency_999']:6.2f} "
                  f"{s['latency_mean']:6.2f} {u['lane']:6.1%} {u['vector']:6.1%} {u['ratio']:6.1%} "
                  f"{u['decide']:6.1%}")
            if s["hazards"]:
                print(f"FAIL {s['hazards']} slots written before an earlier reader was through")
                failed = True
            if contexts == args.require and (s["overruns"] or s["missed"] or s["window_missed"]):
                failed = True
    if args.json:
        args.json.write_text(json.dumps(results, indent=1))
    print(f"\nrun time {time.time() - began:.0f} s")
    if failed:
        print(f"FAIL {args.require} contexts miss a deadline, a window slot or a start")
        return 1
    print(f"PASS {args.require} contexts meet every deadline and window slot")
    return 0


if __name__ == "__main__":
    sys.exit(main())
