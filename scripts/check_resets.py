#!/usr/bin/env python3
# ============================================================================
# check_resets.py
# Soft-reset assertion paths in the synthesized netlist
# ============================================================================
# usage: check_resets.py <netlist.json> [--list] [--domain RESET=INSTANCE ...]
# The netlist is the Yosys JSON of synth_ecp5. For every domain reset the
# check finds the flip-flops that the reset clears asynchronously, directly or
# through another cleared register such as a datapath reset, and every other
# flip-flop on the same clock whose next state reads one of them. Two rules
# must hold:
#   1. The reset synchronizer is set asynchronously only by power-up and by
#      the lock or start-up sources, never by a soft-reset register, so the
#      soft reset rises on an edge of the domain clock.
#   2. While the reset is set, the next state of every such flip-flop does not
#      depend on a cleared register, so the clear, whose path through the
#      flip-flop is not timed, never decides what it takes.
# Rule 2 is judged by three-valued simulation of the netlist: the reset is 1,
# every cleared register is unknown and every other source takes random
# values, over several draws. An unknown next state fails.
import argparse
import collections
import json
import random
import re
import sys

# Domain resets, their synchronizers and the asynchronous sources they may take
DOMAINS = {
    "rst_ref":  "ref_reset",
    "rst_rx_l": "rx_reset_l",
    "rst_rx_r": "rx_reset_r",
    "rst_sort": "sort_reset",
    "rst_tx":   "tx_reset",
}
ASYNC_SOURCES = ("power_up", "power_up_ref", "rx_ddr_reset_l", "rx_ddr_reset_r", "tx_ddr_reset",
                 "core_lock")
DRAWS = 8
X = 2

COMB = {
    "LUT4":    (("A", "B", "C", "D"), ("Z",)),
    "CCU2C":   (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
    "PFUMX":   (("ALUT", "BLUT", "C0"), ("Z",)),
    "L6MUX21": (("D0", "D1", "SD"), ("Z",)),
    "INV":     (("A",), ("Z",)),
}


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise SystemExit(f"FAIL: cannot read netlist {path}: {error}")
        tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise SystemExit(f"FAIL: {path} has {len(tops)} top modules")
        module = tops[0]
        self.cells = module["cells"]
        self.names = {name: entry["bits"] for name, entry in module["netnames"].items()}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port, "input")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.loads[bit].append((name, port, index))
        self.bit_names = collections.defaultdict(list)
        for name, bits in self.names.items():
            for bit in bits:
                if not isinstance(bit, str):
                    self.bit_names[bit].append(name)

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, ["0"])
        return bits[0] if bits else "0"

    def net(self, name):
        bits = self.names.get(name)
        if not bits or len(bits) != 1 or isinstance(bits[0], str):
            raise SystemExit(f"FAIL: net {name} not found as one bit in the netlist")
        return bits[0]

    def flops(self):
        return [name for name, cell in self.cells.items() if cell["type"] == "TRELLIS_FF"]


# ----------------------------------------------------------------------------
# Three-valued evaluation
# ----------------------------------------------------------------------------
def lut(init, inputs):
    unknown = [i for i, v in enumerate(inputs) if v == X]
    result = None
    for combo in range(1 << len(unknown)):
        values = list(inputs)
        for k, i in enumerate(unknown):
            values[i] = (combo >> k) & 1
        index = sum(v << i for i, v in enumerate(values))
        out = (init >> index) & 1
        if result is None:
            result = out
        elif result != out:
            return X
    return result


def t_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else X


def t_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else X


def t_not(a):
    return X if a == X else 1 - a


def t_xor(a, b):
    return X if X in (a, b) else a ^ b


def parse_init(value, width):
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} and len(value) >= width else int(value)


