#!/usr/bin/env python3
# ============================================================================
# faults.py
# Plants histogram faults and checks that the testbench catches each
# ============================================================================
"""Usage: faults.py [NAME ...]

Each fault is one text replacement in a copy of rtl/sort/tot_histogram.sv,
built and run with tests/unit/histogram/run.sh. A fault counts as caught
only when the run fails, and a copy that does not build is a failure of the
script. The unchanged copy is run first and must pass. A
replacement that does not match exactly once and a fault that the run
misses are each reported as a failure. A fault listed as equivalent must
pass, and fails the script when it is caught.
"""
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "histogram" / "faults"

# name, original text, faulty text, equivalent
FAULTS = [
    ("no-first-forward",
     "forward_first  <= lookup_write && (take_read ? same_lookup[0] : holding ? same_lookup[1] : same_lookup[2]);",
     "forward_first  <= 1'b0;", False),
    ("no-second-forward",
     "forward_second <= update_write && (take_read ? same_update[0] : holding ? same_update[1] : same_update[2]);",
     "forward_second <= 1'b0;", False),
    ("wrapping-count",
     ": incremented[VALUE_WIDTH-1:0] | {VALUE_WIDTH{incremented[VALUE_WIDTH]}};",
     ": incremented[VALUE_WIDTH-1:0];", False),
    ("clear-bank-kept",
     "assign flash_bank = (clear_q && snapshot_bank == clear_bank) ? !clear_bank : clear_bank;",
     "assign flash_bank = clear_bank;", False),
    ("snapshot-rows-kept",
     "if (por || snapshot)\n          snapshot_rows[r] <= 1'b0;",
     "if (por)\n          snapshot_rows[r] <= 1'b0;", False),
    ("snapshot-zero-ignored",
     "snapshot_memory[update_index] <= {update_clear_before, update_base};",
     "snapshot_memory[update_index] <= {1'b0, update_base};", False),
    ("row-flags-not-kept",
     "next_since_snapshot = (row_since_snapshot ? since_snapshot : '0) | hit;",
     "next_since_snapshot = hit;", False),
    ("tap-before-held",
     "                      : holding   ? held[0]\n                      :             tap_index;",
     "                      : holding && !tap_valid ? held[0]\n                      :             tap_index;", False),
    ("hold-unbounded",
     "holding && int'(held_age[0]) + 2 >= HOLD_DEPTH\n"
     "                        :             held_count >= HOLD_WIDTH'(2) && int'(held_age[1]) + 2 >= HOLD_DEPTH;",
     "holding && int'(held_age[0]) + 2 >= HOLD_DEPTH + 1\n"
     "                        :             held_count >= HOLD_WIDTH'(2) && int'(held_age[1]) + 2 >= HOLD_DEPTH + 1;", False),
    # Equivalent: a touch in the cycle of a CLEAR that moves the clear bank
    # marks the bank that is frozen, and that bank is only read for bins
    # untouched since the SNAPSHOT, which the touched bin is not.
    ("clear-before-touch",
     "else if (row_select[r] && clear_bank == 1'(b))",
     "else if (row_select[r] && clear_bank == 1'(b) && !clear_q)", True),
    ("snapshot-before-clear",
     "if (snapshot)\n        snapshot_bank <= flash_bank;",
     "if (snapshot)\n        snapshot_bank <= clear_bank;", False),
]


def run(rtl_dir: Path, build: Path) -> str:
    """'pass', 'fail', or 'build' when a testbench build failed."""
    env = dict(os.environ, HISTOGRAM_RTL=str(rtl_dir), HISTOGRAM_BUILD=str(build))
    result = subprocess.run([str(HERE / "run.sh")], env=env, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    for line in lines[:3]:
        print("    " + line)
    if any(line.endswith("does not build") for line in lines):
        return "build"
    return "pass" if result.returncode == 0 else "fail"


def main() -> int:
    names = sys.argv[1:]
    source = (ROOT / "rtl" / "sort" / "tot_histogram.sv").read_text()
    failures = []

    clean = BUILD / "unchanged"
    shutil.rmtree(clean, ignore_errors=True)
    clean.mkdir(parents=True)
    shutil.copy(ROOT / "rtl" / "sort" / "sorter_pkg.sv", clean)
    (clean / "tot_histogram.sv").write_text(source)
    if run(clean, clean / "build") != "pass":
        print("FAIL unchanged design fails its testbench")
        return 1
    print("PASS unchanged design passes")

    caught = 0
    for name, original, faulty, equivalent in FAULTS:
        if names and name not in names:
            continue
        if source.count(original) != 1:
            failures.append(name)
            print(f"FAIL {name}: the original text occurs {source.count(original)} times")
            continue
        folder = BUILD / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        shutil.copy(ROOT / "rtl" / "sort" / "sorter_pkg.sv", folder)
        (folder / "tot_histogram.sv").write_text(source.replace(original, faulty))
        outcome = run(folder, folder / "build")
        passes = outcome == "pass"
        # A copy that does not build shows nothing about the testbench
        if outcome == "build":
            failures.append(name)
            print(f"FAIL {name}: the faulty copy does not build")
        elif equivalent and passes:
            print(f"PASS {name}: equivalent, passes")
        elif equivalent:
            failures.append(name)
            print(f"FAIL {name}: listed as equivalent but caught")
        elif passes:
            failures.append(name)
            print(f"FAIL {name}: not caught")
        else:
            caught += 1
            print(f"PASS {name}: caught")
    print(f"{caught} caught, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
