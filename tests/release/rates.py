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
    parser.add_argument("--chain-only", action="store_true", help="skip the image run")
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
    failures = []
    returncode, output = netlist_smoke.simulate([os.path.join(BUILD, "chain", "tb")] + args.plusargs,
                                                log_path, args.limit)
    if not passed(returncode, output):
        failures.append(f"chain run, log {os.path.relpath(log_path, ROOT)}")
    print(f"rates: chain run {'FAIL' if failures else 'PASS'} after {time.time() - start:.0f} s")
    if args.chain_only:
        return finish(failures)

    # The variant S image at its pins. While its core does not build, the
    # image runs with the core tied off, which forms no products and never
    # reads the SRAM, and the target fails for the products.
    image_start = time.time()
    image_log = os.path.join(BUILD, "image.log")
    image_sources = (["rtl/common/rsp_pkg.sv", "rtl/shell/eth_crc_pkg.sv", "rtl/front_end/rsp_fe_pkg.sv"] +
                     [f for f in sorted(glob.glob("rtl/*/*.sv", root_dir=ROOT))
                      if f not in ("rtl/common/rsp_pkg.sv", "rtl/shell/eth_crc_pkg.sv",
                                   "rtl/front_end/rsp_fe_pkg.sv", "rtl/top/rsp_top_g.sv")] +
                     ["tests/models/adc_lvds_model.sv", "tests/models/zbt_sram_model.sv",
                      "tests/models/ssi_encoder_model.sv", "tests/release/tb_release.sv"])

    def build_image(core, log):
        command = (["verilator", "--binary", "--timing", "-j", "4", "--quiet", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY", "-Wno-ZERODLY",
                    "-DRELEASE_RATE", "-DRELEASE_TOP=rsp_top_s", "-GIMAGE_LETTER=8'h53", "-GEXPECT_SERIES=1",
                    f"-GEXPECT_PRODUCTS={1 if core else 0}"] + ([] if core else ["-DRSP_MISSING_CORE_S"]) +
                   ["-Itests/models", "-y", "tests/models", "-CFLAGS", "-O2", "--Mdir",
                    os.path.join(BUILD, "image"), "--top-module", "tb_release", "-o", "tb"] + image_sources)
        return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode == 0

    with open(image_log, "w") as log:
        core = os.path.exists(os.path.join(ROOT, "rtl/core_s/rsp_core_s.sv")) and build_image(True, log)
        if not core:
            failures.append("products and image-level SRAM reads not measured: the core is missing or does "
                            f"not build (first errors in {os.path.relpath(image_log, ROOT)})")
            log.write("\n--- image with the core tied off (RSP_MISSING_CORE_S)\n")
            log.flush()
        built = core or build_image(False, log)
    if not built:
        failures.append(f"image run does not build, log {os.path.relpath(image_log, ROOT)}")
    else:
        returncode, output = netlist_smoke.simulate([os.path.join(BUILD, "image", "tb")], image_log, args.limit)
        if not passed(returncode, output):
            failures.append(f"image run{'' if core else ' with the core tied off'}, "
                            f"log {os.path.relpath(image_log, ROOT)}")
    print(f"rates: image run{'' if core else ' with the core tied off'} finished after "
          f"{time.time() - image_start:.0f} s")
    return finish(failures)


def passed(returncode, output):
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", output, re.M)
    return (returncode == 0 and bool(counts) and int(counts[-1][1]) == 0 and int(counts[-1][0]) > 0)


def finish(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"rates: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
