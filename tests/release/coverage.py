#!/usr/bin/env python3
# ============================================================================
# coverage.py : RTL line coverage over the Verilator testbenches
# ============================================================================

import argparse
import concurrent.futures
import glob
import importlib.util
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "release", "coverage")


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, os.path.join(ROOT, path))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


verif = load("run_verif", "tests/run_verif.py")
shell_units = load("run_shell_units", "tests/unit/shell/run_shell_units.py")

CORE_S_MISSING = not os.path.exists(os.path.join(ROOT, "rtl/core_s/rsp_core_s.sv"))
FLAGS = ([flag if flag != "0" else "4" for flag in verif.VERILATOR_FLAGS] +
         ["--coverage-line", "tests/release/coverage.vlt"])
IMAGE_SOURCES = ["rtl/common/rsp_pkg.sv", "rtl/shell/eth_crc_pkg.sv", "rtl/shell/*.sv"]


def benches():
    """Every unit and top-level testbench, with the shell run and the pin-level image run."""
    chosen = [dict(bench) for bench in verif.TESTBENCHES if bench["group"] in ("unit", "top")]
    bench, files, plusargs = shell_units.TESTS["shell"]
    chosen.append(dict(name="shell", top=bench, args=plusargs, flags=["-DRSP_MISSING_ETH_PORT"],
                       sources=["rtl/shell/lint.vlt"] + [os.path.join("rtl/shell", f) for f in files] +
                       [f"tests/unit/shell/{bench}.sv"]))
    # Core S self-checks, written for Icarus, built here with Verilator
    vectors = "build/release/coverage/vectors"
    for name, result, args in (("fft64", "fft64", [f"+vectors={vectors}"]),
                               ("primitives", "primitives", [f"+vectors={vectors}"]),
                               ("moments", "moments", [f"+vectors={vectors}"]),
                               ("input", "intake", ["+ppm=999000", "+gates=200", "+dwells=3"])):
        chosen.append(dict(name=f"s_{name}", top=f"tb_s_{name}", args=args, pass_line=f"PASS {result}",
                           vectors=vectors,
                           sources=["rtl/core_s/*.sv", f"tests/unit/s_selfcheck/tb_s_{name}.sv"]))
    chosen.append(dict(name="release_g", top="tb_release", limit=900,
                       sources=IMAGE_SOURCES + ["rtl/top/rsp_top_g.sv", "tests/models/adc_lvds_model.sv",
                                                "tests/models/zbt_sram_model.sv",
                                                "tests/models/ssi_encoder_model.sv",
                                                "tests/release/tb_release.sv"]))
    return chosen


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            raise FileNotFoundError(pattern)
        files += [os.path.relpath(f, ROOT) for f in found if os.path.relpath(f, ROOT) not in files]
    return files