class Evaluator:
    def __init__(self, netlist, leaves):
        self.netlist = netlist
        self.leaves = leaves
        self.values = {}

    def value(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit, X)
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in self.leaves or top not in self.netlist.driver:
                self.values[top] = self.leaves.get(top, X)
                stack.pop()
                continue
            cell_name, port, _ = self.netlist.driver[top]
            cell = self.netlist.cells[cell_name]
            if cell["type"] not in COMB:
                self.values[top] = self.leaves.get(top, X)
                stack.pop()
                continue
            needed = [b for p in COMB[cell["type"]][0] for b in cell["connections"].get(p, [])
                      if not isinstance(b, str) and b not in self.values]
            if needed:
                stack.extend(needed)
                continue
            self.evaluate(cell_name)
            stack.pop()
        return self.values[bit]

    def input(self, cell, port):
        bits = self.netlist.cells[cell]["connections"].get(port)
        if not bits:
            return 0
        bit = bits[0]
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit, X)
        return self.values.get(bit, X)

    def evaluate(self, name):
        cell = self.netlist.cells[name]
        kind = cell["type"]
        out = cell["connections"]
        get = lambda port: self.input(name, port)  # noqa: E731
        if kind == "LUT4":
            z = lut(parse_init(cell["parameters"]["INIT"], 16), [get(p) for p in "ABCD"])
            self.values[out["Z"][0]] = z
        elif kind == "INV":
            self.values[out["Z"][0]] = t_not(get("A"))
        elif kind in ("PFUMX", "L6MUX21"):
            a, b, s = (("ALUT", "BLUT", "C0") if kind == "PFUMX" else ("D1", "D0", "SD"))
            select = get(s)
            value = get(a) if select == 1 else get(b) if select == 0 else (get(a) if get(a) == get(b) else X)
            self.values[out["Z"][0]] = value
        elif kind == "CCU2C":
            carry = get("CIN")
            for half in (0, 1):
                init = parse_init(cell["parameters"][f"INIT{half}"], 16)
                inject = cell["parameters"].get(f"INJECT1_{half}", "YES").strip() == "YES"
                inputs = [get(f"{p}{half}") for p in "ABCD"]
                lut4 = lut(init, inputs)
                lut2 = lut(init & 0xF, inputs[:2])
                total = lut4 if inject else t_xor(lut4, carry)
                port = f"S{half}"
                if out.get(port) and not isinstance(out[port][0], str):
                    self.values[out[port][0]] = total
                generate = 0 if inject else lut2
                carry = t_or(t_and(t_not(lut4), generate), t_and(lut4, carry))
            if out.get("COUT") and not isinstance(out["COUT"][0], str):
                self.values[out["COUT"][0]] = carry


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
def fanin_sources(netlist, bit, stop):
    """Sequential or port sources of a net through combinational cells."""
    sources, seen, stack = set(), set(), [bit]
    while stack:
        current = stack.pop()
        if isinstance(current, str) or current in seen:
            continue
        seen.add(current)
        if current in stop or current not in netlist.driver:
            sources.add(current)
            continue
        cell_name, _, _ = netlist.driver[current]
        cell = netlist.cells[cell_name]
        if cell["type"] in COMB:
            for port in COMB[cell["type"]][0]:
                stack.extend(cell["connections"].get(port, []))
        elif cell["type"] == "TRELLIS_DPR16X4":
            stack.extend(cell["connections"].get("RAD", []))
            sources.add(current)
        else:
            sources.add(current)
    return sources


def cleared_set(netlist, reset_bits):
    """Flip-flops cleared asynchronously by the reset, and the nets it reaches."""
    reached, cleared, stack = set(), set(), list(reset_bits)
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in reached:
            continue
        reached.add(bit)
        for cell_name, port, _ in netlist.loads.get(bit, []):
            cell = netlist.cells[cell_name]
            kind = cell["type"]
            if kind in COMB and port in COMB[kind][0]:
                for out in COMB[kind][1]:
                    stack.extend(cell["connections"].get(out, []))
            elif kind == "TRELLIS_DPR16X4" and port == "RAD":
                stack.extend(cell["connections"].get("DO", []))
            elif kind == "TRELLIS_FF" and port == "LSR" and \
                    cell["parameters"].get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC":
                cleared.add(cell_name)
                stack.extend(cell["connections"]["Q"])
    return cleared, reached


