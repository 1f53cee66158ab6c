#!/usr/bin/env python3
# ============================================================================
# check_crossings.py
# Classifies and bounds every routed clock-domain crossing
# ============================================================================
# usage: check_crossings.py <report.json> [<routed.json>]
# The report must come from nextpnr --report with --detailed-timing-report, and
# the netlist from nextpnr --write on the same run. Without a netlist argument
# routed.json beside the report is read.
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_plan import CLOCKS, clock_of_event  # noqa: E402

# nextpnr-ecp5 times the TRELLIS_FF data inputs with a setup time of 0 ns, so
# the bounds below are the periods themselves.
SETUP_NS = 0.0

DATA_PORTS = {"M", "DI"}
RESET_PORTS = {"LSR", "RST"}
RAM_PORT = re.compile(r"(DI[AB]|AD[AB]|CE[AB]|OCE[AB]|WE[AB]|CS[AB]|RST[AB])\d*$")

# ----------------------------------------------------------------------------
# Naming and structure rules
# ----------------------------------------------------------------------------
# Yosys names a flip-flop cell after one alias of its output net, so a
# register that drives a port can carry a name from another module, and a net
# can carry a LUT's name. Only synchronizers are found by name:
#   sync_              first stage of a synchronizer, kept; one register name
#                      per synchronized bus and source clock. It must feed
#                      flip-flop data inputs and nothing else. A later stage
#                      may take the name of its output net and is found by
#                      its data input and shared reset.
#   sync_reset_stages  reset synchronizer stage; the last stage may take the
#                      parent's net name and is found by its data input
# Held data is found from the routed netlist alone. Its register takes the
# source register straight on its M input, and its clock enable is a function
# of a later stage of a synchronizer whose first stage samples the same source
# clock. The data may launch on the edge that launches the qualifier, so it
# must arrive within two destination periods.
# The reset of a DDR I/O cell from another clock is accepted when every clock
# of the cell passes an ECLKSYNCB whose STOP comes straight from a register on
# the clock of the reset register, which is how the start sequence holds the
# edge clock while it resets the cell.
SYNC_NAME = "sync_"
RESET_STAGE_NAME = "sync_reset_stages"

COMB_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1", "DI0", "DI1")
CLOCK_PATH = {"TRELLIS_ECLKBUF": "ECLKI", "DCCA": "CLKI", "CLKDIVF": "CLKI", "ECLKSYNCB": "ECLKI"}
IO_REGISTERS = ("IOLOGIC", "SIOLOGIC")
ENABLE_DEPTH = 12
STAGE_HOPS = 4


Bus = collections.namedtuple("Bus", "name source destination bits latest skew bound ok")


def stem(cell):
    """Register name without the cell suffix that Yosys and nextpnr add."""
    return re.sub(r"(_TRELLIS_FF.*|\[\d+\])$", "", cell)


def period(clock):
    return CLOCKS[clock][1]


# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        top = next((m for m in modules.values() if m.get("attributes", {}).get("top")), None)
        if top is None:
            if len(modules) != 1:
                raise ValueError("netlist names no top module")
            top = next(iter(modules.values()))
        self.cells = top["cells"]
        if not self.cells:
            raise ValueError("netlist holds no cell")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))

    def kind(self, name):
        return self.cells[name]["type"] if name in self.cells else None

    def input_bit(self, name, port):
        bits = self.cells.get(name, {}).get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def register_loads_only(self, name):
        """Whether a flip-flop's output goes to flip-flop M inputs and nowhere else."""
        bit = self.input_bit(name, "Q")
        return bit is not None and all(self.kind(cell) == "TRELLIS_FF" and port == "M"
                                       for cell, port in self.loads[bit])

    def enable_registers(self, name):
        """Flip-flops in the logic cone of a flip-flop's clock enable."""
        start = self.input_bit(name, "CE")
        if start is None:
            return set()
        found, seen, frontier = set(), {start}, [start]
        for _ in range(ENABLE_DEPTH):
            following = []
            for bit in frontier:
                cell, port = self.driver.get(bit, (None, None))
                if self.kind(cell) == "TRELLIS_FF" and port == "Q":
                    found.add(cell)
                elif self.kind(cell) == "TRELLIS_COMB":
                    for comb_input in COMB_INPUTS:
                        source = self.input_bit(cell, comb_input)
                        if source is not None and source not in seen:
                            seen.add(source)
                            following.append(source)
            frontier = following
        return found

    def clock_stops(self, name, port):
        """ECLKSYNCB cells on the clock path into a cell's clock port."""
        stops = set()
        for _ in range(8):
            bit = self.input_bit(name, port)
            name, _ = self.driver.get(bit, (None, None)) if bit is not None else (None, None)
            kind = self.kind(name)
            if kind not in CLOCK_PATH:
                break
            if kind == "ECLKSYNCB":
                stops.add(name)
            port = CLOCK_PATH[kind]
        return stops

    def stopped_from(self, io_cell, register):
        """Whether every clock of an I/O cell is stopped from the clock of a register."""
        clock = self.input_bit(register, "CLK")
        ports = [port for port in ("ECLK", "CLK") if self.input_bit(io_cell, port) is not None]
        if clock is None or not ports:
            return False
        for port in ports:
            stops = self.clock_stops(io_cell, port)
            if not stops:
                return False
            for stop in stops:
                bit = self.input_bit(stop, "STOP")
                driver, driver_port = self.driver.get(bit, (None, None)) if bit is not None else (None, None)
                if self.kind(driver) != "TRELLIS_FF" or driver_port != "Q" or self.input_bit(driver, "CLK") != clock:
                    return False
        return True

    def stage_source(self, name, first_stages):
        """Source clock of the synchronizer of which a flip-flop is a later stage."""
        for _ in range(STAGE_HOPS):
            bit = self.input_bit(name, "M")
            cell, port = self.driver.get(bit, (None, None)) if bit is not None else (None, None)
            if self.kind(cell) != "TRELLIS_FF" or port != "Q":
                return None
            if cell in first_stages:
                return first_stages[cell]
            name = cell
        return None


# ----------------------------------------------------------------------------
# Crossings from the report
# ----------------------------------------------------------------------------
def collect(report):
    faults = []
    nets = report.get("detailed_net_timings")
    if not nets:
        raise ValueError("report has no detailed_net_timings (nextpnr --detailed-timing-report)")

    data_driver = {}
    ram_clocks = collections.defaultdict(set)
    crossings = []
    unknown = set()

    for net in nets:
        launch, launch_net = clock_of_event(net["event"])
        if launch is None and launch_net is not None:
            unknown.add(launch_net)
        entries = collections.defaultdict(list)
        for endpoint in net["endpoints"]:
            entries[(endpoint["cell"], endpoint["port"])].append(endpoint)
        for (cell, port), group in entries.items():
            capture, capture_net = clock_of_event(group[0]["event"])
            if capture is None and capture_net is not None:
                unknown.add(capture_net)
            if port in DATA_PORTS:
                data_driver[cell] = net["driver"]
            if RAM_PORT.match(port) and capture is not None:
                ram_clocks[cell].add(capture)

            # One net lists an endpoint once per launching clock but names
            # only the first, so a repeated endpoint has other sources.
            several = len(group) > 1
            if not several and (launch == capture):
                continue
            crossings.append({
                "net": net["net"], "driver": net["driver"], "driver_port": net["port"],
                "cell": cell, "port": port,
                "source": "several" if several else launch, "destination": capture,
                "minimum": min(float(e["delay"][0]) for e in group),
                "maximum": max(float(e["delay"][1]) for e in group),
            })
    for name in sorted(unknown):
        faults.append(f"unknown clock net '{name}'")
    rams = {cell: clocks for cell, clocks in ram_clocks.items() if len(clocks) > 1}
    return crossings, data_driver, rams, faults


