#!/usr/bin/env python3
# ============================================================================
# net_fanout.py
# Nets of a synthesized netlist with the most loads
# ============================================================================
# usage: net_fanout.py <netlist.json> [--top N] [--clocks]
# The netlist is the Yosys JSON of synth_ecp5. Each net is named by its
# shortest public alias and listed with its loads by cell type and port.
# Clock nets, which nextpnr routes on the global network, are left out
# unless --clocks is given. A netlist that cannot be read fails.
import argparse
import collections
import json
import sys

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "SCLK", "CLKI", "ECLK"}


def main():
    parser = argparse.ArgumentParser(description="Nets with the most loads")
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--clocks", action="store_true", help="list clock nets too")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL: cannot read netlist {args.netlist}: {error}")
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"FAIL: {args.netlist} has {len(tops)} top modules")
    module = tops[0]
    names = {}
    for name, entry in module["netnames"].items():
        if "$" in name:
            continue
        for bit in entry["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    loads = collections.defaultdict(collections.Counter)
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads[bit][f"{cell['type']}.{port}"] += 1
    rows = []
    for bit, counter in loads.items():
        clock = sum(n for key, n in counter.items() if key.split(".")[1] in CLOCK_PORTS)
        if clock and not args.clocks:
            continue
        rows.append((sum(counter.values()), names.get(bit, f"bit {bit}"), counter))
    if not rows:
        raise SystemExit(f"FAIL: {args.netlist} has no loads")
    rows.sort(key=lambda row: (-row[0], row[1]))
    print(f"{'loads':>6}  net  (loads by cell port)")
    for total, name, counter in rows[:args.top]:
        detail = ", ".join(f"{n} {key}" for key, n in counter.most_common(3))
        print(f"{total:6d}  {name}  ({detail})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
