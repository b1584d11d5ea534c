#!/usr/bin/env python3
# ============================================================================
# faults.py : planted-fault table, draw and run
# ============================================================================

import argparse
import csv
import difflib
import glob
import importlib.util
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.csv"
WORK = ROOT / "build" / "proofs" / "faults"

COLUMNS = ["id", "file", "line", "before", "after", "operator", "target", "replacement",
           "occurrence", "check", "status", "note"]
STATUSES = ("active", "equivalent", "removed")

CHECK_LIMIT = 1800


class FaultError(Exception):
    pass


# ============================================================================
# Checks
# ============================================================================

# Each check is a command run in the root of the faulty copy. A run whose
# output matches the "no build" pattern did not build, which is not a catch.
def check_command(name):
    if name == "pins":
        return [sys.executable, "scripts/gen_lpf.py", "--check"], None
    if name.startswith("unit:"):
        bench = name.split(":", 1)[1]
        return [sys.executable, "tests/run_verif.py", "unit", "--only", bench], r"not built"
    if name.startswith("make:"):
        target = name.split(":", 1)[1]
        return ["make", "--no-print-directory", target], \
            r"syntax error|I give up|Unable to bind|Unknown module type|%Error"
    raise FaultError(f"unknown check {name!r}")


# Cheapest first, so a file covered by several testbenches gets the quickest
PREFERRED_BENCHES = ["fe_arith", "regbus", "regbus_bus", "capture", "sram_ctrl", "refit",
                     "ct_memory", "front_end_d10_afc"]

# The rate runs of the corner turn count overruns and do not compare data,
# so they are never picked as the check of a fault.
RATE_ONLY_BENCHES = {"ct_memory_rate_1000ppm", "ct_memory_rate_5pc"}


def unit_benches(root):
    path = root / "tests" / "run_verif.py"
    if not path.is_file():
        return []
    spec = importlib.util.spec_from_file_location("run_verif_table", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    benches = []
    for bench in module.TESTBENCHES:
        if bench.get("group") != "unit" or bench["name"] in RATE_ONLY_BENCHES:
            continue
        files = set()
        for pattern in bench["sources"]:
            files.update(os.path.relpath(f, root) for f in glob.glob(str(root / pattern)))
        benches.append((bench["name"], reachable(root, files, bench["top"])))
    rank = {name: i for i, name in enumerate(PREFERRED_BENCHES)}
    benches.sort(key=lambda item: rank.get(item[0], len(rank)))
    return benches


def with_includes(root, relative, text, seen=None):
    """The text with the files it includes appended, so that an instance
    inside a shared harness counts for the testbench that includes it. An
    include is looked up beside the file first, then anywhere under tests/."""
    seen = set() if seen is None else seen
    parts = [text]
    for name in re.findall(r'^\s*`include\s+"([^"]+)"', text, flags=re.M):
        beside = (root / relative).parent / name
        found = [beside] if beside.is_file() else sorted((root / "tests").rglob(name))
        for path in found[:1]:
            included = os.path.relpath(path, root)
            if included not in seen:
                seen.add(included)
                parts.append(with_includes(root, included, path.read_text(), seen))
    return "\n".join(parts)


def reachable(root, files, top):
    """Files of the modules that the top instantiates, directly or not, and
    the packages and includes among files, which are always compiled."""
    owner, texts = {}, {}
    for relative in files:
        texts[relative] = (root / relative).read_text()
        for name in module_names(texts[relative]):
            owner[name] = relative
    found = {f for f in files if not module_names(texts[f])}
    queue = [owner[top]] if top in owner else []
    while queue:
        current = queue.pop()
        if current in found:
            continue
        found.add(current)
        body = re.sub(r"^\s*module\s+\w+", "", with_includes(root, current, texts[current]), flags=re.M)
        for name, relative in owner.items():
            if relative not in found and re.search(r"\b" + re.escape(name) + r"\b\s*(?:#|\w)", body):
                queue.append(relative)
    return found


def possible_checks(root, relative, benches, used):
    """Checks that compile the file and use one of the names in used from
    another of their files: the file's modules, or for a line of a package
    the item that the line belongs to. A testbench that compiles a file by
    a wildcard without instantiating it cannot catch its faults."""
    if relative.startswith("constraints/") and relative.endswith(".lpf"):
        return ["pins"]
    pattern = re.compile(r"\b(?:" + "|".join(re.escape(u) for u in used) + r")\b") if used else None
    checks = []
    for name, files in benches:
        if relative not in files or pattern is None:
            continue
        if any(pattern.search((root / f).read_text()) for f in files if f != relative):
            checks.append(f"unit:{name}")
    return checks


def pick_check(root, relative, benches, passing, used=()):
    """First check of the line that passes on the clean tree, or None."""
    for name in possible_checks(root, relative, benches, list(used)):
        if passing(name):
            return name
    return None


def module_names(text):
    return re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)


