# ============================================================================
# test_pins.py : pin plan checks against good and bad plans
# ============================================================================

import copy
import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
SPEC = importlib.util.spec_from_file_location("gen_lpf", ROOT / "scripts" / "gen_lpf.py")
gen_lpf = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(gen_lpf)


@pytest.fixture(scope="module")
def device():
    return gen_lpf.load_device()


@pytest.fixture(scope="module")
def ports():
    return gen_lpf.read_top_ports()


def entry(plan, port, index=None):
    for e in plan:
        if e["port"] == port and e["index"] == index:
            return e
    raise KeyError(port)


def errors_of(plan, device, ports):
    errors, _ = gen_lpf.check_plan(plan, device, ports)
    return errors


# ============================================================================
# Good plan
# ============================================================================

def test_default_plan_is_clean(device, ports):
    assert errors_of(gen_lpf.default_plan(), device, ports) == []


def test_pin_count(device, ports):
    _, used = gen_lpf.check_plan(gen_lpf.default_plan(), device, ports)
    assert 160 <= len(used) <= 165
    assert len(device) == 259


def test_committed_lpf_matches(tmp_path):
    assert gen_lpf.main(["--check"]) == 0


# ============================================================================
# Bad plans
# ============================================================================

def test_pin_used_twice(device, ports):
    plan = gen_lpf.default_plan()
    entry(plan, "led", 1)["site"] = entry(plan, "led", 0)["site"]
    assert any("already used" in e for e in errors_of(plan, device, ports))


def test_complement_pin_taken(device, ports):
    plan = gen_lpf.default_plan()
    entry(plan, "adc_spi_miso")["site"] = "C26"
    errors = errors_of(plan, device, ports)
    assert any("C26 already used" in e for e in errors)


def test_bank_voltage_conflict(device, ports):
    plan = gen_lpf.default_plan()
    entry(plan, "trigger", 0)["io_type"] = "LVCMOS25"
    assert any("bank 4" in e and "2.5 V" in e for e in errors_of(plan, device, ports))


def test_lvds_on_complement_side(device, ports):
    plan = gen_lpf.default_plan()
    entry(plan, "adc_h_data_p", 0)["site"] = "J4"
    assert any("not the true side" in e for e in errors_of(plan, device, ports))


def test_lvds_in_top_bank(device, ports):
    plan = gen_lpf.default_plan()
    entry(plan, "adc_h_data_p", 0)["site"] = "B8"
    errors = errors_of(plan, device, ports)
    assert any("no differential input buffer" in e for e in errors)


def test_clock_off_pclk(device, ports):
    plan = gen_lpf.default_plan()
    entry(plan, "rgmii_rxc")["site"] = "B19"
    assert any("not a PCLK true pin" in e for e in errors_of(plan, device, ports))


def test_reference_off_gpll(device, ports):
    plan = gen_lpf.default_plan()
    entry(plan, "sample_ref_p")["site"] = "E24"
    assert any("not a GPLL input" in e for e in errors_of(plan, device, ports))


def test_port_without_pin(device, ports):
    plan = [e for e in gen_lpf.default_plan() if not (e["port"] == "sram_address" and e["index"] == 19)]
    assert any("sram_address[19]: port of rsp_top_s has no pin" in e
               for e in errors_of(plan, device, ports))


def test_pin_without_port(device, ports):
    plan = gen_lpf.default_plan() + [gen_lpf.pin("spare", "AB26", "LVCMOS33")]
    assert any("not a port of rsp_top_s" in e for e in errors_of(plan, device, ports))


def test_flash_off_its_pin(device, ports):
    plan = gen_lpf.default_plan()
    entry(plan, "flash_mosi")["site"] = "AA1"
    assert any("board wires it" in e for e in errors_of(plan, device, ports))


def test_unknown_site(device, ports):
    plan = gen_lpf.default_plan()
    entry(plan, "led", 0)["site"] = "ZZ99"
    assert any("not a user pin" in e for e in errors_of(plan, device, ports))


def test_missing_database(tmp_path):
    with pytest.raises(gen_lpf.PlanError):
        gen_lpf.load_device(tmp_path / "absent.json")


def test_unparsed_port_line(tmp_path):
    source = tmp_path / "top.sv"
    source.write_text("module rsp_top_s (\n  input logic clk,\n  input logic [3:0] a, b\n);\nendmodule\n")
    with pytest.raises(gen_lpf.PlanError):
        gen_lpf.read_top_ports(source)


def test_main_fails_on_bad_plan(monkeypatch, tmp_path):
    good = gen_lpf.default_plan

    def bad():
        plan = good()
        entry(plan, "adc_b_clk_p")["site"] = "N5"
        return plan

    monkeypatch.setattr(gen_lpf, "default_plan", bad)
    assert gen_lpf.main(["--output", str(tmp_path / "bad.lpf")]) == 1
    assert not (tmp_path / "bad.lpf").exists()
