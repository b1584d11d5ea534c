#!/usr/bin/env python3
# ============================================================================
# netlist_smoke.py : smoke test of a synthesized image netlist
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "release", "netlist")
ECP5 = "/usr/local/share/yosys/ecp5"

IMAGES = {
    "g": dict(top="rsp_top_g", letter="8'h47", series=0),
    "s": dict(top="rsp_top_s", letter="8'h53", series=1),
}

# Device cells that the yosys simulation library lacks, taken from the
# board models of the testbenches and from this folder
MODELLED = {"IDDRX1F": "tests/models/IDDRX1F.sv", "ODDRX1F": "tests/models/ODDRX1F.sv",
            "EHXPLLL": "tests/models/EHXPLLL.sv", "DELAYF": "tests/models/DELAYF.sv",
            "USRMCLK": "tests/models/USRMCLK.sv", "MULT18X18D": "tests/release/MULT18X18D.v",
            "DP16KD": "tests/release/DP16KD.v",
            "$_TBUF_": "tests/release/tbuf.v"}
LIBRARY_CELLS = {"LUT4", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21",
                 "TRELLIS_IO", "VLO", "VHI", "INV", "TRELLIS_COMB"}


def fail(message):
    print(f"FAIL {message}")
    print("0 passed, 1 failed")
    return 1


def declared_parameters(path):
    text = open(os.path.join(ROOT, path)).read()
    return set(re.findall(r"parameter\s+(?:\w+\s+)*?(\w+)\s*=", text))


def write_netlist(netlist, verilog, log, break_net=None, allow_internal=False):
    with open(netlist) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    module = tops[0] if tops else next(iter(design["modules"].values()))
    kinds = {}
    for cell in module["cells"].values():
        kinds.setdefault(cell["type"], set()).update(cell.get("parameters", {}))
    # Internal cells of an elaborated design are written as expressions
    unknown = sorted(k for k in kinds if k not in MODELLED and k not in LIBRARY_CELLS
                     and not (allow_internal and k.startswith("$")))
    if unknown:
        return f"cells without a simulation model: {' '.join(unknown)}"

    # Parameters that a behavioural model does not declare are dropped; they
    # are listed so that none that matters goes unnoticed.
    commands = [f"read_json {netlist}"]
    for kind, parameters in sorted(kinds.items()):
        if kind not in MODELLED or kind.startswith("$"):
            continue
        extra = sorted(parameters - declared_parameters(MODELLED[kind]))
        if extra:
            log.write(f"{kind}: parameters not in the model, dropped: {' '.join(extra)}\n")
            commands += [f"setparam -unset {parameter} t:{kind}" for parameter in extra]
    if break_net:
        commands.append(f"connect -unset {break_net}")
    commands.append(f"write_verilog -noattr {verilog}")
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], cwd=ROOT, env=environment,
                            stdout=log, stderr=subprocess.STDOUT)
    return None if result.returncode == 0 else "yosys could not write the netlist"


def simulate(command, log_path, limit):
    """Run a simulation with its output appended to the log as it comes."""
    with open(log_path, "a") as log:
        log.write("$ " + " ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        timer = threading.Timer(limit, process.kill)
        timer.start()
        output = []
        for line in process.stdout:
            output.append(line)
            log.write(line)
            log.flush()
            print(line, end="", flush=True)
        process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    return (None if timed_out else process.returncode), "".join(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image", choices=sorted(IMAGES))
    parser.add_argument("--netlist", help="JSON netlist, build/flow/<image>/<top>.json by default")
    parser.add_argument("--break-net", help="disconnect this net before simulation")
    parser.add_argument("--limit", type=int, default=3600)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    args = parser.parse_args()

    image = IMAGES[args.image]
    top = image["top"]
    netlist = args.netlist or os.path.join(ROOT, "build", "flow", args.image, f"{top}.json")
    name = args.image + ("_broken" if args.break_net else "")
    name += "_verilator" if args.simulator == "verilator" else ""
    os.makedirs(BUILD, exist_ok=True)
    verilog = os.path.join(BUILD, f"{name}.v")
    binary = os.path.join(BUILD, f"{name}.vvp")
    log_path = os.path.join(BUILD, f"{name}.log")
    if not os.path.isfile(netlist):
        return fail(f"no netlist {os.path.relpath(netlist, ROOT)}; run make synth-{args.image}")

    start = time.time()
    with open(log_path, "w") as log:
        problem = write_netlist(netlist, verilog, log, args.break_net)
        if problem:
            return fail(problem)
        # The yosys library is read from its two model files, because
        # cells_sim.v adds only an empty DP16KD. NO_INCLUDES leaves out the
        # flip-flop and I/O wrappers, which the netlist does not use.
        sources = ["tests/models/adc_lvds_model.sv", "tests/models/zbt_sram_model.sv",
                   "tests/models/ssi_encoder_model.sv", f"{ECP5}/common_sim.vh", f"{ECP5}/ccu2c_sim.vh",
                   "tests/release/MULT18X18D.v", "tests/release/DP16KD.v", "tests/release/tbuf.v", verilog,
                   "tests/release/tb_release.sv"]
        if args.simulator == "icarus":
            compile_command = ["iverilog", "-g2012", "-DNO_INCLUDES", f"-DRELEASE_TOP={top}",
                               f"-Ptb_release.IMAGE_LETTER={image['letter']}",
                               f"-Ptb_release.EXPECT_SERIES={image['series']}",
                               "-s", "tb_release", "-o", binary, f"-I{ECP5}", "-Itests/models",
                               "-y", "tests/models", "-Y", ".sv"] + sources
            run = ["vvp", "-n", binary]
        else:
            objects = os.path.join(BUILD, f"{name}_verilator")
            compile_command = ["verilator", "--binary", "--timing", "-j", "4", "--quiet", "-Wno-fatal",
                               "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
                               "-Wno-INITIALDLY", "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-DNO_INCLUDES",
                               f"-DRELEASE_TOP={top}", f"-GIMAGE_LETTER={image['letter']}",
                               f"-GEXPECT_SERIES={image['series']}", f"-I{ECP5}", "-Itests/models",
                               "-y", "tests/models", "-CFLAGS", "-O1", "--Mdir", objects,
                               "--top-module", "tb_release", "-o", "tb"] + sources
            run = [os.path.join(objects, "tb")]
        compiled = subprocess.run(compile_command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if compiled.returncode != 0:
            return fail(f"netlist testbench does not compile, see {os.path.relpath(log_path, ROOT)}")
    returncode, output = simulate(run, log_path, args.limit)
    if returncode is None:
        return fail(f"time-out after {args.limit} s")
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", output, re.M)
    elapsed = time.time() - start
    if not counts or returncode != 0 or int(counts[-1][1]) != 0 or int(counts[-1][0]) == 0:
        print(f"netlist-smoke {args.image} ({args.simulator}): FAIL after {elapsed:.0f} s, "
              f"log {os.path.relpath(log_path, ROOT)}")
        return 1
    print(f"netlist-smoke {args.image} ({args.simulator}): PASS in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