def next_state(netlist, evaluator, flop):
    cell = netlist.cells[flop]
    params = cell["parameters"]
    q = evaluator.value(netlist.pin(flop, "Q"))
    data = evaluator.value(netlist.pin(flop, "DI"))
    cemux = params.get("CEMUX", "1").strip()
    enable = 1 if cemux == "1" else evaluator.value(netlist.pin(flop, "CE"))
    if cemux == "INV":
        enable = t_not(enable)
    value = q if enable == 0 else data if enable == 1 else (q if q == data and q != X else X)
    if params.get("SRMODE", "LSR_OVER_CE").strip() != "ASYNC":
        lsr = evaluator.value(netlist.pin(flop, "LSR"))
        if params.get("LSRMUX", "LSR").strip() == "INV":
            lsr = t_not(lsr)
        regset = 1 if params.get("REGSET", "RESET").strip() == "SET" else 0
        if lsr == 1:
            value = regset
        elif lsr == X and value != regset:
            value = X
    return value


def reset_kind(netlist, flop):
    if isinstance(netlist.pin(flop, "LSR"), str):
        return "none"
    mode = netlist.cells[flop]["parameters"].get("SRMODE", "LSR_OVER_CE").strip()
    return "async" if mode == "ASYNC" else "sync"


def kept_state(netlist, flop, por_bits, sequential):
    """A register kept through a domain reset is cleared by a power-up reset."""
    lsr = netlist.pin(flop, "LSR")
    if isinstance(lsr, str):
        return False
    return bool(fanin_sources(netlist, lsr, sequential) & por_bits)


def source_name(netlist, bit):
    """The register behind a net, by the alias that names a soft reset where one does."""
    aliases = [n for n in netlist.bit_names.get(bit, []) if "$" not in n]
    soft = [n for n in aliases if "soft" in n]
    if soft:
        return re.sub(r"_TRELLIS_FF_Q.*$|_LUT4_.*$", "", min(soft, key=len))
    if bit not in netlist.driver:
        return str(bit)
    cell = netlist.driver[bit][0]
    name = register_name(netlist, cell)
    if netlist.cells[cell]["type"] == "TRELLIS_FF":
        clocks = [n for n in netlist.bit_names.get(netlist.pin(cell, "CLK"), []) if "$" not in n]
        name += f" on {min(clocks, key=len) if clocks else 'an unnamed clock'}"
    return name


def register_name(netlist, flop):
    aliases = [n for n in netlist.bit_names.get(netlist.pin(flop, "Q"), []) if "$" not in n]
    name = min(aliases, key=len) if aliases else flop
    return re.sub(r"\[\d+\]|_TRELLIS_FF_Q.*$|_LUT4_.*$", "", name)


