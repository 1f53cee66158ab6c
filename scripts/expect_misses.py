#!/usr/bin/env python3
# ============================================================================
# expect_misses.py
# Runs a test command whose listed failures are known misses
# ============================================================================
# usage: expect_misses.py <miss list file> -- <command ...>
# The command prints "PASS name..." and "FAIL name..." lines. It passes only
# when every FAIL is listed, every listed check ran and still fails, and the
# command printed at least one PASS line. A name "case/check" is one check of
# a case, so a listed check covers that check alone, and a FAIL of the bare
# case name is a failure of the case that no listed check covers.
import re
import subprocess
import sys


def main():
    if "--" not in sys.argv or sys.argv.index("--") != 2:
        sys.exit("usage: expect_misses.py <miss list file> -- <command ...>")
    listed = {}
    for raw in open(sys.argv[1]):
        line = raw.strip()
        if line and not line.startswith("#"):
            name, _, reason = line.partition(" ")
            listed[name] = reason.strip()
    command = sys.argv[3:]
    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)

    passed, failed = set(), set()
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) ([^: ]+)", line)
        if match:
            (passed if match.group(1) == "PASS" else failed).add(match.group(2))
    faults = []
    if not passed:
        faults.append("the command printed no PASS line")
    for name in sorted(failed - set(listed)):
        faults.append(f"unlisted failure {name}")
    for name in sorted(set(listed) - failed):
        case = name.partition("/")[0]
        state = "now passes" if name in passed or case in passed else "did not run"
        faults.append(f"listed miss {name} {state}; update the list")
    for name in sorted(failed & set(listed)):
        print(f"MISS {name}: {listed[name]}")
    if result.returncode != 0 and not failed:
        faults.append(f"command exited {result.returncode} without a FAIL line")
    for fault in faults:
        print("FAULT " + fault)
    print(f"Known misses: {len(failed & set(listed))}, other failures: {len(faults)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
