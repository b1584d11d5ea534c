# ============================================================================
# test_faults.py : planted-fault script on small trees
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import faults  # noqa: E402

UNIT = """module counter (
  input  logic       clk,
  input  logic       rst,
  output logic [3:0] count
);
  localparam int SPARE = 3;

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else if (count == 4'd9) count <= '0;
    else count <= count + 4'd1;
  end
endmodule
"""

# The check compiles nothing. It counts to 12 with the unit's rules read
# from the file, so a wrong limit or step shows as a wrong sequence.
CHECK = r'''
import re, sys
text = open("rtl/counter.sv").read()
limit = int(re.search(r"count == 4'd(\d+)", text).group(1)) if "count == 4'd" in text else None
step = int(re.search(r"count \+ 4'd(\d+)", text).group(1))
reset_kept = "if (rst)" in text
seq, count = [], 0
for _ in range(12):
    count = 0 if count == limit else count + step
    seq.append(count)
want = [1, 2, 3, 4, 5, 6, 7, 8, 9, 0, 1, 2]
print("1 passed, 0 failed" if seq == want and reset_kept else "0 passed, 1 failed")
sys.exit(0 if seq == want and reset_kept else 1)
'''

LPF = """# pins
FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "clk" SITE "A12";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
"""


def make_tree(tmp_path):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "constraints").mkdir()
    (tmp_path / "rtl" / "counter.sv").write_text(UNIT)
    (tmp_path / "constraints" / "top.lpf").write_text(LPF)
    (tmp_path / "check.py").write_text(CHECK)
    subprocess.run(["git", "init", "-q"], cwd=tmp_path, check=True)
    subprocess.run(["git", "add", "."], cwd=tmp_path, check=True)
    return tmp_path


def row(**fields):
    base = dict(id="F001", file="rtl/counter.sv", line="", before="", after="",
                operator="off_by_one", target="", replacement="", occurrence="0",
                check="unit:counter", status="active", note="test")
    base.update(fields)
    return base


# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------

def sites(operator, text, suffix=".sv"):
    return [(text[s:e], r) for s, e, r in faults.operator_sites(suffix, operator, text)]


def test_invert_condition():
    assert sites("invert_condition", "if (a && (b || c)) x <= 1;") == \
        [("(a && (b || c))", "(!(a && (b || c)))")]


def test_flip_equality_and_and_or():
    assert sites("flip_equality", "if (a == b && c != d)") == [("==", "!="), ("!=", "==")]
    assert sites("flip_equality", "x <= (a === b);") == []
    assert sites("and_or", "a && b || c") == [("&&", "||"), ("||", "&&")]


def test_off_by_one_skips_widths_and_delays():
    assert sites("off_by_one", "logic [17:0] x = 18'd5 + 3; #10;") == [("18'd5", "18'd6"), ("3", "4")]
    assert sites("off_by_one", "y = 4'hF;") == [("4'hF", "4'hE")]
    assert sites("off_by_one", "count <= count + 4'd1; // 12 steps") == [("4'd1", "4'd2")]


def test_swap_operands_leaves_assignments():
    assert sites("swap_operands", "d <= a - b;") == [("a - b", "b - a")]
    assert sites("swap_operands", "d <= a;") == []
    assert sites("swap_operands", "if (x < limit) y <= z;") == [("x < limit", "limit < x")]
    assert sites("swap_operands", "a -> b") == []


def test_drop_rounding():
    assert sites("drop_rounding", "y = (acc + 36'sd65536) >>> 17;") == [(" + 36'sd65536", "")]
    assert sites("drop_rounding", "y = (acc + ROUND) >> 3;") == [(" + ROUND", "")]
    assert sites("drop_rounding", "y = acc + b;") == []