def run(bench):
    name = bench["name"]
    objects = os.path.join(BUILD, "obj", bench.get("build", name) + "_" + name)
    data = os.path.join(BUILD, f"{name}.dat")
    log_path = os.path.join(BUILD, f"{name}.log")
    os.makedirs(objects, exist_ok=True)
    if os.path.exists(data):
        os.remove(data)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            sources = expand(verif.COMMON + bench["sources"])
        except FileNotFoundError as missing:
            return name, False, f"not built, missing {missing}", start
        # A testbench whose unit is not written yet cannot pass, so it is not run
        absent = [path for path in bench.get("missing", {}) if not os.path.exists(os.path.join(ROOT, path))]
        if absent:
            log.write(f"cannot run, missing {' '.join(absent)}\n")
            return name, False, f"cannot run, missing {' '.join(absent)}", start
        command = (["verilator"] + FLAGS + bench.get("flags", []) +
                   ["--Mdir", objects, "--top-module", bench["top"], "-o", "tb"] + sources)
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return name, False, "not built, Verilator failed", start
        if "prepare" in bench:
            if subprocess.run(bench["prepare"], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
                return name, False, "case generator failed", start
        log.flush()
        try:
            result = subprocess.run([os.path.join(objects, "tb")] + bench.get("args", []) +
                                    [f"+verilator+coverage+file+{data}"], cwd=ROOT, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=bench.get("limit", 600))
        except subprocess.TimeoutExpired:
            return name, False, "time-out", start
        log.write(result.stdout)
    output = result.stdout
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", output, re.M)
    pass_line = bench.get("pass_line", f"PASS {bench['top']}")
    shell_pass = re.search(rf"^{pass_line}\b", output, re.M) and "FAIL" not in output
    if counts:
        passed, failed = int(counts[-1][0]), int(counts[-1][1])
        ok = result.returncode == 0 and failed == 0 and passed > 0
        summary = f"{passed} passed, {failed} failed"
    else:
        ok = result.returncode == 0 and bool(shell_pass)
        summary = "PASS line" if ok else f"no result line, exit {result.returncode}"
    if ok and not os.path.exists(data):
        ok, summary = False, "no coverage data written"
    return name, ok, summary, start


def census():
    """Every coverage point of the RTL at count zero, so files no testbench reaches still count.

    A file that stops the census build (a unit still being written) is left
    out and named, and the run fails for it.
    """
    objects = os.path.join(BUILD, "obj", "census")
    os.makedirs(objects, exist_ok=True)
    packages = ["rtl/common/rsp_pkg.sv", "rtl/shell/eth_crc_pkg.sv", "rtl/front_end/rsp_fe_pkg.sv"]
    others = [f for f in expand(["rtl/*/*.sv"]) if f not in packages]
    left_out = []
    raw = os.path.join(BUILD, "census_raw.dat")
    if os.path.exists(raw):
        os.remove(raw)
    for attempt in range(6):
        defines = ["-DRSP_MISSING_CORE_S"] if "rtl/core_s/rsp_core_s.sv" in left_out or CORE_S_MISSING else []
        command = (["verilator"] + FLAGS + defines + ["-Wno-MULTITOP", "-Wno-ZERODLY", "--Mdir", objects,
                   "-o", "census"] + packages + [f for f in others if f not in left_out] +
                   ["tests/release/census_stop.sv"])
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        with open(os.path.join(BUILD, "census.log"), "a" if attempt else "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode == 0:
            break
        failing = sorted({m for m in re.findall(r"%Error[^:]*: (rtl/[^:]+\.sv):", result.stderr)
                          if m not in left_out})
        if not failing:
            return None, left_out
        left_out += failing
    else:
        return None, left_out
    subprocess.run([os.path.join(objects, "census"), f"+verilator+coverage+file+{raw}"], cwd=ROOT,
                   capture_output=True, timeout=120)
    if not os.path.exists(raw):
        return None, left_out
    zero = os.path.join(BUILD, "census.dat")
    with open(raw) as source, open(zero, "w") as target:
        for line in source:
            target.write(re.sub(r" \d+$", " 0", line) if line.startswith("C ") else line)
    return zero, left_out


def line_table(info):
    files, current = {}, None
    for line in open(info):
        if line.startswith("SF:"):
            current = os.path.relpath(os.path.join(ROOT, line[3:].strip()), ROOT)
            files.setdefault(current, {})
        elif line.startswith("DA:") and current:
            number, count = line[3:].strip().split(",")[:2]
            files[current][int(number)] = max(files[current].get(int(number), 0), int(count))
    return {f: lines for f, lines in files.items() if f.startswith("rtl/")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threshold", type=float, default=90.0)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--report", help="append the table to this Markdown file")
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)

    chosen = [b for b in benches() if not args.only or b["name"] in args.only]
    problems = []
    if CORE_S_MISSING:
        problems.append("rtl/core_s/rsp_core_s.sv is missing: the top-level testbench cannot run")
    start = time.time()
    zero, left_out = census()
    if zero is None:
        problems.append("the census of coverage points did not build or run; the total is not valid")
    for path in left_out:
        problems.append(f"{path} stops the census build; its lines are not in the total")

    # Vectors for the core S self-checks, drawn once before any of them runs
    for vectors in sorted({b["vectors"] for b in chosen if "vectors" in b}):
        for generator in ("gen_vectors", "gen_refit_vectors", "gen_moments_vectors"):
            made = subprocess.run([sys.executable, f"tests/unit/s_selfcheck/{generator}.py", vectors], cwd=ROOT,
                                  stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
            if made.returncode != 0:
                problems.append(f"{generator}.py failed, the core S self-checks have no vectors")

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, ok, summary, started in pool.map(run, chosen):
            print(f"{'PASS' if ok else 'FAIL'} {name:24s} {time.time() - started:7.1f} s  {summary}")
            results.append((name, ok))
            if not ok:
                problems.append(f"testbench {name} did not pass ({summary}); its lines are not counted")

    data = [os.path.join(BUILD, f"{name}.dat") for name, ok in results if ok]
    info = os.path.join(BUILD, "merged.info")
    if os.path.exists(info):
        os.remove(info)
    merge = ["verilator_coverage", "--write-info", info] + ([zero] if zero else []) + data
    subprocess.run(merge, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    subprocess.run(["verilator_coverage", "--annotate", os.path.join(BUILD, "annotated"), "--annotate-all"] +
                   ([zero] if zero else []) + data, cwd=ROOT, stdout=subprocess.DEVNULL,
                   stderr=subprocess.STDOUT)
    if not os.path.exists(info):
        print("FAIL verilator_coverage wrote no line table")
        return 1

    table = line_table(info)
    rows, total_lines, total_hit = [], 0, 0
    for path in sorted(table):
        lines = len(table[path])
        hit = sum(1 for count in table[path].values() if count > 0)
        total_lines += lines
        total_hit += hit
        rows.append((path, lines, hit, 100.0 * hit / lines if lines else 100.0))
    total = 100.0 * total_hit / total_lines if total_lines else 0.0

    rtl_files = expand(["rtl/*/*.sv"])
    pointless = [f for f in rtl_files if f not in table]
    print(f"\n{'File':44s} {'Lines':>6s} {'Hit':>6s} {'Cover':>7s}")
    for path, lines, hit, percent in rows:
        print(f"{path:44s} {lines:6d} {hit:6d} {percent:6.1f}%")
    print(f"{'Total':44s} {total_lines:6d} {total_hit:6d} {total:6.1f}%")
    if pointless:
        print(f"Files without line coverage points: {' '.join(pointless)}")
    below = [row for row in rows if row[3] < args.threshold]
    if below:
        print(f"\nFiles below {args.threshold:.0f}%:")
        for path, lines, hit, percent in below:
            print(f"  {path:42s} {percent:6.1f}%  ({lines - hit} lines not reached)")
    if total < args.threshold:
        problems.append(f"total line coverage {total:.1f}% is below {args.threshold:.0f}%")

    if args.report:
        with open(args.report, "w") as report:
            report.write("| File | Lines | Hit | Coverage |\n|---|---:|---:|---:|\n")
            for path, lines, hit, percent in rows:
                report.write(f"| {path} | {lines} | {hit} | {percent:.1f}% |\n")
            report.write(f"| Total | {total_lines} | {total_hit} | {total:.1f}% |\n")

    print(f"\ncoverage: {total:.1f}% of {total_lines} RTL lines in {time.time() - start:.0f} s")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"coverage: {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
