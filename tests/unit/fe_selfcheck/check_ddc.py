#!/usr/bin/env python3
# ============================================================================
# check_ddc.py : one down-converter against the reference, stimulus replay
# ============================================================================

import argparse
import random
import subprocess
import sys
from pathlib import Path

import fe_reference as ref

ROOT = Path(__file__).resolve().parents[3]
SOURCES = ["rsp_fe_pkg.sv", "rsp_mult.sv", "rsp_sincos.sv", "rsp_nco.sv", "rsp_mixer.sv",
           "rsp_lowpass.sv", "rsp_matched_filter.sv", "rsp_ddc.sv"]

LP_OUT = 36


# ============================================================================
# Scenario
# ============================================================================

def build_scenario(seed):
    rng = random.Random(seed)
    lp_file = ref.lowpass_taps(0.22)
    lp_alt = ref.lowpass_taps(0.17)
    dwells = [
        dict(bank=1, lp=lp_alt, mf=ref.gaussian_half(21, 7.0), dec=10, rz=300, gates=40, prt=2201, pulses=3, inc=0x1234_5679),
        dict(bank=0, lp=lp_file, mf=ref.gaussian_half(80, 30.0), dec=10, rz=700, gates=30, prt=2203, pulses=2, inc=0xF000_0003),
        dict(bank=1, lp=lp_alt, mf=ref.gaussian_half(248, 80.0), dec=31, rz=1930, gates=10, prt=3431, pulses=2, inc=0x0A00_0000),
    ]
    rows = []

    def row(**kw):
        base = dict(rst=0, sample=0, load=0, inc=0, trig=0, rz=0, dec=10, half=1, gates=0, bank=0,
                    cw=0, cf=0, ca=0, cd=0)
        base.update(kw)
        rows.append(base)

    state = dict(rz=0, dec=10, half=1, gates=0, bank=0, inc=0)

    def coef_writes(dwell):
        writes = [(0, k, v) for k, v in enumerate(dwell["lp"])]
        writes += [(1, k, v) for k, v in enumerate(dwell["mf"])]
        return writes

    for _ in range(80):
        row(rst=1)
    pending = coef_writes(dwells[0])
    t = 0
    for index, dwell in enumerate(dwells):
        for pulse in range(dwell["pulses"]):
            for cycle in range(dwell["prt"] if pulse or index else 600):
                kw = dict(state)
                if pending:
                    filt, address, value = pending.pop(0)
                    kw.update(cw=1, cf=filt, ca=address, cd=value)
                if cycle == 0 and (pulse or index):
                    pass
                row(**kw)
            if pulse == 0 and index == 0:
                pass
            state.update(rz=dwell["rz"], dec=dwell["dec"], half=len(dwell["mf"]),
                         gates=dwell["gates"] - 1, bank=dwell["bank"], inc=dwell["inc"])
            trigger_row = dict(state, trig=1, load=1 if pulse == 0 else 0)
            row(**trigger_row)
            if pulse == 0 and index + 1 < len(dwells):
                pending = coef_writes(dwells[index + 1])
    for _ in range(4000):
        row(**state)

    # Samples: a tone with noise and a stretch at full scale
    phase = 0.0
    for t, r in enumerate(rows):
        phase += 0.137
        value = int(7000 * __import__("math").cos(phase)) + rng.randint(-900, 900)
        if 5200 < t < 5400:
            value = -8192 if t % 2 else 8191
        r["sample"] = max(-8192, min(8191, value))
    return rows


# ============================================================================
# Reference
# ============================================================================

def reference(rows):
    n = len(rows)
    phase = [0] * (n + 1)
    step = 0
    for t, r in enumerate(rows):
        if r["rst"]:
            phase[t + 1] = 0
            step = 0
            continue
        if r["load"]:
            step = r["inc"]
        phase[t + 1] = (phase[t] + step) & ref.MASK32
    mix_i, mix_q = [0] * n, [0] * n
    for t, r in enumerate(rows):
        mix_i[t], mix_q[t] = ref.mix(r["sample"], phase[t])
    return phase, mix_i, mix_q