def test_constraint_operators():
    assert sites("change_site", 'LOCATE COMP "x" SITE "AB24";', ".lpf") == [("24", "25")]
    assert sites("change_frequency", 'FREQUENCY PORT "c" 125 MHZ;', ".lpf") == [("125", "112.5")]
    assert sites("change_io_type", 'IOBUF PORT "x" IO_TYPE=LVDS;', ".lpf") == [("LVDS", "LVCMOS25")]
    assert sites("change_site", '# LOCATE COMP "x" SITE "A1";', ".lpf") == []


def test_unknown_operator_is_an_error():
    with pytest.raises(faults.FaultError):
        faults.operator_sites(".sv", "change_site", "x")


# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------

FAULT = row(line="else if (count == 4'd9) count <= '0;", before="if (rst) count <= '0;",
            after="else count <= count + 4'd1;", target="4'd9", replacement="4'd10")


def locate_text(text):
    lines = text.splitlines()
    index = faults.locate_in(lines, FAULT, ".sv")
    return None if index is None else lines[index]


def test_anchor_follows_a_moved_line():
    moved = UNIT.replace("  always_ff", "  // counter\n\n  always_ff")
    assert locate_text(moved).strip() == FAULT["line"]


def test_anchor_follows_a_renamed_line():
    renamed = UNIT.replace("count", "value")
    found = locate_text(renamed)
    assert found.strip() == "else if (value == 4'd9) value <= '0;"
    assert faults.mutate_line(found, FAULT, ".sv").strip() == "else if (value == 4'd10) value <= '0;"


def test_anchor_follows_a_rewritten_line():
    rewritten = UNIT.replace("else if (count == 4'd9) count <= '0;",
                             "else if (count == 4'd9 || wrap) count <= 4'd0;")
    found = locate_text(rewritten)
    assert "wrap" in found
    assert "4'd10" in faults.mutate_line(found, FAULT, ".sv")


def test_deleted_logic_is_reported(tmp_path):
    tree = make_tree(tmp_path)
    (tree / "rtl" / "counter.sv").write_text(UNIT.replace("    else if (count == 4'd9) count <= '0;\n", ""))
    with pytest.raises(faults.FaultError, match="not found"):
        faults.locate(tree, FAULT, ["rtl/counter.sv"])


def test_operator_that_no_longer_applies_is_reported():
    with pytest.raises(faults.FaultError, match="no longer applies"):
        faults.mutate_line("count <= next;", FAULT, ".sv")


# ----------------------------------------------------------------------------
# Table, draw and run
# ----------------------------------------------------------------------------

def test_table_rejects_a_removed_row_without_reason(tmp_path):
    path = tmp_path / "table.csv"
    faults.write_table(path, [row(status="removed", note="")])
    with pytest.raises(faults.FaultError, match="reason"):
        faults.read_table(path)


def test_draw_only_adds_rows(tmp_path, monkeypatch):
    tree = make_tree(tmp_path)
    monkeypatch.setattr(faults, "pick_check",
                        lambda root, rel, benches, passing, used=(): "pins" if rel.endswith(".lpf") else "unit:counter")
    table = tree / "tests" / "faults" / "table.csv"
    first = faults.draw(tree, table, ["rtl/**/*.sv"], 2, 7, "", tree / "snap")
    again = faults.draw(tree, table, ["constraints/*.lpf"], 1, 7, "", tree / "snap")
    rows = faults.read_table(table)
    assert [r["id"] for r in rows] == ["F001", "F002", "F003"]
    assert rows[:2] == first and rows[2:] == again
    assert rows[2]["check"] == "pins"
    assert len({(r["file"], r["line"]) for r in rows}) == 3


def run_small(tree, monkeypatch, rows):
    def command(name):
        if name == "pins":
            return [sys.executable, "-c", "import sys; t = open('constraints/top.lpf').read(); "
                    "sys.exit(0 if t == open('constraints/plan.lpf').read() else 1)"], None
        return [sys.executable, "check.py"], r"not built"
    (tree / "constraints" / "plan.lpf").write_text(LPF)
    subprocess.run(["git", "add", "."], cwd=tree, check=True)
    monkeypatch.setattr(faults, "check_command", command)
    table = tree / "table.csv"
    faults.write_table(table, rows)
    return faults.run(tree, table, tree / "work", None, 2, 60, True)