def package_item(lines, index):
    """Name of the parameter or function that a package line belongs to."""
    declared = re.search(r"\b(?:localparam|parameter)\b[^=;]*?\b(\w+)\s*=", lines[index])
    if declared:
        return declared.group(1)
    for i in range(index, -1, -1):
        if re.search(r"\bend(function|task)\b", lines[i]) and i != index:
            return None
        opened = re.search(r"\b(?:function|task)\b[^(;]*?\b(\w+)\s*[(;]", lines[i])
        if opened:
            return opened.group(1)
    return None


# ============================================================================
# Operators
# ============================================================================

# Each operator returns the sites of a line's code where it applies, as
# (start, end, replacement). The list is fixed, and so is its order.

SIZED = r"\d+'[sS]?[dDhHbB][0-9a-fA-F_]+"
OPERAND = r"(?:[A-Za-z_][\w.]*(?:\[[^\]]*\])?|" + SIZED + r"|\d+)"


def code_part(text, suffix):
    marker = "#" if suffix == ".lpf" else "//"
    index = text.find(marker)
    return text if index < 0 else text[:index]


def bracket_depth(code):
    depth, levels = 0, []
    for char in code:
        if char == "[":
            depth += 1
        levels.append(depth)
        if char == "]":
            depth = max(0, depth - 1)
    return levels


def sites_invert_condition(code):
    sites = []
    for match in re.finditer(r"\bif\s*\(", code):
        start = match.end() - 1
        depth = 0
        for index in range(start, len(code)):
            if code[index] == "(":
                depth += 1
            elif code[index] == ")":
                depth -= 1
                if depth == 0:
                    inner = code[start + 1:index]
                    sites.append((start, index + 1, f"(!({inner}))"))
                    break
    return sites


def sites_flip_equality(code):
    sites = []
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        sites.append((match.start(), match.end(), "!=" if match.group(1) == "==" else "=="))
    return sites


def sites_and_or(code):
    return [(m.start(), m.end(), "||" if m.group() == "&&" else "&&")
            for m in re.finditer(r"&&|\|\|", code)]


def bump_literal(literal):
    sized = re.fullmatch(r"(\d+)'([sS]?)([dDhHbB])([0-9a-fA-F_]+)", literal)
    if not sized:
        return str(int(literal) + 1)
    width, signed, base, digits = sized.groups()
    radix = {"d": 10, "h": 16, "b": 2}[base.lower()]
    value = int(digits.replace("_", ""), radix) + 1
    if value >= 2 ** int(width):
        value -= 2
    text = {10: str(value), 16: format(value, "X"), 2: format(value, "b")}[radix]
    return f"{width}'{signed}{base}{text}"


def sites_off_by_one(code):
    levels = bracket_depth(code)
    sites = []
    pattern = r"(?<![\w'.$#])(" + SIZED + r"|\d+)(?![\w'.])"
    for match in re.finditer(pattern, code):
        if levels[match.start()] > 0:
            continue
        if re.search(r"#\s*$", code[:match.start()]):
            continue
        sites.append((match.start(), match.end(), bump_literal(match.group(1))))
    return sites


