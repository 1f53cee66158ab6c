#!/usr/bin/env python3
# ============================================================================
# check_netlist.py
# Memory mapping and synchronizer names in a Yosys netlist
# ============================================================================
import argparse
import collections
import json
import sys

BLOCK_RAMS = ("DP16KD", "PDPW16KD")
DISTRIBUTED_RAMS = ("TRELLIS_DPR16X4",)


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return ok


def flip_flop_outputs(module):
    bits = set()
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--block-rams", type=int, help="exact number of block RAM cells")
    parser.add_argument("--sync", nargs="*", default=[], help="synchronizer net names")
    parser.add_argument("--copies", nargs="*", default=[], metavar="NAME=N",
                        help="a net of N register copies, each bit from a flip-flop of its own")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            module = json.load(handle)["modules"][arguments.top]
    except (OSError, KeyError, ValueError) as error:
        report(False, f"{arguments.label}.netlist", f"cannot read {arguments.netlist}: {error}")
        return 1

    counts = collections.Counter(cell["type"] for cell in module["cells"].values())
    results = []

    # Storage primitives
    if arguments.block_rams is not None:
        block = sum(counts[name] for name in BLOCK_RAMS)
        distributed = sum(counts[name] for name in DISTRIBUTED_RAMS)
        unmapped = sum(count for name, count in counts.items() if name.startswith("$"))
        text = ", ".join(f"{counts[name]} {name}" for name in BLOCK_RAMS + DISTRIBUTED_RAMS)
        results.append(report(block == arguments.block_rams and distributed == 0 and unmapped == 0,
                              f"{arguments.label}.block_ram",
                              f"{text}, {unmapped} unmapped cells, expected {arguments.block_rams} block RAM "
                              f"and no distributed RAM"))

    # Synchronizer names kept on flip-flop outputs
    outputs = flip_flop_outputs(module)
    for name in arguments.sync:
        nets = [(key, net) for key, net in module["netnames"].items()
                if key == name or key.endswith("." + name)]
        if not nets:
            results.append(report(False, f"{arguments.label}.sync_name.{name}", "net not in the netlist"))
            continue
        key, net = nets[0]
        kept = str(net.get("attributes", {}).get("keep", "0")).strip("0") != ""
        registered = all(bit in outputs for bit in net["bits"])
        results.append(report(kept and registered, f"{arguments.label}.sync_name.{name}",
                              f"{key}, {len(net['bits'])} bits, keep {'set' if kept else 'missing'}, "
                              f"{'every bit' if registered else 'not every bit'} driven by a flip-flop"))

    # Register copies that synthesis must not merge
    for item in arguments.copies:
        name, _, count = item.partition("=")
        nets = [(key, net) for key, net in module["netnames"].items()
                if key == name or key.endswith("." + name)]
        if not nets or not count.isdigit():
            results.append(report(False, f"{arguments.label}.copies.{name}", "net not in the netlist or no count"))
            continue
        key, net = nets[0]
        bits = net["bits"]
        own = len(bits) == int(count) and len(set(bits)) == len(bits) and all(bit in outputs for bit in bits)
        results.append(report(own, f"{arguments.label}.copies.{name}",
                              f"{key}, {len(bits)} bits on {len(set(bits))} nets, expected {count} copies, "
                              f"{'each' if own else 'not each'} from a flip-flop of its own"))

    if not results:
        report(False, f"{arguments.label}.netlist", "nothing was checked")
        return 1
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