def first_stage(crossing, data_driver, rams):
    """Class (a) candidate: a sync_ register that samples one clock's register."""
    return (crossing["destination"] is not None and crossing["port"] in DATA_PORTS
            and SYNC_NAME in crossing["cell"] and crossing["cell"] not in rams
            and crossing["source"] != "several"
            and (crossing["driver_port"] == "Q"
                 or (crossing["driver"].endswith("$tr_io") and crossing["driver_port"] == "O")))


def classify(crossing, data_driver, rams, netlist, first_stages):
    cell, port, driver = crossing["cell"], crossing["port"], crossing["driver"]
    several = crossing["source"] == "several"
    from_register = crossing["driver_port"] == "Q" or (driver.endswith("$tr_io") and crossing["driver_port"] == "O")

    if crossing["destination"] is None:
        return "f", "no clock at the destination"
    if port in RESET_PORTS:
        if RESET_STAGE_NAME in cell or RESET_STAGE_NAME in data_driver.get(cell, ""):
            return "d", "reset synchronizer stage"
        if SYNC_NAME in cell:
            return "d", "synchronizer stage reset"
        # A later stage can take the name of the net it drives. It is found
        # by its data input, straight from a sync_ stage on the same reset.
        stage = data_driver.get(cell, "")
        if (SYNC_NAME in stage and netlist.kind(stage) == "TRELLIS_FF"
                and netlist.input_bit(cell, "LSR") is not None
                and netlist.input_bit(cell, "LSR") == netlist.input_bit(stage, "LSR")):
            return "d", "synchronizer stage reset"
        if (netlist.kind(cell) in IO_REGISTERS and from_register
                and netlist.kind(driver) == "TRELLIS_FF" and netlist.stopped_from(cell, driver)):
            return "d", "DDR register reset while its edge clock is stopped"
        return "e", "asynchronous reset of a register that is no synchronizer stage"
    if cell in rams:
        return "e", "crossing into a block RAM port"
    if port in DATA_PORTS and SYNC_NAME in cell:
        if several:
            return "e", "synchronizer fed from several clocks"
        if not from_register:
            return "e", "logic between the source register and the synchronizer"
        if not netlist.register_loads_only(cell):
            return "e", "synchronizer first stage drives logic"
        return "a", "synchronizer first stage"
    if port in DATA_PORTS:
        if several:
            return "e", "logic of several clocks ahead of a register"
        if not from_register:
            return "e", "logic between the source register and a register that is no synchronizer"
        if port != "M" or netlist.kind(cell) != "TRELLIS_FF":
            return "e", "register that is no synchronizer and takes its data through logic"
        sources = {netlist.stage_source(register, first_stages) for register in netlist.enable_registers(cell)}
        if crossing["source"] in sources:
            return "b", "data held under a synchronized enable"
        if sources - {None}:
            return "e", "register enabled by a synchronizer of another source clock"
        return "e", "register that is no synchronizer and takes no synchronized enable"
    return "e", "crossing into a port that is neither data nor reset"


def held_bound(crossing):
    return 2 * period(crossing["destination"]) - SETUP_NS


def skew_bound(source, destination):
    shorter = period(destination) if source not in CLOCKS else min(period(source), period(destination))
    return shorter - SETUP_NS


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
CLASS_NAMES = {
    "a": "(a) synchronizer first stage",
    "b": "(b) held data, synchronized enable",
    "c": "(c) dual-clock block RAM",
    "d": "(d) asynchronous reset input",
    "e": "(e) unsynchronized crossing",
    "f": "(f) no destination clock",
}