def sites_swap_operands(code):
    sites = []
    pattern = r"(" + OPERAND + r")(\s*)(-|<|>)(\s*)(" + OPERAND + r")"
    for match in re.finditer(pattern, code):
        operator = match.group(3)
        before = code[match.start(3) - 1] if match.start(3) > 0 else ""
        after = code[match.end(3)] if match.end(3) < len(code) else ""
        if operator == "-" and after == ">":
            continue
        if operator in "<>" and (after in "<>=" or before in "<>=" or before == "-"):
            continue
        if re.fullmatch(r"\d+", match.group(1)) and operator == "-" and \
                code[:match.start()].rstrip().endswith("["):
            continue
        left, right = match.group(1), match.group(5)
        if left == right:
            continue
        text = f"{right}{match.group(2)}{operator}{match.group(4)}{left}"
        sites.append((match.start(), match.end(), text))
    return sites


def sites_drop_rounding(code):
    term = r"(?:[A-Za-z_]\w*|" + SIZED + r"|\d+|\([^()]*\))"
    pattern = r"\s*\+\s*" + term + r"(?=\s*\)\s*>>>?)"
    return [(m.start(), m.end(), "") for m in re.finditer(pattern, code)]


def sites_change_site(code):
    sites = []
    for match in re.finditer(r'SITE\s+"([A-Z]+)(\d+)"', code):
        sites.append((match.start(2), match.end(2), str(int(match.group(2)) + 1)))
    return sites


def sites_change_frequency(code):
    sites = []
    for match in re.finditer(r"\b(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)(\d+(?:\.\d+)?)", code):
        value = float(match.group(2)) * 0.9
        sites.append((match.start(2), match.end(2), f"{value:g}"))
    return sites


def sites_change_io_type(code):
    swap = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVDS": "LVCMOS25"}
    return [(m.start(1), m.end(1), swap[m.group(1)])
            for m in re.finditer(r"IO_TYPE=(LVCMOS33|LVCMOS25|LVDS)\b", code)]


OPERATORS = {
    ".sv": {
        "invert_condition": sites_invert_condition,
        "flip_equality":    sites_flip_equality,
        "and_or":           sites_and_or,
        "off_by_one":       sites_off_by_one,
        "swap_operands":    sites_swap_operands,
        "drop_rounding":    sites_drop_rounding,
    },
    ".lpf": {
        "change_site":      sites_change_site,
        "change_frequency": sites_change_frequency,
        "change_io_type":   sites_change_io_type,
    },
}


def operator_sites(suffix, operator, text):
    table = OPERATORS.get(suffix)
    if table is None or operator not in table:
        raise FaultError(f"operator {operator!r} does not exist for {suffix} files")
    return table[operator](code_part(text, suffix))


# ============================================================================
# Table
# ============================================================================

def read_table(path):
    if not path.is_file():
        raise FaultError(f"{path} does not exist")
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise FaultError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
    rows = list(reader)
    seen = set()
    for row in rows:
        if row["status"] not in STATUSES:
            raise FaultError(f"{row['id']}: status {row['status']!r}")
        if row["id"] in seen:
            raise FaultError(f"{row['id']}: listed twice")
        seen.add(row["id"])
        if row["status"] != "active" and not row["note"].strip():
            raise FaultError(f"{row['id']}: a {row['status']} row needs its reason in the note")
    return rows