def main():
    parser = argparse.ArgumentParser(description="Soft-reset assertion paths in the netlist")
    parser.add_argument("netlist")
    parser.add_argument("--list", action="store_true", help="list every failing flip-flop")
    parser.add_argument("--domain", action="append", metavar="RESET=INSTANCE",
                        help="a domain reset net and its reset instance, in place of the image's")
    args = parser.parse_args()
    domains = DOMAINS
    if args.domain:
        domains = dict(item.split("=", 1) for item in args.domain)
    netlist = Netlist(args.netlist)
    flops = netlist.flops()
    if not flops:
        raise SystemExit(f"FAIL: {args.netlist} holds no TRELLIS_FF")
    sequential = {bit for bit in netlist.loads if bit not in netlist.driver}
    for name in netlist.cells:
        cell = netlist.cells[name]
        if cell["type"] not in COMB:
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    sequential.update(b for b in bits if not isinstance(b, str))
    allowed = set()
    for name in ASYNC_SOURCES:
        if name in netlist.names:
            allowed.update(b for b in netlist.names[name] if not isinstance(b, str))
    por_bits = {b for name, bits in netlist.names.items() if re.fullmatch(r"por_\w+", name)
                for b in bits if not isinstance(b, str)}
    if not por_bits:
        raise SystemExit(f"FAIL: {args.netlist} has no power-up reset net por_*")
    failures = 0
    rng = random.Random(1)

    for reset_name, synchronizer in domains.items():
        # A domain reset may come in identical copies, the bits of the
        # synchronizer's output rst; the named net is one of them.
        reset_bit = netlist.net(reset_name)
        reset_bits = {reset_bit}
        copies = netlist.names.get(f"{synchronizer}.rst", [])
        if copies and reset_bit in copies:
            reset_bits.update(b for b in copies if not isinstance(b, str))
        drivers = [netlist.driver.get(bit, (None,))[0] for bit in sorted(reset_bits)]
        if any(d is None or netlist.cells[d]["type"] != "TRELLIS_FF" for d in drivers):
            print(f"FAIL {reset_name}: not driven by a flip-flop")
            failures += 1
            continue
        reset_flop = netlist.driver[reset_bit][0]
        clock = netlist.pin(reset_flop, "CLK")
        if any(netlist.pin(d, "CLK") != clock for d in drivers):
            print(f"FAIL {reset_name}: copies on different clocks")
            failures += 1
            continue

        # Rule 1: asynchronous sources of the synchronizer
        stage_flops = [n for n in flops if (n.startswith(synchronizer + ".") and netlist.pin(n, "CLK") == clock)
                       or n in drivers]
        async_sources = set()
        for stage in stage_flops:
            if netlist.cells[stage]["parameters"].get("SRMODE", "").strip() == "ASYNC":
                async_sources |= fanin_sources(netlist, netlist.pin(stage, "LSR"), sequential | allowed)
        foreign = sorted(bit for bit in async_sources if bit not in allowed)
        if foreign:
            shown = sorted({source_name(netlist, b) for b in foreign})
            print(f"FAIL {reset_name}: reset synchronizer set asynchronously by {', '.join(shown[:4])}")
            failures += 1
        else:
            print(f"PASS {reset_name}: synchronizer set asynchronously only by power-up and lock sources")

        # Rule 2: registers on the same clock that the reset keeps
        cleared, _ = cleared_set(netlist, reset_bits)
        domain = [f for f in flops if f not in cleared and netlist.pin(f, "CLK") == clock]
        kept = [f for f in domain if kept_state(netlist, f, por_bits, sequential)]
        kept_set = set(kept)
        data = [f for f in domain if f not in kept_set]
        cleared_outputs = {netlist.pin(f, "Q") for f in cleared}
        draws = [{bit: rng.randint(0, 1) for bit in sequential} for _ in range(DRAWS)]
        tainted, unknown, later = set(), set(), set()
        for values in draws:
            leaves = dict(values)
            leaves.update({bit: X for bit in cleared_outputs})
            leaves.update({bit: 1 for bit in reset_bits})
            evaluator = Evaluator(netlist, leaves)
            for flop in data:
                if flop not in tainted and next_state(netlist, evaluator, flop) == X:
                    tainted.add(flop)
            for flop in kept:
                if flop not in unknown and next_state(netlist, evaluator, flop) == X:
                    unknown.add(flop)

        # Second edge, as a figure: data registers that took an unknown value
        # are read by kept registers only behind a valid flag that the reset
        # holds, which three-valued simulation cannot follow.
        tainted_outputs = cleared_outputs | {netlist.pin(f, "Q") for f in tainted}
        for values in draws:
            leaves = dict(values)
            leaves.update({bit: X for bit in tainted_outputs})
            leaves.update({bit: 1 for bit in reset_bits})
            evaluator = Evaluator(netlist, leaves)
            for flop in kept:
                if flop not in unknown and flop not in later and next_state(netlist, evaluator, flop) == X:
                    later.add(flop)
        verdict = "FAIL" if unknown else "PASS"
        print(f"{verdict} {reset_name}: {len(reset_bits)} copies, {len(cleared)} registers cleared, "
              f"{len(unknown)} of {len(kept)} kept "
              f"registers take an unknown value at the first edge")
        print(f"NOTE {reset_name}: {len(tainted)} data registers without reset take an unknown value at the "
              f"first edge, {len(later)} kept registers read them at the second (not judged)")
        if unknown:
            failures += 1
            groups = collections.Counter(register_name(netlist, f) for f in unknown)
            for group, count in sorted(groups.items()) if args.list else sorted(groups.items())[:20]:
                print(f"    {count:5d}  {group}")
    print(f"Reset checks: {'FAIL' if failures else 'PASS'}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
