#!/usr/bin/env python3
# ============================================================================
# gen_core_vectors.py : corner-turn dwells and product records for the core
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rsp import metrics, moments, spectral, weather  # noqa: E402
from rsp.weather import Clutter, Scenario, Weather  # noqa: E402

KIND_HEADER, KIND_SAMPLE, KIND_END = 0, 1, 2
STREAM_ORDER = (0, 2, 1, 3)
DECIMATION = 10
PRT = 100_000

# pulses, gates, trip-1 echoes, trip-2 echoes, header faults, dwell-end invalid
DWELLS = [
    (64, 8, [Weather(-60, velocity=4.2, width=1.0, zdr_db=1.0), Clutter(-10)], [], {}, 0),
    (16, 8, [Weather(-45, velocity=3.5, width=1.0), Clutter(-25)], [Weather(-50, velocity=-5.0, width=1.0)],
     {"trip2_invalid": [0]}, 0),
    (64, 8, [Weather(-60, velocity=5.0, width=0.5), Clutter(-30)], [Weather(-25, velocity=-3.0, width=0.5)],
     {"overrange": [37]}, 1),
    (16, 8, [Weather(-40, velocity=-2.0, width=2.0)], [], {}, 0),
    (64, 8, [Weather(-50, velocity=5.0, width=0.5)], [Weather(-53, velocity=-4.0, width=0.5)], {}, 0),
    (64, 6, [Weather(-55, velocity=-6.0, width=1.0), Clutter(-20)], [], {"trip1_invalid": [12]}, 0),
    (16, 6, [], [], {}, 0),
]

# Dwells 0 and 2 start on an empty pipeline, and the spectral unit writes the
# loads of their first gate while an earlier hand-off, which moves no gate,
# reads them. The engine's finish depends on the data, so other echoes or
# another seed can miss that cycle.
HANDOFF_DWELLS = [
    (32, 4, [Weather(-45, velocity=3.5, width=1.0)], [Weather(-30, velocity=-5.0, width=1.0)], {}, 0),
    (64, 8, [Weather(-55, velocity=-6.0, width=1.0), Clutter(-20)], [], {}, 0),
    (16, 4, [Weather(-45, velocity=3.5, width=1.0)], [Weather(-30, velocity=-5.0, width=1.0)], {}, 0),
]

# dwells, seed, reset point (dwell, gates sent)
SCENARIOS = {
    "mixed":   (DWELLS, 41, (4, 5)),
    "handoff": (HANDOFF_DWELLS, 1, (1, 5)),
}


def hexw(value, width):
    return f"{int(value) & ((1 << width) - 1):0{(width + 3) // 4}x}"


def header_words(number, pulse, pulses, gates, difference, phase, faults):
    trip1 = pulse not in faults.get("trip1_invalid", [])
    trip2 = trip1 and pulse not in faults.get("trip2_invalid", [])
    overrange = pulse in faults.get("overrange", [])
    word0 = (number & 0xFFFF) << 20 | pulse << 14 | (pulses - 1) << 8 | DECIMATION << 3
    word1 = (gates - 1) << 25 | PRT << 5 | int(trip1) << 4 | int(trip2) << 3 | 1 << 2 | int(overrange)
    word2 = (phase & 0xFFFF) << 20 | (difference & 0xFFFF) << 4
    word3 = (pulse * 97 + number) & 0xFFFFFFFFF
    return [word0, word1, word2, word3], (trip1, trip2, overrange)


def write_vectors(out, dwells, seed, reset):
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(seed)
    settings = metrics.settings_for("X")

    stream, expected, plan = [], [], []
    for number, (pulses, gates, trip1, trip2, faults, invalid) in enumerate(dwells):
        scenario = Scenario(band="X", gates=gates, pulses=pulses, trip1=trip1, trip2=trip2)
        dwell = weather.dwell(rng, scenario)
        difference = np.asarray(dwell["phase_difference"], np.int64)
        start = len(stream)

        valid = [True, True, False]
        for pulse in range(pulses):
            words, (ok1, ok2, over) = header_words(number, pulse, pulses, gates, int(difference[pulse]),
                                                   int(dwell["codes"][pulse]), faults)
            valid = [valid[0] and ok1, valid[1] and ok2, valid[2] or over]
            for index, word in enumerate(words):
                stream.append((KIND_HEADER, 0, index, pulse, word))
        flags = moments.header_flags(*valid)

        gate_lines = []
        for gate in range(gates):
            x_re, x_im = dwell["i"][:, :, gate], dwell["q"][:, :, gate]
            gate_lines.append(len(stream))
            for code in STREAM_ORDER:
                for pulse in range(pulses):
                    word = (int(x_re[code, pulse]) & 0x3FFFF) << 18 | (int(x_im[code, pulse]) & 0x3FFFF)
                    stream.append((KIND_SAMPLE, gate, code, pulse, word))
            output = spectral.process_gate(x_re, x_im, difference, settings)
            fields = moments.products(output, settings, flags)
            for trip in range(2):
                record = 0
                for index, value in enumerate(fields[trip]):
                    record |= (int(value) & 0xFFFF) << (16 * index)
                last = int(trip == 1 and gate == gates - 1)
                expected.append(f"{number} {gate} {trip} {last} {hexw(record, 128)}")
        stream.append((KIND_END, 0, 0, 0, invalid))
        reset_line = gate_lines[reset[1]] if number == reset[0] else 0
        plan.append(f"{number} {start} {len(stream)} {pulses} {gates} {invalid} {reset_line}")

    title = "// generated by tests/unit/core_s/gen_core_vectors.py, do not edit"
    with open(out / "core_stream.txt", "w") as handle:
        handle.write(title + "\n")
        for kind, gate, code, pulse, word in stream:
            handle.write(f"{kind:x} {gate:03x} {code:x} {pulse:02x} {hexw(word, 36)}\n")
    with open(out / "core_records.txt", "w") as handle:
        handle.write(title + "\n" + "\n".join(expected) + "\n")
    with open(out / "core_plan.txt", "w") as handle:
        handle.write(title + "\n" + "\n".join(plan) + "\n")
    with open(out / "core_registers.txt", "w") as handle:
        handle.write(title + "\n" + "\n".join(hexw(word, 32) for word in settings.words()) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write whole-core vectors")
    parser.add_argument("out", type=Path)
    parser.add_argument("--scenario", choices=sorted(SCENARIOS), default="mixed")
    parser.add_argument("--seed", type=int)
    args = parser.parse_args()
    dwells, seed, reset = SCENARIOS[args.scenario]
    write_vectors(args.out, dwells, seed if args.seed is None else args.seed, reset)
    return 0


if __name__ == "__main__":
    sys.exit(main())