def bank_contents(rows, lp_init):
    """Coefficients of the bank in use, per cycle of a trigger."""
    banks = {0: dict(lp=list(lp_init), mf={}), 1: dict(lp=list(lp_init), mf={})}
    in_use = 0
    snapshots = {}
    for t, r in enumerate(rows):
        if r["rst"]:
            in_use = 0
        if r["trig"]:
            in_use = r["bank"]
            snapshots[t] = (list(banks[in_use]["lp"]), dict(banks[in_use]["mf"]))
        if r["cw"] and not r["rst"]:
            target = banks[1 - r["bank"]]
            if r["cf"] == 0:
                target["lp"][r["ca"]] = r["cd"]
            else:
                target["mf"][r["ca"]] = r["cd"]
    return snapshots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(ROOT / "build" / "rtl-fe" / "ddc"))
    parser.add_argument("--plant", default="", help="sed expression applied to a copy of the RTL")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    lp_init = ref.lowpass_taps(0.22)
    ref.write_hex(work / "qsin.hex", ref.QSIN)
    ref.write_hex(work / "lowpass.hex", lp_init)
    rows = build_scenario(args.seed)
    with open(work / "stimulus.txt", "w") as handle:
        for r in rows:
            handle.write(" ".join(str(r[k]) for k in ("rst", "sample", "load", "inc", "trig", "rz", "dec",
                                                     "half", "gates", "bank", "cw", "cf", "ca", "cd")) + "\n")

    sources = [ROOT / "rtl" / "front_end" / name for name in SOURCES]
    if args.plant:
        planted = work / "planted"
        planted.mkdir(exist_ok=True)
        copies = []
        for source in sources:
            copy = planted / source.name
            copy.write_text(source.read_text())
            copies.append(copy)
        subprocess.run(["sed", "-i", args.plant] + [str(c) for c in copies], check=True)
        sources = copies
    defines = [f"+define+SINE_FILE=\"{work / 'qsin.hex'}\"", f"+define+LOWPASS_FILE=\"{work / 'lowpass.hex'}\"",
               f"+define+STIMULUS=\"{work / 'stimulus.txt'}\"", f"+define+RESPONSE=\"{work / 'response.txt'}\""]
    build = ["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_fe_ddc",
             "-Mdir", str(work / "obj"), "-O2"] + defines + [str(s) for s in sources] + [str(Path(__file__).parent / "tb_fe_ddc.sv")]
    subprocess.run(build, check=True, stdout=subprocess.DEVNULL)
    subprocess.run([str(work / "obj" / "Vtb_fe_ddc")], check=True, stdout=subprocess.DEVNULL)

    phase, mix_i, mix_q = reference(rows)
    snapshots = bank_contents(rows, lp_init)
    triggers = sorted(snapshots)
    errors = 0
    checked = dict(phase=0, lp=0, gate=0)
    gates = []
    lp_by_end = {}
    for line in open(work / "response.txt"):
        kind, *fields = line.split()
        fields = [int(f) for f in fields]
        if kind == "P":
            cycle, value = fields
            t = cycle - 2
            if 12 <= t < len(rows) and value != phase[t]:
                errors += 1
                if errors < 10:
                    print(f"phase mismatch at sample {t}: {value:#x} != {phase[t]:#x}")
            checked["phase"] += 1
        elif kind == "L":
            cycle, lp_i, lp_q = fields
            lp_by_end[cycle - LP_OUT] = (lp_i, lp_q)
        elif kind == "G":
            gates.append(fields)

    # Low-pass outputs between triggers, with the bank of the last trigger
    for end, value in lp_by_end.items():
        previous = [t for t in triggers if t - 12 <= end]
        if not previous or end < 200 or any(abs(end - t) < 24 for t in triggers):
            continue
        lp_half = snapshots[previous[-1]][0]
        expected = ref.lowpass(mix_i, mix_q, end, lp_half)
        checked["lp"] += 1
        if expected != value:
            errors += 1
            if errors < 10:
                print(f"low-pass mismatch ending at sample {end}: {value} != {expected}")

    # Gates of every pulse
    expected_gates = []
    for t in triggers:
        r = rows[t]
        lp_half, mf = snapshots[t]
        coef = [mf.get(k, 0) for k in range(r["half"])]
        origin = t + r["rz"]
        dec = r["dec"]

        def u(m):
            end = origin + 4 * m + 3
            li, lq = ref.lowpass(mix_i, mix_q, end, lp_half)
            return ref.halve(li), ref.halve(lq)

        span = range(dec - 2 * len(coef), dec * (r["gates"] + 1))
        cache = {m: u(m) for m in span}
        u_i = {m: v[0] for m, v in cache.items()}
        u_q = {m: v[1] for m, v in cache.items()}
        for g in range(r["gates"] + 1):
            expected_gates.append((g,) + ref.matched(u_i, u_q, dec * g + dec - 1, coef))
    if len(gates) != len(expected_gates):
        errors += 1
        print(f"gate count {len(gates)} != {len(expected_gates)}")
    for got, want in zip(gates, expected_gates):
        checked["gate"] += 1
        if tuple(got[1:]) != want:
            errors += 1
            if errors < 40:
                print(f"gate mismatch at cycle {got[0]}: {got[1:]} != {want}")
    print(f"checked {checked}, errors {errors}")
    if checked["lp"] == 0 or checked["gate"] == 0 or checked["phase"] == 0:
        print("nothing checked")
        return 1
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
