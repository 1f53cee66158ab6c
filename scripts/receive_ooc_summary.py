#!/usr/bin/env python3
# ============================================================================
# receive_ooc_summary.py
# Summary table of the receive out-of-context runs
# ============================================================================
# usage: receive_ooc_summary.py <run directory>
# Fails when a statistics file or report is missing or unreadable, when the
# one-link side misses 133 MHz on every seed, or when the full side meets it
# on fewer than three seeds.

import json
import re
import sys
from pathlib import Path

TARGET_MHZ = 133.0
UNITS = ["receive_link", "link_receiver", "frame_parser", "hit_decoder", "link_counters",
         "receive_side"]
OPTIONAL = {"receive_side"}
SEEDS_NEEDED = {"receive_link": 1, "receive_side": 3}


def cell_count(stat, name):
    match = re.search(rf"^\s+(\d+)\s+{name}\s*$", stat, re.M)
    return int(match.group(1)) if match else 0


def path_line(report, data):
    paths = data.get("critical_paths")
    if not paths:
        sys.exit(f"FAIL no critical path in {report}")
    path = paths[0]["path"]
    logic = sum(step["delay"] for step in path if step["type"] != "routing")
    routing = sum(step["delay"] for step in path if step["type"] == "routing")
    levels = sum(1 for step in path if step["type"] == "logic")
    return (f"{report.stem}: {path[0]['from']['cell']} -> {path[-1]['to']['cell']}, "
            f"{levels} cells, {logic:.2f} ns logic, {routing:.2f} ns routing")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: receive_ooc_summary.py <run directory>")
    out = Path(sys.argv[1])
    failed = []
    paths = []

    print("| Unit | LUT4 | CCU2C | DPR16X4 | FF | TRELLIS_COMB | Fmax by seed (MHz) |")
    print("|------|------|-------|---------|----|--------------|--------------------|")
    for unit in UNITS:
        stat_file = out / f"{unit}_stat.txt"
        if not stat_file.exists():
            if unit in OPTIONAL:
                continue
            sys.exit(f"FAIL missing {stat_file}")
        stat = stat_file.read_text()
        lut4 = cell_count(stat, "LUT4")
        if lut4 == 0:
            sys.exit(f"FAIL no LUT4 count in {stat_file}")

        fmax = []
        comb = "-"
        reports = sorted(out.glob(f"{unit}_[0-9].json"))
        for report in reports:
            data = json.loads(report.read_text())
            fmax.append(float(data["fmax"]["clk"]["achieved"]))
            comb = data["utilization"]["TRELLIS_COMB"]["used"]
            paths.append(path_line(report, data))
        if (unit == "receive_link" or unit in OPTIONAL) and not reports:
            sys.exit(f"FAIL no place-and-route report for {unit}")
        met = sum(1 for value in fmax if value >= TARGET_MHZ)
        if reports and met < SEEDS_NEEDED[unit]:
            failed.append(f"{unit} on {met} of {len(fmax)} seeds, needs {SEEDS_NEEDED[unit]}")
        text = " / ".join(f"{value:.1f}" for value in fmax) if fmax else "synthesis only"
        print(f"| {unit} | {lut4} | {cell_count(stat, 'CCU2C')} | "
              f"{cell_count(stat, 'TRELLIS_DPR16X4')} | {cell_count(stat, 'TRELLIS_FF')} | "
              f"{comb} | {text} |")

    print()
    print("Critical paths:")
    for line in paths:
        print(f"  {line}")

    if failed:
        sys.exit(f"FAIL {TARGET_MHZ:.0f} MHz met by {'; '.join(failed)}")


if __name__ == "__main__":
    main()