def test_run_catches_every_fault(tmp_path, monkeypatch, capsys):
    tree = make_tree(tmp_path)
    rows = [FAULT,
            row(id="F002", line="if (rst) count <= '0;", before="always_ff @(posedge clk) begin",
                after=FAULT["line"], operator="invert_condition", target="(rst)",
                replacement="(!(rst))"),
            row(id="F003", file="constraints/top.lpf", line='FREQUENCY PORT "clk" 100 MHZ;',
                before="# pins", after='LOCATE COMP "clk" SITE "A12";',
                operator="change_frequency", target="100", replacement="90", check="pins")]
    assert run_small(tree, monkeypatch, rows) == 0
    out = capsys.readouterr().out
    assert "faults: 3 of 3 caught" in out
    assert (tree / "rtl" / "counter.sv").read_text() == UNIT


def test_run_fails_on_a_missed_fault(tmp_path, monkeypatch, capsys):
    tree = make_tree(tmp_path)
    missed = row(id="F002", line="localparam int SPARE = 3;", operator="off_by_one",
                 target="3", replacement="4")
    rows = [FAULT, missed,
            row(id="F003", file="constraints/top.lpf", line='LOCATE COMP "clk" SITE "A12";',
                operator="change_site", target="12", replacement="13", check="pins")]
    assert run_small(tree, monkeypatch, rows) == 1
    out = capsys.readouterr().out
    assert "F002" in out and "MISSED" in out
    assert "faults: 2 of 3 caught" in out


def test_run_needs_three_faults(tmp_path, monkeypatch):
    tree = make_tree(tmp_path)
    with pytest.raises(faults.FaultError, match="at least 3"):
        run_small(tree, monkeypatch, [FAULT])


def test_run_needs_a_constraint_fault(tmp_path, monkeypatch):
    tree = make_tree(tmp_path)
    rows = [FAULT, row(id="F002", line="if (rst) count <= '0;", operator="invert_condition",
                       target="(rst)", replacement="(!(rst))"),
            row(id="F003", line="localparam int SPARE = 3;", target="3", replacement="4")]
    with pytest.raises(faults.FaultError, match="constraints"):
        run_small(tree, monkeypatch, rows)


def test_run_fails_when_the_check_fails_on_the_clean_tree(tmp_path, monkeypatch, capsys):
    tree = make_tree(tmp_path)
    (tree / "check.py").write_text("import sys\nsys.exit(1)\n")
    rows = [FAULT, row(id="F002", line="if (rst) count <= '0;", operator="invert_condition",
                       target="(rst)", replacement="(!(rst))"),
            row(id="F003", file="constraints/top.lpf", line='LOCATE COMP "clk" SITE "A12";',
                operator="change_site", target="12", replacement="13", check="pins")]
    assert run_small(tree, monkeypatch, rows) == 1
    assert "clean tree" in capsys.readouterr().out


def test_instance_in_an_included_harness_is_reachable(tmp_path):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "counter.sv").write_text(UNIT)
    bench = tmp_path / "tests" / "unit" / "counter"
    common = tmp_path / "tests" / "unit" / "common"
    bench.mkdir(parents=True)
    common.mkdir(parents=True)
    (common / "harness.svh").write_text("counter dut (.*);\n")
    (bench / "tb_counter.sv").write_text('module tb_counter;\n  `include "harness.svh"\nendmodule\n')
    files = {"rtl/counter.sv", "tests/unit/counter/tb_counter.sv"}
    assert "rtl/counter.sv" in faults.reachable(tmp_path, files, "tb_counter")
    (bench / "tb_counter.sv").write_text("module tb_counter;\nendmodule\n")
    assert "rtl/counter.sv" not in faults.reachable(tmp_path, files, "tb_counter")
