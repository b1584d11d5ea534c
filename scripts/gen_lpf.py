#!/usr/bin/env python3
# ============================================================================
# gen_lpf.py : pin and bank plan, checks, LPF writer
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"
ROOT = Path(__file__).resolve().parent.parent
TOP_SOURCE = ROOT / "rtl" / "top" / "rsp_top_s.sv"
LPF_OUT = ROOT / "constraints" / "rsp.lpf"


class PlanError(Exception):
    pass


# ============================================================================
# Bank voltages
# ============================================================================

BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 7: 2.5, 3: 3.3, 4: 3.3, 6: 3.3, 8: 3.3}

IO_VOLTAGE = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}

# Differential input buffers with on-chip termination exist only on the
# left and right banks. nextpnr rejects LVDS inputs elsewhere.
LVDS_BANKS = {2, 3, 6, 7}
TRUE_SIDE = {"A": "B", "C": "D"}

# The board wires the configuration flash to its dual-purpose pins.
FLASH_FUNCTION = {
    "flash_cs_n": "SN/CSN",
    "flash_mosi": "D0/MOSI/IO0",
    "flash_miso": "D1/MISO/IO1",
    "flash_wp_n": "D2/IO2",
    "flash_hold_n": "D3/IO3",
}


# ============================================================================
# Plan
# ============================================================================

def pin(port, site, io_type, index=None, clock=None, **attrs):
    return {"port": port, "index": index, "site": site, "io_type": io_type,
            "clock": clock, "attrs": attrs}


def bus(port, sites, io_type, **attrs):
    return [pin(port, site, io_type, index=i, **attrs) for i, site in enumerate(sites)]


def lvds(port, sites, clock=None):
    if isinstance(sites, str):
        return [pin(port, sites, "LVDS", clock=clock, DIFFRESISTOR="100")]
    return bus(port, sites, "LVDS", DIFFRESISTOR="100")


