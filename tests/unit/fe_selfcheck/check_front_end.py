#!/usr/bin/env python3
# ============================================================================
# check_front_end.py : whole front end against a model case, stimulus replay
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
FRONT_END = ["rsp_fe_pkg.sv", "rsp_mult.sv", "rsp_sincos.sv", "rsp_nco.sv", "rsp_mixer.sv", "rsp_lowpass.sv",
             "rsp_matched_filter.sv", "rsp_ddc.sv", "rsp_cordic.sv", "rsp_burst_analyzer.sv",
             "rsp_afc.sv", "rsp_recoherence.sv", "rsp_front_end.sv"]
TABLES = ROOT / "rtl" / "tables"
GATE_DELAY = 9601
SETTINGS_FIELDS = [("prt", 20), ("gate_count_m1", 11), ("decimation", 5), ("dwell_length_m1", 6),
                   ("range_zero", 16), ("burst_start", 12), ("burst_length", 8), ("burst_threshold", 16),
                   ("nco_increment", 32), ("afc_enable", 1), ("afc_shift", 4), ("mf_bank", 1),
                   ("mf_half_taps", 8)]


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def unpack_settings(word):
    fields = {}
    for name, width in reversed(SETTINGS_FIELDS):
        fields[name] = word & ((1 << width) - 1)
        word >>= width
    return fields


def build_stimulus(case, faults, reset=None):
    """Stimulus lines and the number of lines before sample 0."""
    adc = [read_hex(case / f"adc_{name}.hex") for name in "hvb"]
    control = read_hex(case / "control.hex")
    settings = read_hex(case / "settings.hex")
    pedestal = read_hex(case / "pedestal.hex")
    lines = []

    def line(rst=0, h=0, v=0, b=0, good=7, trig=0, ds=0, sett=0, az=0, el=0, cw=0, cf=0, ca=0, cd=0):
        lines.append(f"{rst:x} {h & 0x3FFF:x} {v & 0x3FFF:x} {b & 0x3FFF:x} {good:x} {trig:x} {ds:x} "
                     f"{sett:035x} {az:x} {el:x} {cw:x} {cf:x} {ca:x} {cd & 0x3FFFF:x}")

    # Reset, coefficient set into both banks, then the reset that starts the case
    for _ in range(80):
        line(rst=1)
    first = unpack_settings(settings[0])
    taps = read_hex(TABLES / f"fe_mf_d{first['decimation']}.hex")[:first["mf_half_taps"]]
    for address, value in enumerate(taps):
        line(cw=1, cf=1, ca=address, cd=value)
        line()
    for _ in range(4):
        line(rst=1)
    preamble = len(lines)

    dwell, pulse = -1, -1
    current = 0
    for t in range(len(control)):
        trig = control[t] & 1
        ds = control[t] >> 1 & 1
        if ds:
            dwell += 1
            current = settings[dwell]
        az = el = 0
        if trig:
            pulse += 1
            az, el = pedestal[pulse] >> 16, pedestal[pulse] & 0xFFFF
        good = 0 if t in faults else 7
        in_reset = int(reset is not None and reset[0] <= t < reset[0] + reset[1])
        line(rst=in_reset, h=adc[0][t], v=adc[1][t], b=adc[2][t], good=good, trig=trig, ds=ds, sett=current, az=az, el=el)
    for _ in range(200):
        line(sett=current)
    return "\n".join(lines) + "\n", preamble


def model_words(case, faults, reset=None):
    """Model stream with converter faults, less the words that a cut removes.

    With reset = (start, length) the sample domain is reset in mid-traffic,
    and the model restarts at the first dwell start after the reset.
    """
    sys.path.insert(0, str(ROOT / "model"))
    from rsp import frontend

    adc = [read_hex(case / f"adc_{name}.hex") for name in "hvb"]
    control = read_hex(case / "control.hex")
    pedestal = read_hex(case / "pedestal.hex")
    if reset is None:
        return stream(frontend, case, adc, control, pedestal, read_hex(case / "settings.hex"), faults, 0,
                      with_cycles=True)
    start, length = reset
    end = start + length
    words = [(w, c) for w, c in stream(frontend, case, adc, control, pedestal, read_hex(case / "settings.hex"),
                                       faults, 0, with_cycles=True) if c < start]
    starts = [t for t, v in enumerate(control) if v == 3]
    kept = [t for t in starts if t >= end]
    if not kept:
        return words
    dwell = starts.index(kept[0])
    pulses_before = sum(1 for t, v in enumerate(control) if v & 1 and t < kept[0])
    words += stream(frontend, case, [a[end:] for a in adc], control[end:], pedestal[pulses_before:],
                    read_hex(case / "settings.hex")[dwell:], {f - end for f in faults if f >= end}, end,
                    with_cycles=True)
    return words


def planned_cycles(case):
    """Port cycle of every word of a case without faults, from its triggers and settings."""
    control = read_hex(case / "control.hex")
    settings = [unpack_settings(w) for w in read_hex(case / "settings.hex")]
    cycles, dwell, in_force = [], -1, None
    for t, value in enumerate(control):
        if value == 3:
            dwell += 1
            in_force = settings[dwell]
        if value & 1 and in_force is not None:
            base = t + in_force["range_zero"] + 4 * in_force["decimation"] + GATE_DELAY
            cycles += [base - 4 + k for k in range(4)]
            cycles += [base + 4 * in_force["decimation"] * g + k
                       for g in range(in_force["gate_count_m1"] + 1) for k in range(4)]
    return cycles