def name_of(clock):
    return clock if clock else "pins"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_crossings.py <report.json> [<routed.json>]")
    report_path = sys.argv[1]
    netlist_path = sys.argv[2] if len(sys.argv) == 3 else os.path.join(os.path.dirname(report_path),
                                                                       "routed.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        crossings, data_driver, rams, faults = collect(report)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"FAULT cannot read {report_path}: {error}")
        return 1
    try:
        netlist = Netlist(netlist_path)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, StopIteration) as error:
        print(f"FAULT cannot read the netlist {netlist_path}: {error}")
        return 1
    if not crossings:
        faults.append("the report holds no crossing at all")
    missing = sorted({c["cell"] for c in crossings if c["cell"] not in netlist.cells})
    if missing:
        faults.append(f"{len(missing)} endpoint cell(s) of the report are not in the netlist, "
                      f"first {missing[0]}; report and netlist are from different runs")

    first_stages = {c["cell"]: c["source"] for c in crossings if first_stage(c, data_driver, rams)}
    by_class = collections.defaultdict(list)
    for crossing in crossings:
        crossing["class"], crossing["reason"] = classify(crossing, data_driver, rams, netlist, first_stages)
        by_class[crossing["class"]].append(crossing)

    # Synchronized buses
    buses = collections.defaultdict(list)
    for crossing in by_class["a"]:
        buses[(stem(crossing["cell"]), crossing["source"], crossing["destination"])].append(crossing)
    bus_rows = []
    for (name, source, destination), bits in sorted(buses.items()):
        skew = max(b["maximum"] for b in bits) - min(b["minimum"] for b in bits)
        bound = skew_bound(source, destination)
        bus_rows.append(Bus(name, source, destination, len(bits), max(b["maximum"] for b in bits),
                            skew, bound, skew < bound))

    # Held data
    held_rows = []
    for crossing in by_class["b"]:
        bound = held_bound(crossing)
        held_rows.append((crossing, bound, crossing["maximum"] < bound))

    # FIFO discard hold
    discard_rows = []
    releases = {bus.name[:-len(".sync_release_gray_first")]: (bus.name, bus.source, bus.destination)
                for bus in bus_rows if bus.name.endswith(".sync_release_gray_first")}
    for fifo, key in sorted(releases.items()):
        requests = [bits for (name, _, _), bits in buses.items() if name == fifo + ".sync_hold_request_first"]
        if not requests:
            faults.append(f"{fifo}: release pointer crosses but no hold request to sync_hold_request_first")
            continue
        latest = max(b["maximum"] for b in buses[key])
        earliest = min(b["minimum"] for bits in requests for b in bits)
        bound = period(key[2]) - SETUP_NS
        discard_rows.append((fifo, latest, earliest, latest - earliest, bound, latest - earliest < bound))

    # Class table
    print(f"{'Class':34s} {'Endpoints':>9s} {'Worst max (ns)':>15s} {'Worst figure':>30s}  Result")
    for key in "abcdef":
        items = by_class[key]
        worst = max((c["maximum"] for c in items), default=0.0)
        figure, result = "", "listed"
        if key == "a":
            failing = [bus for bus in bus_rows if not bus.ok]
            if bus_rows:
                worst_bus = max(bus_rows, key=lambda bus: bus.skew / bus.bound)
                figure = f"skew {worst_bus.skew:.2f} of {worst_bus.bound:.2f} ns"
            result = "FAIL" if failing else "pass"
        elif key == "b":
            if held_rows:
                row = max(held_rows, key=lambda r: r[0]["maximum"] / r[1])
                figure = f"{row[0]['maximum']:.2f} of {row[1]:.2f} ns"
            failing = [r for r in held_rows if not r[2]] + [r for r in discard_rows if not r[5]]
            result = "FAIL" if failing else "pass"
        elif key == "c":
            print(f"{CLASS_NAMES[key]:34s} {len(rams):>9d} {'-':>15s} {'RAMs, not a routed crossing':>30s}  listed")
            continue
        elif key == "e":
            result = "FAIL" if items else "pass"
        print(f"{CLASS_NAMES[key]:34s} {len(items):>9d} {worst:>15.2f} {figure:>30s}  {result}")

    several = [c for c in crossings if c["source"] == "several"]
    if several:
        print(f"\n{len(several)} endpoint(s) take arrivals from several clocks on one net, which only logic")
        print("ahead of the register can cause, and are listed as unsynchronized.")

    print("\nSynchronized buses, skew = latest arrival less earliest arrival")
    print(f"{'Bus':52s} {'From':9s} {'To':9s} {'Bits':>4s} {'Latest':>6s} {'Skew':>6s} {'Bound':>6s}  Result")
    for bus in bus_rows:
        if bus.bits > 1:
            print(f"{bus.name:52s} {name_of(bus.source):9s} {name_of(bus.destination):9s} {bus.bits:4d} "
                  f"{bus.latest:6.2f} {bus.skew:6.2f} {bus.bound:6.2f}  {'pass' if bus.ok else 'FAIL'}")
    single = [bus for bus in bus_rows if bus.bits == 1]
    print(f"({len(single)} single-bit synchronizers not shown; their skew is below every bound:"
          f" {'yes' if all(bus.ok for bus in single) else 'NO'})")

    if held_rows:
        worst = {}
        for crossing, bound, ok in held_rows:
            key = (name_of(crossing["source"]), name_of(crossing["destination"]))
            if key not in worst or crossing["maximum"] - bound > worst[key][0]["maximum"] - worst[key][1]:
                worst[key] = (crossing, bound, ok)
        print("\nHeld data, latest arrival against two destination periods")
        print(f"{'From':9s} {'To':9s} {'Worst net':46s} {'Max':>6s} {'Bound':>6s}  Result")
        for (source, destination), (crossing, bound, ok) in sorted(worst.items()):
            print(f"{source:9s} {destination:9s} {crossing['net'][:46]:46s} {crossing['maximum']:6.2f} "
                  f"{bound:6.2f}  {'pass' if ok else 'FAIL'}")

    if discard_rows:
        print("\nFIFO discard, latest read pointer less earliest hold request against the write period")
        print(f"{'FIFO':30s} {'Pointer':>8s} {'Request':>8s} {'Diff':>6s} {'Bound':>6s}  Result")
        for fifo, latest, earliest, difference, bound, ok in discard_rows:
            print(f"{fifo:30s} {latest:8.2f} {earliest:8.2f} {difference:6.2f} {bound:6.2f}  {'pass' if ok else 'FAIL'}")

    if rams:
        print("\nDual-clock block RAMs (storage written on one clock, read on the other)")
        for cell, clocks in sorted(rams.items()):
            print(f"  {cell:46s} {' and '.join(sorted(clocks))}")

    if by_class["f"]:
        print("\nNo destination clock (output pins and clock-control inputs)")
        for crossing in sorted(by_class["f"], key=lambda c: c["cell"]):
            print(f"  {name_of(crossing['source']):9s} {crossing['driver'][:40]:40s} -> {crossing['cell']}.{crossing['port']}")

    for crossing in by_class["e"]:
        faults.append(f"unsynchronized {name_of(crossing['source'])} -> {name_of(crossing['destination'])}: "
                      f"net {crossing['net']} from {crossing['driver']} to {crossing['cell']}.{crossing['port']} "
                      f"({crossing['reason']})")
    for bus in bus_rows:
        if not bus.ok:
            faults.append(f"bus {bus.name} {name_of(bus.source)} -> {name_of(bus.destination)}: "
                          f"skew {bus.skew:.2f} ns against {bus.bound:.2f} ns")
    for crossing, bound, ok in held_rows:
        if not ok:
            faults.append(f"held net {crossing['net']} to {crossing['cell']}: {crossing['maximum']:.2f} ns "
                          f"against {bound:.2f} ns")
    for fifo, latest, earliest, difference, bound, ok in discard_rows:
        if not ok:
            faults.append(f"{fifo} discard: {difference:.2f} ns against {bound:.2f} ns")

    print()
    for fault in faults:
        print("FAULT " + fault)
    print(f"Crossings: {len(crossings)} endpoints, {len(by_class['e'])} unsynchronized, {len(faults)} fault(s)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
