#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Draws planted faults and checks that CI catches each
# ============================================================================
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations", "table.csv")
FIELDS = ["id", "file", "occurrence", "line", "operator", "original", "mutated",
          "checks", "status", "note"]

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------
# Each operator is (name, file kinds, pattern, replacement). The pattern must
# match inside the drawn line, and the first match is replaced.
OPERATORS = [
    ("equal-to-unequal",   "rtl", r"(?<![=!<>])==(?!=)",          "!="),
    ("unequal-to-equal",   "rtl", r"!=(?!=)",                     "=="),
    ("greater-to-greater-equal", "rtl", r"(?<![-=>])>(?![>=])",   ">="),
    ("greater-equal-to-greater", "rtl", r">=",                    ">"),
    ("plus-to-minus",      "rtl", r"(?<=\s)\+(?=\s)",             "-"),
    ("and-to-or",          "rtl", r"&&",                          "||"),
    ("or-to-and",          "rtl", r"\|\|",                        "&&"),
    ("one-to-zero",        "rtl", r"1'b1",                        "1'b0"),
    ("zero-to-one",        "rtl", r"1'b0",                        "1'b1"),
    ("negate-condition",   "rtl", r"\bif \((.*)\)\s*(begin)?\s*$", r"if (!(\1)) \2"),
    ("decimal-plus-one",   "rtl", r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", None),
    ("halve-frequency",    "lpf", r"([0-9.]+)(\s*MHz)",           None),
    ("swap-site",          "lpf", r'SITE "([A-Z]+)([0-9]+)"',     None),
    ("change-io-type",     "lpf", r"IO_TYPE=LVDS\b",              "IO_TYPE=LVCMOS25"),
]


def replace(operator, line):
    name, _, pattern, replacement = operator
    match = re.search(pattern, line)
    if not match:
        return None
    if name == "decimal-plus-one":
        new = str(int(match.group(1)) + 1)
    elif name == "halve-frequency":
        new = f"{float(match.group(1)) / 2:g}{match.group(2)}"
    elif name == "swap-site":
        new = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    else:
        new = match.expand(replacement)
    return line[:match.start()] + new + line[match.end():]


def code_lines(path):
    kind = "lpf" if path.endswith(".lpf") else "rtl"
    lines = open(os.path.join(ROOT, path)).read().splitlines()
    seen = {}
    result = []
    for text in lines:
        stripped = text.strip()
        seen[stripped] = seen.get(stripped, 0) + 1
        if not stripped or stripped.startswith(("//", "#")):
            continue
        if kind == "rtl" and re.match(r"(module|endmodule|import|parameter|localparam|input|output|`)", stripped):
            continue
        result.append((stripped, seen[stripped], kind))
    return result


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------
def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    added = []
    files = sorted(args.files)
    for path in files:
        if not os.path.exists(os.path.join(ROOT, path)):
            sys.exit(f"draw: no file {path}")
    attempts = 0
    while len(added) < args.count:
        attempts += 1
        if attempts > 10000:
            sys.exit("draw: no applicable line found")
        path = generator.choice(files)
        lines = code_lines(path)
        if not lines:
            continue
        stripped, occurrence, kind = generator.choice(lines)
        operators = [op for op in OPERATORS if op[1] == kind and replace(op, stripped)]
        if not operators:
            continue
        operator = generator.choice(operators)
        mutated = replace(operator, stripped)
        identifier = f"M{len(rows) + len(added) + 1:03d}"
        added.append({"id": identifier, "file": path, "occurrence": str(occurrence),
                      "line": stripped, "operator": operator[0], "original": stripped,
                      "mutated": mutated, "checks": args.checks, "status": "active",
                      "note": f"drawn with seed {args.seed}"})
    write_table(rows + added)
    for row in added:
        print(f"{row['id']} {row['file']}: {row['line']}  ->  {row['mutated']}")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def find_line(copy_root, row):
    """The file's lines and the index of the row's line, or a problem text."""
    path = os.path.join(copy_root, row["file"])
    if not os.path.exists(path):
        return None, f"file {row['file']} is gone"
    lines = open(path).read().split("\n")
    count = 0
    for index, text in enumerate(lines):
        if text.strip() == row["line"]:
            count += 1
            if count == int(row["occurrence"]):
                return (lines, index), None
    return None, f"line not found (occurrence {row['occurrence']}): {row['line']}"


def apply(copy_root, row):
    found, problem = find_line(copy_root, row)
    if problem:
        return problem
    lines, index = found
    text = lines[index]
    indent = text[:len(text) - len(text.lstrip())]
    lines[index] = indent + row["mutated"]
    open(os.path.join(copy_root, row["file"]), "w").write("\n".join(lines))
    return None


# ----------------------------------------------------------------------------
# Lines
# ----------------------------------------------------------------------------
# Every active row must still find its line in this checkout, and its mutated
# text must differ from it, without building anything.
def check_lines(args):
    rows = [r for r in read_table() if r["status"] == "active"]
    if not rows:
        print("mutate: the table has no active row")
        return 1
    missing = 0
    for row in rows:
        _, problem = find_line(ROOT, row)
        if not problem and row["mutated"].strip() == row["line"]:
            problem = "mutated text equals the line"
        if problem:
            missing += 1
            print(f"MISSING {row['id']} {row['file']}: {problem}")
        else:
            print(f"FOUND   {row['id']} {row['file']}: {row['line']}")
    print(f"Rows: {len(rows) - missing} found, {missing} missing")
    return 1 if missing else 0


def passed_in_this_run(logs, names):
    """Checks of the list that passed earlier in the same check run."""
    run = os.environ.get("CHECK_RUN")
    passed = set()
    if not logs or not run:
        return passed
    for name in names:
        try:
            code, marker = open(os.path.join(logs, name + ".status")).read().splitlines()[:2]
        except (OSError, ValueError):
            continue
        if code == "0" and marker == run:
            passed.add(name)
    return passed


def run(args):
    rows = [r for r in read_table() if r["status"] == "active"]
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    if not rows:
        print("mutate: the table has no active row")
        return 1
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split()

    def copy_tree():
        work = tempfile.mkdtemp(prefix="mutant_", dir=args.scratch)
        for path in tracked:
            if os.path.exists(os.path.join(ROOT, path)):
                os.makedirs(os.path.dirname(os.path.join(work, path)) or work, exist_ok=True)
                shutil.copy2(os.path.join(ROOT, path), os.path.join(work, path))
        return work

    def run_checks(work, names):
        command = [sys.executable, "scripts/run_checks.py", "--logs", os.path.join(work, "build", "checks"),
                   "--jobs", str(len(names)), "--only"] + names
        return subprocess.run(command, cwd=work, capture_output=True, text=True)

    # Baseline
    # A mutant counts as caught only if the same checks pass on an unchanged
    # copy. Checks that already passed in this check run on this checkout are
    # taken from their status files instead of being run again.
    names = sorted({name for row in rows for name in row["checks"].split()})
    known = passed_in_this_run(args.baseline_from, names)
    missing = [name for name in names if name not in known]
    if known:
        print("baseline: passed earlier in this check run: " + " ".join(sorted(known)))
    if missing:
        work = copy_tree()
        result = run_checks(work, missing)
        print("baseline: " + (result.stdout.strip().splitlines() or ["no output"])[-1])
        if result.returncode != 0:
            print(result.stdout)
            print("mutate: the unchanged copy fails its checks, so no mutant can be judged")
            return 1
        shutil.rmtree(work, ignore_errors=True)

    # Mutants, side by side
    def judge(row):
        work = copy_tree()
        problem = apply(work, row)
        if problem:
            return row, "ERROR", [problem], work
        result = run_checks(work, row["checks"].split())
        summary = [l for l in result.stdout.splitlines() if l.startswith(("FAIL", "PASS", "Checks:"))]
        caught = result.returncode != 0 and any(l.startswith("FAIL") for l in summary)
        return row, "CAUGHT" if caught else "ESCAPED", summary, work

    caught, escaped = 0, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, verdict, summary, work in pool.map(judge, rows):
            if verdict == "ERROR":
                print(f"ERROR  {row['id']}: {summary[0]}")
                escaped.append(row["id"])
                continue
            if verdict == "CAUGHT":
                caught += 1
            else:
                escaped.append(row["id"])
            print(f"{verdict:8s} {row['id']} {row['file']}: {row['operator']}")
            for line in summary:
                print("    " + line)
            if verdict == "CAUGHT" and not args.keep:
                shutil.rmtree(work, ignore_errors=True)
    print(f"Mutants: {caught} passed, {len(escaped)} failed")
    return 1 if escaped else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--checks", required=True, help="check names that must catch it")
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--keep", action="store_true")
    run_parser.add_argument("--scratch", default="/tmp")
    run_parser.add_argument("--jobs", type=int, default=4, help="mutants run side by side")
    run_parser.add_argument("--baseline-from", help="status files of the current check run")
    sub.add_parser("lines")
    args = parser.parse_args()
    if args.command == "lines":
        return check_lines(args)
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