def default_plan():
    plan = []

    # converters H and B, bank 7
    plan += lvds("adc_h_clk_p", "K4", clock="PCLK")
    plan += lvds("adc_h_data_p", ["K5", "M6", "J6", "H4", "F5", "H5", "F2"])
    plan += lvds("adc_b_clk_p", "N6", clock="PCLK")
    plan += lvds("adc_b_data_p", ["E4", "D2", "E3", "D4", "B1", "C2", "C4"])

    # converter V, reference and SPI, bank 2
    plan += lvds("adc_v_clk_p", "K23", clock="PCLK")
    plan += lvds("adc_v_data_p", ["K22", "M21", "J21", "H23", "F22", "H22", "F25"])
    plan += lvds("sample_ref_p", "C25", clock="GPLL")
    plan += [pin("adc_spi_sclk", "D23", "LVCMOS25"),
             pin("adc_spi_mosi", "D24", "LVCMOS25"),
             pin("adc_spi_miso", "B26", "LVCMOS25")]
    plan += bus("adc_spi_cs_n", ["B24", "D25", "E26"], "LVCMOS25")

    # board oscillator and LEDs, bank 0
    plan += [pin("board_osc", "A12", "LVCMOS25", clock="PCLK")]
    plan += bus("led", ["B4", "A4", "D5", "C5", "E6", "D6", "C6", "B6"], "LVCMOS25")

    # RGMII and management, bank 1
    plan += [pin("rgmii_rxc", "D13", "LVCMOS25", clock="PCLK"),
             pin("rgmii_rx_ctl", "D14", "LVCMOS25")]
    plan += bus("rgmii_rxd", ["C13", "C14", "B13", "B14"], "LVCMOS25")
    plan += [pin("rgmii_txc", "A14", "LVCMOS25", SLEWRATE="FAST"),
             pin("rgmii_tx_ctl", "A15", "LVCMOS25", SLEWRATE="FAST")]
    plan += bus("rgmii_txd", ["D16", "E16", "B16", "C16"], "LVCMOS25", SLEWRATE="FAST")
    plan += [pin("mdc", "A16", "LVCMOS25"),
             pin("mdio", "A17", "LVCMOS25", PULLMODE="UP"),
             pin("phy_reset_n", "B17", "LVCMOS25")]

    # SRAM data and byte writes, bank 6
    bank6 = ["H3", "J3", "H2", "H1", "K2", "J1", "K3", "L3", "L2", "M1",
             "K1", "L1", "N1", "N2", "N3", "M3", "P4", "P5", "P6", "N4",
             "R4", "T5", "R6", "T4", "V4", "U5", "U6", "U4", "W4", "V6",
             "W5", "W6", "T3", "U3", "R3", "P3", "P2", "P1", "T2", "R1"]
    data_sites, write_sites = [], []
    for lane in range(4):
        group = bank6[10 * lane:10 * lane + 10]
        data_sites += group[:9]
        write_sites.append(group[9])
    plan += bus("sram_dq", data_sites, "LVCMOS33", DRIVE="8", SLEWRATE="FAST")
    plan += bus("sram_bw_n", write_sites, "LVCMOS33", DRIVE="8", SLEWRATE="FAST")

    # SRAM address, control and clock, bank 3
    plan += [pin("sram_clk", "P23", "LVCMOS33", DRIVE="12", SLEWRATE="FAST")]
    control = ["P22", "P21", "N23", "R23", "T22", "U26", "T26"]
    for name, site in zip(["sram_ce_n", "sram_we_n", "sram_oe_n", "sram_adv_ld_n", "sram_cke_n",
                           "sram_zz", "sram_mode"], control):
        plan.append(pin(name, site, "LVCMOS33", DRIVE="8", SLEWRATE="FAST"))
    plan += bus("sram_address",
                ["R21", "T23", "V23", "U22", "U21", "U23", "W23", "V21", "W22", "W21",
                 "T24", "U24", "R24", "P24", "P25", "P26", "T25", "R26", "V26", "U25"],
                "LVCMOS33", DRIVE="8", SLEWRATE="FAST")

    # triggers, pedestal and reconfiguration, bank 4
    plan += bus("trigger", ["AA22", "AA23", "AB24", "AA24"], "LVCMOS33", DRIVE="12")
    plan += [pin("ssi_clk", "AB25", "LVCMOS33", DRIVE="8"),
             pin("ssi_azimuth", "AA25", "LVCMOS33"),
             pin("ssi_elevation", "AE25", "LVCMOS33"),
             pin("programn_request", "AD25", "LVCMOS33", DRIVE="8")]

    # configuration flash, bank 8
    for name, site in [("flash_cs_n", "AB2"), ("flash_mosi", "AE2"), ("flash_miso", "AD2"),
                       ("flash_wp_n", "AF2"), ("flash_hold_n", "AE1")]:
        plan.append(pin(name, site, "LVCMOS33", **({} if name == "flash_miso" else {"DRIVE": "8"})))

    return plan


CLOCK_FREQUENCY_MHZ = {
    "adc_h_clk_p": 100.0,
    "adc_v_clk_p": 100.0,
    "adc_b_clk_p": 100.0,
    "sample_ref_p": 100.0,
    "board_osc": 25.0,
    "rgmii_rxc": 125.0,
}


# ============================================================================
# Device data
# ============================================================================

def load_device(path=IODB):
    if not Path(path).is_file():
        raise PlanError(f"device database not found: {path}")
    data = json.loads(Path(path).read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    device = {}
    for site, loc in data["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PlanError(f"package pin {site} has no PIO metadata")
        m = meta[key]
        device[site] = {"row": key[0], "col": key[1], "pio": key[2], "bank": m["bank"],
                        "function": m.get("function", "")}
    by_location = {(d["row"], d["col"], d["pio"]): s for s, d in device.items()}
    for d in device.values():
        d["partner"] = None
        if d["pio"] in TRUE_SIDE:
            d["partner"] = by_location.get((d["row"], d["col"], TRUE_SIDE[d["pio"]]))
    return device


# ============================================================================
# Top-level ports
# ============================================================================

PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|tri\s+)?"
                     r"(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?\s*(?://.*)?$")