def write_table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write("# Generated by scripts/faults.py draw; rows are only added, "
                     "and a row's status changes only with its reason in the note.\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# ============================================================================
# Anchors
# ============================================================================

def neighbours(lines, index):
    before = next((lines[i].strip() for i in range(index - 1, -1, -1) if lines[i].strip()), "")
    after = next((lines[i].strip() for i in range(index + 1, len(lines)) if lines[i].strip()), "")
    return before, after


def similarity(a, b):
    return difflib.SequenceMatcher(None, a, b).ratio()


def locate_in(lines, row, suffix):
    """Index of the row's line in lines, or None. Exact text first, then the
    most similar line to which the operator still applies."""
    anchor = row["line"]
    exact = [i for i, text in enumerate(lines) if text.strip() == anchor]

    def context(index):
        before, after = neighbours(lines, index)
        return similarity(before, row["before"]) + similarity(after, row["after"])

    if exact:
        scored = sorted(exact, key=lambda i: -context(i))
        if len(scored) > 1 and context(scored[0]) == context(scored[1]):
            raise FaultError(f"{row['id']}: line found {len(scored)} times with equal neighbours")
        return scored[0]

    best, best_score = None, 0.0
    for index, text in enumerate(lines):
        stripped = text.strip()
        if not stripped or not operator_sites(suffix, row["operator"], stripped):
            continue
        line_score = similarity(stripped, anchor)
        if line_score < 0.6:
            continue
        score = 2 * line_score + context(index)
        if score > best_score:
            best, best_score = index, score
    return best


def locate(root, row, candidates):
    """(relative path, line index) of the row's fault in the tree at root."""
    suffix = Path(row["file"]).suffix
    path = root / row["file"]
    if path.is_file():
        index = locate_in(path.read_text().splitlines(), row, suffix)
        if index is not None:
            return row["file"], index

    # The line may have moved to another file of the same kind.
    found = []
    for relative in candidates:
        if relative == row["file"] or Path(relative).suffix != suffix:
            continue
        lines = (root / relative).read_text().splitlines()
        for index, text in enumerate(lines):
            if text.strip() == row["line"]:
                before, after = neighbours(lines, index)
                found.append((similarity(before, row["before"]) + similarity(after, row["after"]),
                              relative, index))
    if found:
        found.sort(reverse=True)
        return found[0][1], found[0][2]
    raise FaultError(f"{row['id']}: line not found, so its logic was deleted or rewritten "
                     f"beyond recognition: {row['line']!r}")


def mutate_line(text, row, suffix):
    code = code_part(text, suffix)
    target, replacement = row["target"], row["replacement"]
    occurrence = int(row["occurrence"] or 0)

    starts = [m.start() for m in re.finditer(re.escape(target), code)] if target else []
    sites = operator_sites(suffix, row["operator"], text)
    if starts:
        start = starts[min(occurrence, len(starts) - 1)]
        chosen = next((s for s in sites if s[0] == start and code[s[0]:s[1]] == target), None)
        if chosen is None:
            chosen = (start, start + len(target), replacement)
    elif sites:
        chosen = sites[0]
    else:
        raise FaultError(f"{row['id']}: operator {row['operator']} no longer applies to "
                         f"{text.strip()!r}")

    start, end, new = chosen
    if start == end and not new:
        raise FaultError(f"{row['id']}: empty mutation")
    mutated = text[:start] + new + text[end:]
    if mutated == text:
        raise FaultError(f"{row['id']}: mutation leaves the line unchanged")
    return mutated


# ============================================================================
# Candidates and draw
# ============================================================================

def tracked_files(root):
    result = subprocess.run(["git", "ls-files"], cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        raise FaultError("git ls-files failed: " + result.stderr.strip())
    return [f for f in result.stdout.splitlines() if (root / f).is_file()]


def candidate_files(files, patterns):
    chosen = set()
    for pattern in patterns:
        regex = re.compile(glob_to_regex(pattern))
        chosen.update(f for f in files if regex.fullmatch(f))
    return sorted(f for f in chosen if Path(f).suffix in OPERATORS)


def glob_to_regex(pattern):
    out, i = "", 0
    while i < len(pattern):
        if pattern.startswith("**/", i):
            out, i = out + "(?:.*/)?", i + 3
        elif pattern[i] == "*":
            out, i = out + "[^/]*", i + 1
        elif pattern[i] == "?":
            out, i = out + "[^/]", i + 1
        else:
            out, i = out + re.escape(pattern[i]), i + 1
    return out


def draw(root, table_path, patterns, count, seed, note, snapshot):
    rows = read_table(table_path) if table_path.is_file() else []
    taken = {(row["file"], row["line"]) for row in rows}
    files = tracked_files(root)
    copy_tree(root, snapshot)
    root = snapshot
    benches = unit_benches(root)

    # A file is drawn from only when one of its checks passes on the clean
    # tree, because a fault cannot be judged by a check that already fails.
    results = {}

    def passing(name):
        if name not in results:
            outcome, seconds = run_check(name, root, snapshot.parent / f"draw_{safe(name)}.log",
                                         CHECK_LIMIT)
            results[name] = outcome == "pass"
            print(f"clean {name:28s} {outcome:9s} {seconds:7.1f} s")
        return results[name]

    pool = []
    for relative in candidate_files(files, patterns):
        suffix = Path(relative).suffix
        package = relative.endswith("_pkg.sv")
        text = (root / relative).read_text()
        modules = module_names(text) if suffix == ".sv" else ["lpf"]
        if not package and pick_check(root, relative, benches, passing, modules) is None:
            continue
        lines = text.splitlines()
        for index, line in enumerate(lines):
            stripped = line.strip()
            if not stripped or (relative, stripped) in taken:
                continue
            if sum(1 for t in lines if t.strip() == stripped) > 1:
                continue
            applicable = [op for op in OPERATORS[suffix] if operator_sites(suffix, op, stripped)]
            if not applicable:
                continue
            if package:
                item = package_item(lines, index)
                check = item and pick_check(root, relative, benches, passing, [item])
            else:
                check = pick_check(root, relative, benches, passing, modules)
            if check:
                pool.append((relative, index, applicable, check))
    if len(pool) < count:
        raise FaultError(f"only {len(pool)} lines can take a fault, {count} asked")

    generator = random.Random(seed)
    number = max([int(row["id"][1:]) for row in rows] + [0])
    added = []
    for relative, index, applicable, check in generator.sample(pool, count):
        suffix = Path(relative).suffix
        lines = (root / relative).read_text().splitlines()
        stripped = lines[index].strip()
        operator = generator.choice(applicable)
        sites = operator_sites(suffix, operator, stripped)
        start, end, replacement = generator.choice(sites)
        code = code_part(stripped, suffix)
        target = code[start:end]
        occurrence = [m.start() for m in re.finditer(re.escape(target), code)].index(start)
        before, after = neighbours(lines, index)
        number += 1
        added.append(dict(id=f"F{number:03d}", file=relative, line=stripped, before=before,
                          after=after, operator=operator, target=target,
                          replacement=replacement, occurrence=str(occurrence), check=check,
                          status="active", note=f"draw seed {seed}" + (f", {note}" if note else "")))
    failing = sorted(name for name, ok in results.items() if not ok)
    if failing:
        print("not drawn from, check fails on the clean tree: " + ", ".join(failing))
    write_table(table_path, rows + added)
    return added


# ============================================================================
# Run
# ============================================================================

# The copy is the index, not the work tree, so edits that are not staged
# never reach a run. In a clean checkout the two are the same.
def copy_tree(root, destination):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    result = subprocess.run(["git", "checkout-index", "-a", "-f", f"--prefix={destination}/"],
                            cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        raise FaultError("git checkout-index failed: " + result.stderr.strip())


def run_check(name, tree, log_path, limit):
    command, no_build = check_command(name)
    start = time.time()
    try:
        result = subprocess.run(command, cwd=tree, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=limit)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    log_path.write_text(output)
    seconds = time.time() - start
    if code is None:
        return "time-out", seconds
    if code == 0:
        return "pass", seconds
    if no_build and re.search(no_build, output):
        return "no build", seconds
    return "fail", seconds


def apply_fault(row, files, tree):
    candidates = [f for f in files if Path(f).suffix in OPERATORS]
    relative, index = locate(tree, row, candidates)
    path = tree / relative
    lines = path.read_text().splitlines(keepends=True)
    text = lines[index]
    ending = text[len(text.rstrip("\r\n")):]
    mutated = mutate_line(text.rstrip("\r\n"), row, Path(relative).suffix)
    lines[index] = mutated + ending
    path.write_text("".join(lines))
    return relative, index + 1, text.strip(), mutated.strip()


def run(root, table_path, work, only, jobs, limit, baseline):
    rows = read_table(table_path)
    active = [row for row in rows if row["status"] == "active" and (not only or row["id"] in only)]
    if only and len(active) != len(only):
        raise FaultError("unknown or inactive id in " + ", ".join(only))
    if not only and len(active) < 3:
        raise FaultError(f"{len(active)} active faults, at least 3 are needed")
    if not only and not any(row["file"].startswith("constraints/") for row in active):
        raise FaultError("no active fault in constraints")

    files = tracked_files(root)
    work.mkdir(parents=True, exist_ok=True)
    logs = work / "logs"
    logs.mkdir(exist_ok=True)

    # Every fault is placed before any check runs, so a lost anchor stops the
    # run at once.
    placed = {}
    for row in active:
        tree = work / row["id"]
        copy_tree(root, tree)
        placed[row["id"]] = apply_fault(row, files, tree)
        relative, number, old, new = placed[row["id"]]
        print(f"{row['id']} {relative}:{number} {row['operator']}\n     - {old}\n     + {new}")

    # A check that fails on the clean tree cannot judge a fault, so its
    # faults are not run and count as not caught.
    clean_failed = set()
    if baseline:
        clean = work / "clean"
        copy_tree(root, clean)
        for name in sorted({row["check"] for row in active}):
            outcome, seconds = run_check(name, clean, logs / f"clean_{safe(name)}.log", limit)
            print(f"clean {name:28s} {outcome:9s} {seconds:7.1f} s")
            if outcome != "pass":
                clean_failed.add(name)

    judged = [row for row in active if row["check"] not in clean_failed]

    def judge(row):
        return row, run_check(row["check"], work / row["id"], logs / f"{row['id']}.log", limit)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(judge, judged))

    caught = 0
    for row, (outcome, seconds) in results:
        verdict = {"fail": "caught", "time-out": "caught (time-out)", "pass": "MISSED",
                   "no build": "DOES NOT BUILD"}[outcome]
        caught += verdict.startswith("caught")
        print(f"{row['id']} {row['check']:28s} {verdict:18s} {seconds:7.1f} s  {row['operator']} "
              f"in {placed[row['id']][0]}:{placed[row['id']][1]}")
    for row in active:
        if row["check"] in clean_failed:
            print(f"{row['id']} {row['check']:28s} NOT JUDGED, the check fails on the clean tree")
    for row in rows:
        if row["status"] != "active":
            print(f"{row['id']} {row['status']:28s} not run: {row['note']}")
    print(f"faults: {caught} of {len(active)} caught")
    return 0 if caught == len(active) else 1


def safe(name):
    return re.sub(r"[^\w.-]", "_", name)


def show(root, table_path):
    rows = read_table(table_path)
    files = [f for f in tracked_files(root) if Path(f).suffix in OPERATORS]
    problems = 0
    for row in rows:
        if row["status"] != "active":
            print(f"{row['id']} {row['status']}: {row['note']}")
            continue
        try:
            relative, index = locate(root, row, files)
            text = (root / relative).read_text().splitlines()[index]
            mutated = mutate_line(text, row, Path(relative).suffix)
            print(f"{row['id']} {relative}:{index + 1} {row['operator']} -> {row['check']}\n"
                  f"     - {text.strip()}\n     + {mutated.strip()}")
        except FaultError as error:
            problems += 1
            print(f"{row['id']} ERROR {error}")
    return 1 if problems else 0


# ============================================================================
# Main
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Planted-fault table")
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--table", default=None)
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("draw", help="add rows drawn from the files given")
    drawing.add_argument("--files", nargs="+", required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--note", default="")
    drawing.add_argument("--work", default=None)

    running = commands.add_parser("run", help="plant every active fault and run its check")
    running.add_argument("--work", default=None)
    running.add_argument("--only", nargs="*", default=None)
    running.add_argument("--jobs", type=int, default=2)
    running.add_argument("--limit", type=int, default=CHECK_LIMIT)
    running.add_argument("--no-baseline", action="store_true")

    commands.add_parser("show", help="locate every active fault in the tree")

    args = parser.parse_args(argv)
    root = Path(args.root).resolve()
    table = Path(args.table).resolve() if args.table else root / "tests" / "faults" / "table.csv"
    try:
        work = Path(args.work).resolve() if getattr(args, "work", None) else \
            root / "build" / "proofs" / "faults"
        if args.command == "draw":
            rows = draw(root, table, args.files, args.count, args.seed, args.note, work / "snapshot")
            for row in rows:
                print(f"{row['id']} {row['file']} {row['operator']} {row['check']}: {row['line']}")
            return 0
        if args.command == "run":
            return run(root, table, work, args.only, args.jobs, args.limit, not args.no_baseline)
        return show(root, table)
    except FaultError as error:
        print(f"faults: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
