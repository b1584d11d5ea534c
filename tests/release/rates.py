#!/usr/bin/env python3
# ============================================================================
# rates.py : full-size rate run of the processing chain
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_smoke  # noqa: E402

ROOT = netlist_smoke.ROOT
BUILD = os.path.join(ROOT, "build", "release", "rates")

SOURCES = ["rtl/common/rsp_pkg.sv", "rtl/shell/eth_crc_pkg.sv", "rtl/front_end/rsp_fe_pkg.sv",
           "rtl/shell/timing_generator.sv", "rtl/shell/shell_sync.sv", "rtl/shell/shell_reset_sync.sv",
           "rtl/shell/sram_ctrl.sv"]
PATTERNS = ["rtl/front_end/*.sv", "rtl/shell/fifo_*.sv", "rtl/shell/ct_*.sv", "rtl/shell/eth_*.sv",
            "rtl/shell/host_*.sv", "rtl/shell/fmt_*.sv"]
MODELS = ["tests/models/zbt_sram_model.sv", "tests/models/sram_board.sv", "tests/release/tb_rate_chain.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plusargs", nargs="*", help="passed to the testbench, e.g. +decimation=11")
    parser.add_argument("--limit", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    log_path = os.path.join(BUILD, "chain.log")
    start = time.time()

    files = list(SOURCES)
    for pattern in PATTERNS:
        found = sorted(os.path.relpath(f, ROOT) for f in glob.glob(os.path.join(ROOT, pattern)))
        files += [f for f in found if f not in files]
    missing = [f for f in files + MODELS if not os.path.exists(os.path.join(ROOT, f))]
    if missing:
        print(f"FAIL rates: missing {' '.join(missing)}")
        return 1
    command = ["verilator", "--binary", "--timing", "-j", "4", "--quiet", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY", "-Wno-ZERODLY",
               "-Itests/models", "-CFLAGS", "-O2", "--Mdir", os.path.join(BUILD, "chain"),
               "--top-module", "tb_rate_chain", "-o", "tb"] + files + MODELS
    with open(log_path, "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL rates: the chain testbench does not build, see {os.path.relpath(log_path, ROOT)}")
            return 1
    returncode, output = netlist_smoke.simulate([os.path.join(BUILD, "chain", "tb")] + args.plusargs,
                                                log_path, args.limit)
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", output, re.M)
    elapsed = time.time() - start
    if returncode is None:
        print(f"FAIL rates: time-out after {args.limit} s")
        return 1
    if not counts or returncode != 0 or int(counts[-1][1]) != 0 or int(counts[-1][0]) == 0:
        print(f"rates: FAIL after {elapsed:.0f} s, log {os.path.relpath(log_path, ROOT)}")
        return 1
    print(f"rates: PASS in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
