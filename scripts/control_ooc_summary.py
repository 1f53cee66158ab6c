#!/usr/bin/env python3
# ============================================================================
# control_ooc_summary.py
# Summary table of the control out-of-context runs
# ============================================================================
# usage: control_ooc_summary.py <run directory>
# Fails when a statistics file or report is missing or unreadable, or when a
# placed unit meets 166 MHz on fewer than three of the four seeds.

import json
import re
import sys
from pathlib import Path

TARGET_MHZ = 166.0
SEEDS = range(1, 5)
SEEDS_NEEDED = 3
PLACED = ["control", "bus_target", "time_receiver"]
SYNTHESIZED = ["control", "run_control", "bus_target", "time_receiver"]


def cell_count(stat, name):
    match = re.search(rf"^\s+(\d+)\s+{name}\s*$", stat, re.M)
    return int(match.group(1)) if match else 0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: control_ooc_summary.py <run directory>")
    out = Path(sys.argv[1])
    failed = []

    print("| Unit | LUT4 | CCU2C | FF | TRELLIS_COMB | Fmax seeds 1-4 (MHz) |")
    print("|------|------|-------|----|--------------|----------------------|")
    for unit in SYNTHESIZED:
        stat_file = out / f"{unit}_stat.txt"
        if not stat_file.exists():
            sys.exit(f"FAIL missing {stat_file}")
        stat = stat_file.read_text()
        lut4 = cell_count(stat, "LUT4")
        if lut4 == 0:
            sys.exit(f"FAIL no LUT4 count in {stat_file}")
        for ram in ["DP16KD", "PDPW16KD", "TRELLIS_DPR16X4"]:
            if cell_count(stat, ram):
                print(f"note: {unit} uses {cell_count(stat, ram)} {ram}")

        fmax = []
        comb = "-"
        if unit in PLACED:
            for seed in SEEDS:
                report = out / f"{unit}_{seed}.json"
                if not report.exists():
                    sys.exit(f"FAIL missing {report}")
                data = json.loads(report.read_text())
                fmax.append(float(data["fmax"]["clk"]["achieved"]))
                comb = data["utilization"]["TRELLIS_COMB"]["used"]
            met = sum(value >= TARGET_MHZ for value in fmax)
            if met < SEEDS_NEEDED:
                failed.append((unit, met))
        text = " / ".join(f"{value:.1f}" for value in fmax) if fmax else "synthesis only"
        print(f"| {unit} | {lut4} | {cell_count(stat, 'CCU2C')} | "
              f"{cell_count(stat, 'TRELLIS_FF')} | {comb} | {text} |")

    for unit, met in failed:
        print(f"FAIL {unit} meets {TARGET_MHZ:.0f} MHz on {met} of {len(SEEDS)} seeds, "
              f"{SEEDS_NEEDED} needed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