def read_top_ports(path=TOP_SOURCE):
    if not Path(path).is_file():
        raise PlanError(f"top-level source not found: {path}")
    text = Path(path).read_text()
    match = re.search(r"module\s+rsp_top_s\b[^(]*\((.*?)\);", text, re.S)
    if not match:
        raise PlanError(f"no module header of rsp_top_s in {path}")
    ports = {}
    for line in match.group(1).splitlines():
        stripped = line.split("//")[0].strip()
        if not stripped:
            continue
        parsed = PORT_RE.match(line)
        if not parsed:
            raise PlanError(f"unparsed port line in {path}: {line.strip()}")
        direction, msb, lsb, name = parsed.groups()
        width = None if msb is None else (int(msb), int(lsb))
        ports[name] = (direction, width)
    if not ports:
        raise PlanError(f"no ports found in {path}")
    return ports


def port_bits(ports):
    bits = set()
    for name, (_, width) in ports.items():
        if width is None:
            bits.add((name, None))
        else:
            high, low = max(width), min(width)
            bits.update((name, i) for i in range(low, high + 1))
    return bits


def bit_name(port, index):
    return port if index is None else f"{port}[{index}]"


# ============================================================================
# Checks
# ============================================================================

def check_plan(plan, device, ports):
    errors = []
    used = {}
    bank_voltage = {}
    planned = set()

    for entry in plan:
        name = bit_name(entry["port"], entry["index"])
        site = entry["site"]
        key = (entry["port"], entry["index"])
        if key in planned:
            errors.append(f"{name}: port bit planned twice")
        planned.add(key)

        if site not in device:
            errors.append(f"{name}: site {site} is not a user pin of {PACKAGE}")
            continue
        info = device[site]
        bank = info["bank"]

        sites = [site]
        if entry["io_type"] == "LVDS":
            if info["pio"] not in TRUE_SIDE or info["partner"] is None:
                errors.append(f"{name}: LVDS input on {site} (PIO {info['pio']}) is not the true "
                              "side of an A/B or C/D pair")
            elif bank not in LVDS_BANKS:
                errors.append(f"{name}: LVDS input on {site} in bank {bank}, which has no "
                              "differential input buffer")
            else:
                sites.append(info["partner"])
        for s in sites:
            if s in used:
                errors.append(f"{name}: pin {s} already used by {used[s]}")
            else:
                used[s] = name

        voltage = IO_VOLTAGE.get(entry["io_type"])
        if voltage is None:
            errors.append(f"{name}: unknown IO_TYPE {entry['io_type']}")
        else:
            if bank not in BANK_VCCIO:
                errors.append(f"{name}: bank {bank} has no planned VCCIO")
            elif BANK_VCCIO[bank] != voltage:
                errors.append(f"{name}: {entry['io_type']} needs {voltage} V but bank {bank} "
                              f"is planned at {BANK_VCCIO[bank]} V")
            if bank in bank_voltage and bank_voltage[bank][0] != voltage:
                errors.append(f"{name}: bank {bank} voltage conflict with {bank_voltage[bank][1]}")
            bank_voltage.setdefault(bank, (voltage, name))

        clock = entry.get("clock")
        function = info["function"]
        if clock == "PCLK" and not re.fullmatch(r"PCLKT\d_\d", function):
            errors.append(f"{name}: clock on {site} ({function or 'no function'}) is not a "
                          "PCLK true pin")
        if clock == "GPLL" and not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", function):
            errors.append(f"{name}: reference on {site} ({function or 'no function'}) is not a "
                          "GPLL input true pin")

        if entry["port"] in FLASH_FUNCTION and function != FLASH_FUNCTION[entry["port"]]:
            errors.append(f"{name}: flash signal on {site} ({function or 'no function'}), "
                          f"the board wires it to {FLASH_FUNCTION[entry['port']]}")
        if bank == 8 and entry["port"] not in FLASH_FUNCTION:
            errors.append(f"{name}: bank 8 is kept for the configuration flash")

    expected = port_bits(ports)
    for port, index in sorted(expected - planned, key=str):
        errors.append(f"{bit_name(port, index)}: port of rsp_top_s has no pin")
    for port, index in sorted(planned - expected, key=str):
        errors.append(f"{bit_name(port, index)}: planned pin is not a port of rsp_top_s")

    for entry in plan:
        if entry.get("clock") and entry["port"] not in CLOCK_FREQUENCY_MHZ:
            errors.append(f"{entry['port']}: clock pin without a frequency")

    return errors, used


