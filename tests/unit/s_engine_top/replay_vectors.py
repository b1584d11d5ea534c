#!/usr/bin/env python3
# ============================================================================
# replay_vectors.py : engine top vectors read back against process_gate
# ============================================================================

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from rsp import spectral as sp  # noqa: E402

NOISE_TOP = (1 << 48) - 1


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def mask_of(word):
    return np.array([(word >> k) & 1 for k in range(sp.POINTS)], bool)


def replay(path):
    """Rebuild every gate's inputs from the vector text alone and compare its expected values."""
    failures = []
    gates = 0
    dwells = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        return ["no end line"], 0
    index = 0
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        if not fields or fields[0].startswith("#") or fields[0] == "end":
            continue
        if fields[0] == "dwell":
            number, pulses, bank = int(fields[1]), int(fields[2]), int(fields[3])
            header = [int(v, 16) for v in lines[index].split()[1:]]
            index += 1
            if len(header) != pulses or bank != number % 2:
                failures.append(f"dwell {number}: header of {len(header)} words, bank {bank}")
            dwells[number] = (pulses, np.array([h & 0xFFFF for h in header], np.int64))
            continue
        if fields[0] != "gate":
            failures.append(f"unexpected line {index}: {fields[0]}")
            continue
        number, dwell, tag, bank, header_bank = (int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4]),
                                                 int(fields[5]))
        pulses = int(fields[6], 16) + 1
        peaks = int(fields[7], 16)
        where = f"gate {number}"
        if (tag, bank, header_bank) != (number % 16, number % 2, dwell % 2) or pulses != dwells[dwell][0]:
            failures.append(f"{where}: tag, bank, header bank or length")
        settings = sp.BackendSettings.from_words([int(v, 16) for v in lines[index].split()[1:]] + [0] * 21)
        words = [int(v, 16) for v in lines[index + 1].split()[1:]]
        decide = [int(v, 16) for v in lines[index + 2].split()[1:]]
        finals = [lines[index + 3 + k].split() for k in range(128)]
        if lines[index + 3 + 128] != "close":
            failures.append(f"{where}: no close line")
        index += 3 + 128 + 1

        x_re = np.zeros((4, pulses), np.int64)
        x_im = np.zeros((4, pulses), np.int64)
        for position, stream in enumerate((0, 2, 1, 3)):
            for n in range(pulses):
                word = words[position * pulses + n]
                x_re[stream, n] = signed(word >> 18, 18)
                x_im[stream, n] = signed(word & 0x3FFFF, 18)
        for stream in range(4):
            peak = int(max(np.abs(x_re[stream]).max(), np.abs(x_im[stream]).max()))
            if (peaks >> (17 * stream)) & 0x1FFFF != peak:
                failures.append(f"{where}: peak of stream {stream}")
        gate = sp.process_gate(x_re, x_im, dwells[dwell][1], settings)
        trips = gate.trips
        want = [sp.WINDOW_CODE[gate.window], 0 if trips[0].first else 1]
        want += [int(sum(1 << int(k) for k in np.nonzero(m)[0])) for m in
                 (trips[0].notch, trips[1].notch, trips[0].band, trips[1].band, trips[0].region, trips[1].region)]
        want += [min(int(v), NOISE_TOP) for v in (*trips[0].noise_q2, *trips[1].noise_q2)]
        want += [trips[0].spectrum.exp & 0xFF, trips[1].spectrum.exp & 0xFF, gate.energy_q16, gate.lag_q16]
        names = ["window", "first", "notch_1", "notch_2", "band_1", "band_2", "region_1", "region_2", "noise_h_1",
                 "noise_v_1", "noise_h_2", "noise_v_2", "exponent_1", "exponent_2", "energy", "lag"]
        for name, ours, theirs in zip(names, decide, want):
            if ours != theirs:
                failures.append(f"{where}: {name} {ours:x}, process_gate {theirs:x}")
        for line in finals:
            trip, k = int(line[1]), int(line[2], 16)
            data, load_h, load_v = int(line[3], 16), int(line[4], 16), int(line[5], 16)
            spectrum = trips[trip].spectrum
            parts = [spectrum.re[0, k], spectrum.im[0, k], spectrum.re[1, k], spectrum.im[1, k]]
            for position, value in enumerate(parts):
                if signed((data >> (60 - 20 * position)) & 0xFFFFF, 20) != value:
                    failures.append(f"{where} trip {trip + 1} bin {k}: final field {position}")
            keep = trips[trip].region[k]
            for pol, load in enumerate((load_h, load_v)):
                power = 4 * (int(spectrum.re[pol, k]) ** 2 + int(spectrum.im[pol, k]) ** 2)
                expected = power if keep else min(int(trips[trip].noise_q2[pol]), NOISE_TOP)
                if load != expected:
                    failures.append(f"{where} trip {trip + 1} bin {k}: load {'hv'[pol]} {load:x}, expected {expected:x}")
        gates += 1
    return failures, gates


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: replay_vectors.py <engine_top.txt>")
    failures, gates = replay(sys.argv[1])
    for line in failures[:20]:
        print(f"FAIL {line}")
    if failures or gates == 0:
        print(f"FAIL replay: {len(failures)} differences in {gates} gates")
        return 1
    print(f"PASS replay: {gates} gates of the vectors equal process_gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