def stream(frontend, case, adc, control, pedestal, settings_words, faults, offset, with_cycles=False):
    dwells = []
    for word in settings_words:
        fields = unpack_settings(word)
        if fields["burst_start"] >= 2048:
            fields["burst_start"] -= 4096
        fields["afc_enable"] = bool(fields["afc_enable"])
        dwells.append(frontend.SampleSettings(**fields))
    codes = [[(v + 8192) & 0x3FFF if v < 8192 else v - 8192 for v in channel] for channel in adc]
    length = len(control)
    good = [[t not in faults for t in range(length)]] * 3
    first = control.index(3)
    result = frontend.FrontEnd().run(codes, dwells, first, azimuth=[p >> 16 for p in pedestal],
                                     elevation=[p & 0xFFFF for p in pedestal], good=good)
    words = []
    position = 0
    for record, settings in zip(result.pulses, [d for d in dwells for _ in range(d.pulses)]):
        base = record.trigger + settings.range_zero + 4 * settings.decimation + GATE_DELAY
        header_time = base - 5
        count = 4 + 4 * settings.gates
        cycles = [base - 4 + k for k in range(4)]
        cycles += [base + 4 * settings.decimation * g + k for g in range(settings.gates) for k in range(4)]
        cut = min([c for c in faults if c > header_time] + [1 << 40])
        for word, cycle in zip(result.words[position:position + count], cycles):
            if cycle <= cut + 1:
                words.append((int(word), cycle + offset) if with_cycles else int(word))
        position += count
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", nargs="?", default="d10_afc")
    parser.add_argument("--fault", type=int, action="append", default=[],
                        help="sample with every converter fault flag set, checked against the model")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases" / "fe"), help="folder of the cases")
    parser.add_argument("--dump", action="store_true", help="also write internal low-pass, gate and burst lines")
    parser.add_argument("--icarus", action="store_true", help="four-state run in Icarus")
    parser.add_argument("--reset", default="", help="START:LENGTH of a reset in mid-traffic")
    parser.add_argument("--plant", default="", help="sed expression applied to a copy of the RTL")
    args = parser.parse_args()
    case = Path(args.cases) / args.case
    work = ROOT / "build" / "rtl-fe" / f"fe_{args.case}"
    work.mkdir(parents=True, exist_ok=True)
    faults = set(args.fault)
    reset = tuple(int(v) for v in args.reset.split(":")) if args.reset else None
    text, preamble = build_stimulus(case, faults, reset)
    (work / "stimulus.txt").write_text(text)

    sources = [ROOT / "rtl" / "front_end" / name for name in FRONT_END]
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
    defines = {"SINE_FILE": TABLES / "fe_qsin.hex", "LOWPASS_FILE": TABLES / "fe_lowpass.hex",
               "ATAN_FILE": TABLES / "fe_cordic_atan.hex", "STIMULUS": work / "stimulus.txt",
               "RESPONSE": work / "response.txt"}
    flags = ["+define+DUMP_INTERNAL"] if args.dump else []
    files = [str(ROOT / "rtl" / "common" / "rsp_pkg.sv")] + [str(s) for s in sources] \
        + [str(Path(__file__).parent / "tb_fe_front_end.sv")]
    if args.icarus:
        # Four-state run: an unknown value on the stream shows as a mismatch
        binary = work / "tb_fe_front_end.vvp"
        subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "tb_fe_front_end"]
                       + [f"-D{k}=\"{v}\"" for k, v in defines.items()] + files, check=True)
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    else:
        subprocess.run(["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--assert",
                        "--top-module", "tb_fe_front_end", "-Mdir", str(work / "obj"), "-O2"]
                       + [f"+define+{k}=\"{v}\"" for k, v in defines.items()] + flags + files,
                       check=True, stdout=subprocess.DEVNULL)
        run = subprocess.run([str(work / "obj" / "Vtb_fe_front_end")], capture_output=True, text=True)
    if run.returncode != 0 or "Error" in run.stdout + run.stderr or "ERROR" in run.stdout + run.stderr:
        print((run.stdout + run.stderr)[-2000:])
        return 1

    # A word present in the first reset cycle is dropped by the receiver,
    # which is reset in the same cycle; no later word may appear in reset.
    got = []
    for text in (work / "response.txt").read_text().splitlines():
        kind, *fields = text.split()
        if kind == "W":
            cycle = int(fields[0]) - preamble
            if reset and reset[0] <= cycle < reset[0] + reset[1]:
                if cycle > reset[0]:
                    print(f"word at cycle {cycle} inside the reset")
                    return 1
                continue
            if not all(c in "0123456789abcdef" for c in fields[1]):
                print(f"unknown bits in word at cycle {cycle}: {fields[1]}")
                return 1
            got.append((cycle, int(fields[1], 16)))
    if faults or reset:
        want = model_words(case, faults, reset)
    else:
        want = list(zip(read_hex(case / "rc_words.hex"), planned_cycles(case)))
    errors = late = 0
    for index, ((expected, expected_cycle), (cycle, word)) in enumerate(zip(want, got)):
        if word != expected:
            errors += 1
            if errors <= 10:
                print(f"word {index} at cycle {cycle}: {word:010x}, expected {expected:010x}")
        if cycle != expected_cycle:
            late += 1
            if late <= 5:
                print(f"word {index} left at cycle {cycle}, expected {expected_cycle}")
    errors += late
    if len(got) != len(want):
        errors += 1
        print(f"{len(got)} words, expected {len(want)}")
    if not got or not want:
        errors += 1
        print("no words to compare")
    print(f"case {args.case}: {min(len(got), len(want))} words compared, errors {errors}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