def bank_summary(plan, device):
    count = {}
    for entry in plan:
        if entry["site"] not in device:
            continue
        bank = device[entry["site"]]["bank"]
        count[bank] = count.get(bank, 0) + (2 if entry["io_type"] == "LVDS" else 1)
    return count


# ============================================================================
# Writer
# ============================================================================

GROUPS = [
    ("Converter H", "adc_h_"), ("Converter V", "adc_v_"), ("Converter B", "adc_b_"),
    ("Sample reference", "sample_ref"), ("Converter SPI", "adc_spi_"),
    ("Board oscillator", "board_osc"), ("RGMII", "rgmii_"), ("PHY management", ("mdc", "mdio", "phy_")),
    ("SRAM", "sram_"), ("Triggers", "trigger"), ("Pedestal SSI", "ssi_"),
    ("Reconfiguration", "programn"), ("Configuration flash", "flash_"), ("Status LEDs", "led"),
]


def render_lpf(plan, device):
    lines = ["# Generated by scripts/gen_lpf.py from the ECP5 device database. Do not edit.",
             "# " + "=" * 76,
             "# rsp.lpf : pins, I/O standards and input clocks",
             "# " + "=" * 76,
             "",
             "BLOCK RESETPATHS;",
             "BLOCK ASYNCPATHS;",
             ""]

    lines += ["# " + "=" * 76, "# Input clocks", "# " + "=" * 76, ""]
    width = max(len(p) for p in CLOCK_FREQUENCY_MHZ)
    for port, mhz in CLOCK_FREQUENCY_MHZ.items():
        lines.append(f'FREQUENCY PORT "{port}"{" " * (width - len(port))} {mhz:g} MHZ;')
    lines.append("")

    remaining = list(plan)
    for title, prefix in GROUPS:
        prefixes = prefix if isinstance(prefix, tuple) else (prefix,)
        group = [e for e in remaining if e["port"].startswith(prefixes)]
        if not group:
            continue
        remaining = [e for e in remaining if e not in group]
        lines += ["# " + "=" * 76, f"# {title}", "# " + "=" * 76, ""]
        names = [bit_name(e["port"], e["index"]) for e in group]
        pad = max(len(n) for n in names) + 2
        for e, name in zip(group, names):
            quoted = f'"{name}"'
            lines.append(f'LOCATE COMP {quoted:<{pad}} SITE "{e["site"]}";')
        lines.append("")
        for e, name in zip(group, names):
            quoted = f'"{name}"'
            attrs = "".join(f" {k}={v}" for k, v in e["attrs"].items())
            lines.append(f"IOBUF PORT {quoted:<{pad}} IO_TYPE={e['io_type']}{attrs};")
        lines.append("")
    if remaining:
        raise PlanError("ports outside every LPF group: " + ", ".join(e["port"] for e in remaining))
    return "\n".join(lines)


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the pin plan and write the LPF.")
    parser.add_argument("--iodb", default=str(IODB))
    parser.add_argument("--top", default=str(TOP_SOURCE))
    parser.add_argument("--output", default=str(LPF_OUT))
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed LPF instead of writing it")
    args = parser.parse_args(argv)

    try:
        device = load_device(args.iodb)
        ports = read_top_ports(args.top)
        plan = default_plan()
        errors, used = check_plan(plan, device, ports)
        if errors:
            for e in errors:
                print(f"gen_lpf: error: {e}", file=sys.stderr)
            return 1
        text = render_lpf(plan, device)
    except PlanError as e:
        print(f"gen_lpf: error: {e}", file=sys.stderr)
        return 1

    output = Path(args.output)
    if args.check:
        if not output.is_file() or output.read_text() != text:
            print(f"gen_lpf: error: {output} differs from the plan, rerun scripts/gen_lpf.py",
                  file=sys.stderr)
            return 1
    else:
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)

    banks = bank_summary(plan, device)
    summary = ", ".join(f"bank {b}: {n}" for b, n in sorted(banks.items()))
    print(f"gen_lpf: {len(used)} of {len(device)} pins ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
