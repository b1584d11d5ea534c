#!/usr/bin/env python3
# ============================================================================
# fourstate.py : four-state Icarus run of each image after reset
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
BUILD = os.path.join(ROOT, "build", "release", "fourstate")
ECP5 = netlist_smoke.ECP5


def sources(image):
    common = ["rtl/common/rsp_pkg.sv", "rtl/shell/eth_crc_pkg.sv"]
    shell = [f for f in sorted(glob.glob("rtl/shell/*.sv", root_dir=ROOT)) if f not in common]
    if image == "g":
        return common + shell + ["rtl/top/rsp_top_g.sv"]
    front_end = ["rtl/front_end/rsp_fe_pkg.sv"] + [f for f in sorted(glob.glob("rtl/front_end/*.sv", root_dir=ROOT))
                                                   if not f.endswith("rsp_fe_pkg.sv")]
    core = sorted(glob.glob("rtl/core_s/*.sv", root_dir=ROOT))
    return common + front_end + shell + core + ["rtl/top/rsp_top_s.sv"]


def direct_compile(image, top, log):
    """Icarus on the RTL as written; returns the constructs it rejects."""
    binary = os.path.join(BUILD, f"{image}_direct.vvp")
    command = (["iverilog", "-g2012", "-DRELEASE_FOURSTATE", f"-DRELEASE_TOP={top}", "-s", "tb_release",
                "-o", binary, "-Itests/models", "-y", "tests/models", "-Y", ".sv"] + sources(image) +
               ["tests/models/adc_lvds_model.sv", "tests/models/zbt_sram_model.sv",
                "tests/models/ssi_encoder_model.sv", "tests/release/tb_release.sv"])
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log.write(result.stdout + result.stderr)
    findings = []
    for line in (result.stdout + result.stderr).splitlines():
        found = re.match(r"^(rtl/\S+?):(\d+): (?:(error|sorry): )?(.*)$", line)
        if found and "sensitive to all bits" not in found.group(4):
            findings.append(f"{found.group(1)}:{found.group(2)}: {found.group(4)}")
    if result.returncode != 0 and not findings:
        findings.append("Icarus stopped without naming an RTL line")
    return findings


def elaborate(image, top, log):
    """The RTL through the yosys SystemVerilog frontend, flattened, without mapping."""
    design = os.path.join(BUILD, f"{image}_elaborated.json")
    verilog = os.path.join(BUILD, f"{image}_elaborated.v")
    # SYNTHESIS is defined because yosys cannot elaborate the $error checks
    # that the RTL keeps under ifndef SYNTHESIS. The multipliers are then
    # MULT18X18D cells, simulated with the model of this folder.
    script = (f"read_slang -D SYNTHESIS --empty-blackboxes -v {ECP5}/cells_bb.v --top {top} "
              f"{' '.join(sources(image))}; "
              f"hierarchy -top {top}; proc; flatten; bwmuxmap; opt_clean; write_json {design}")
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    yosys_log = os.path.join(BUILD, f"{image}_yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", yosys_log, "-p", script], cwd=ROOT, env=environment,
                            stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line.strip() for line in open(yosys_log) if "error:" in line][:3]
        return None, "yosys could not elaborate the RTL: " + (" | ".join(errors) or "see " + yosys_log)
    problem = netlist_smoke.write_netlist(design, verilog, log, allow_internal=True)
    return (None, problem) if problem else (verilog, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("images", nargs="*", default=["g", "s"])
    parser.add_argument("--plant-x", action="store_true", help="force an unknown on trigger 1 after reset")
    parser.add_argument("--limit", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)

    failures = []
    for image in args.images:
        top = netlist_smoke.IMAGES[image]["top"]
        start = time.time()
        if image == "s" and not os.path.exists(os.path.join(ROOT, "rtl/core_s/rsp_core_s.sv")):
            print(f"FAIL fourstate {image}: cannot run, rtl/core_s/rsp_core_s.sv is missing")
            failures.append(image)
            continue
        log_path = os.path.join(BUILD, f"{image}.log")
        with open(log_path, "w") as log:
            findings = direct_compile(image, top, log)
            verilog, problem = elaborate(image, top, log)
        if findings:
            print(f"note: Icarus 13 does not accept {top} as written ({len(findings)} lines); "
                  f"the run uses the yosys elaboration instead:")
            for finding in findings[:40]:
                print(f"  {finding}")
        if problem:
            print(f"FAIL fourstate {image}: {problem}")
            failures.append(image)
            continue
        binary = os.path.join(BUILD, f"{image}.vvp")
        image_settings = netlist_smoke.IMAGES[image]
        command = ["iverilog", "-g2012", "-DRELEASE_FOURSTATE", f"-DRELEASE_TOP={top}",
                   f"-Ptb_release.IMAGE_LETTER={image_settings['letter']}",
                   f"-Ptb_release.EXPECT_SERIES={image_settings['series']}", "-s", "tb_release", "-o", binary,
                   "-Itests/models", "-y", "tests/models", "-Y", ".sv", "tests/models/adc_lvds_model.sv",
                   "tests/models/zbt_sram_model.sv", "tests/models/ssi_encoder_model.sv",
                   "tests/release/MULT18X18D.v", "tests/release/tbuf.v", verilog, "tests/release/tb_release.sv"]
        with open(log_path, "a") as log:
            compiled = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if compiled.returncode != 0:
            print(f"FAIL fourstate {image}: the elaborated image does not compile, see "
                  f"{os.path.relpath(log_path, ROOT)}")
            failures.append(image)
            continue
        run = ["vvp", "-n", binary] + (["+plant_x"] if args.plant_x else [])
        returncode, output = netlist_smoke.simulate(run, log_path, args.limit)
        counts = re.findall(r"^(\d+) passed, (\d+) failed$", output, re.M)
        elapsed = time.time() - start
        if returncode is None:
            print(f"FAIL fourstate {image}: time-out after {args.limit} s")
            failures.append(image)
        elif not counts or returncode != 0 or int(counts[-1][1]) != 0 or int(counts[-1][0]) == 0:
            print(f"FAIL fourstate {image} after {elapsed:.0f} s, log {os.path.relpath(log_path, ROOT)}")
            failures.append(image)
        else:
            print(f"fourstate {image}: PASS in {elapsed:.0f} s")

    print(f"fourstate: {'PASS' if not failures else 'FAIL ' + ' '.join(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
