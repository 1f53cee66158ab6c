#!/usr/bin/env python3
# ============================================================================
# floorplan_report.py
# Where each unit of a routed image was placed
# ============================================================================
"""Usage: floorplan_report.py ROUTED_JSON

ROUTED_JSON is written by nextpnr-ecp5 --write. Cells are grouped by the
unit prefix of their name. Columns and rows are given as the 10th and 90th
percentile and the median of the unit's cells, so that a few cells named
after a net of another unit do not widen the span.
"""
import json
import re
import sys

UNITS = [
    ("receive_left",        r"receive_left\."),
    ("receive_right",       r"receive_right\."),
    ("input FIFOs 0-17",    r"input_fifos\[([0-9]|1[0-7])\]\."),
    ("input FIFOs 18-35",   r"input_fifos\[(1[89]|2[0-9]|3[0-5])\]\."),
    ("sort.lane[0]",        r"sort\.lane\[0\]\."),
    ("sort.lane[1]",        r"sort\.lane\[1\]\."),
    ("sort.lane[2]",        r"sort\.lane\[2\]\."),
    ("sort.lane[3]",        r"sort\.lane\[3\]\."),
    ("sort.sequencer",      r"sort\.sequencer\."),
    ("sort.merge",          r"sort\.merge\."),
    ("sort.filter",         r"sort\.filter\["),
    ("sort.histograms",     r"sort\.histograms\."),
    ("sort.counters",       r"sort\.counters\."),
    ("output_fifo",         r"output_fifo\."),
    ("transmitter.framer",  r"transmitter\.framer\."),
    ("transmitter.lanes",   r"transmitter\.lanes\["),
    ("bus_master",          r"control_path\.bus_master\."),
    ("control, other",      r"control_path\."),
    ("access[0] rx_l",      r"access\[0\]\."),
    ("access[1] rx_r",      r"access\[1\]\."),
    ("access[2] sort",      r"access\[2\]\."),
    ("access[3] tx",        r"access\[3\]\."),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        with open(sys.argv[1]) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"floorplan_report: cannot read {sys.argv[1]}: {error}")
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        sys.exit("floorplan_report: expected one module in the routed netlist")

    places = {name: [] for name, _ in UNITS}
    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    for cell_name, cell in modules[0]["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        for name, pattern in patterns:
            if pattern.match(cell_name):
                places[name].append((int(match.group(1)), int(match.group(2)), cell["type"]))
                break

    empty = [name for name, cells in places.items() if not cells]
    if empty:
        sys.exit("floorplan_report: no placed cells for " + ", ".join(empty))

    print(f"{'Unit':20s} {'Cells':>6s} {'Columns':>10s} {'Median':>6s} {'Rows':>10s} {'Median':>6s} {'DP16KD':>6s}")
    for name, cells in places.items():
        columns = [x for x, _, _ in cells]
        rows = [y for _, y, _ in cells]
        rams = sum(1 for _, _, kind in cells if kind == "DP16KD")
        print(f"{name:20s} {len(cells):6d} {percentile(columns, 0.1):4d} to {percentile(columns, 0.9):3d} "
              f"{percentile(columns, 0.5):6d} {percentile(rows, 0.1):4d} to {percentile(rows, 0.9):3d} "
              f"{percentile(rows, 0.5):6d} {rams:6d}")


if __name__ == "__main__":
    main()
