#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Writes the crossing-check cases, report and netlist
# ============================================================================
# usage: make_cases.py [output directory]
# Each case is a small routed design in the form nextpnr writes it: a report
# with detailed net timings (<case>.json) and a netlist (<case>.netlist.json).
# Every case but good adds one fault to the good design.
import copy
import json
import os
import sys

GENERATOR = "tests/cases/flow/crossings/make_cases.py"

CLOCK_NETS = {
    "ref":  "clock_ref",
    "rx":   "$glbnet$domain_clk[0]",
    "sort": "domain_clk[2]",
    "tx":   "$glbnet$domain_clk[3]",
}

FF_PORTS = {"CLK": "input", "M": "input", "DI": "input", "CE": "input", "LSR": "input", "Q": "output"}
COMB_PORTS = {"A": "input", "B": "input", "C": "input", "D": "input", "F": "output"}
RAM_PORTS = {"CLKA": "input", "CLKB": "input", "DIA0": "input", "ADB5": "input", "CEB": "input",
             "DOB0": "output"}
CLOCK_CELLS = {
    "ECLKSYNCB": ({"ECLKI": "input", "STOP": "input", "ECLKO": "output"}, "ECLKO"),
    "CLKDIVF":   ({"CLKI": "input", "RST": "input", "CDIVX": "output"}, "CDIVX"),
    "DCCA":      ({"CLKI": "input", "CE": "input", "CLKO": "output"}, "CLKO"),
    "IOLOGIC":   ({"ECLK": "input", "CLK": "input", "LSR": "input", "RXDATA0": "output"}, "RXDATA0"),
}
CLOCK_INPUTS = {"CLK", "ECLK", "CLKI", "ECLKI"}


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.cells = {}
        self.clock_of = {}
        self.nets = {}
        self.next_bit = 10
        self.clock_bits = {}

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def clock_bit(self, clock):
        if clock not in self.clock_bits:
            self.clock_bits[clock] = self.new_bit()
        return self.clock_bits[clock]

    def cell(self, name, kind, ports):
        self.cells[name] = {"hide_name": 0, "type": kind, "parameters": {},
                            "port_directions": dict(ports), "connections": {port: [] for port in ports}}

    def ff(self, name, clock):
        self.cell(name, "TRELLIS_FF", FF_PORTS)
        self.cells[name]["connections"]["CLK"] = [self.clock_bit(clock)]
        self.clock_of[name] = clock

    def comb(self, name, launch):
        self.cell(name, "TRELLIS_COMB", COMB_PORTS)
        self.clock_of[name] = launch

    def ram(self, name, write_clock, read_clock):
        self.cell(name, "DP16KD", RAM_PORTS)
        self.cells[name]["connections"]["CLKA"] = [self.clock_bit(write_clock)]
        self.cells[name]["connections"]["CLKB"] = [self.clock_bit(read_clock)]
        self.clock_of[name] = (write_clock, read_clock)

    def clock_cell(self, name, kind, clock=None):
        self.cell(name, kind, CLOCK_CELLS[kind][0])
        self.clock_of[name] = clock

    def pin(self, name):
        self.cell(name, "TRELLIS_IO", {"O": "output"})
        self.clock_of[name] = None

    def output(self, driver):
        kind = self.cells[driver]["type"]
        port = {"TRELLIS_FF": "Q", "TRELLIS_COMB": "F", "TRELLIS_IO": "O", "DP16KD": "DOB0"}.get(kind)
        port = port or CLOCK_CELLS[kind][1]
        connections = self.cells[driver]["connections"]
        if not connections[port]:
            connections[port] = [self.new_bit()]
            self.nets[connections[port][0]] = {"driver": driver, "port": port, "endpoints": []}
        return connections[port][0]

    def wire(self, driver, load, port, delay=(0.5, 0.6), capture=None, launch=None):
        """Connects driver to load.port; delay is (min, max) in ns."""
        bit = self.output(driver)
        self.cells[load]["connections"][port] = [bit]
        self.nets[bit]["endpoints"].append((load, port, delay, capture, launch))

    def event(self, clock):
        return "<async>" if clock is None else f"posedge {CLOCK_NETS.get(clock, clock)}"

    def report(self):
        timings = []
        for bit, net in sorted(self.nets.items()):
            driver = net["driver"]
            launch = self.clock_of[driver]
            endpoints = []
            for load, port, delay, capture, extra_launch in net["endpoints"]:
                kind = self.cells[load]["type"]
                if kind == "TRELLIS_COMB" or port in CLOCK_INPUTS:
                    continue
                if capture is None:
                    capture = self.clock_of[load]
                    if kind == "DP16KD":
                        capture = capture[0] if port.startswith("DIA") else capture[1]
                endpoints.append({"cell": load, "port": port, "event": self.event(capture),
                                  "delay": list(delay)})
                if extra_launch is not None:
                    endpoints.append({"cell": load, "port": port, "event": self.event(capture),
                                      "delay": [delay[0] + 0.3, delay[1] + 0.4]})
            if endpoints:
                timings.append({"driver": driver, "port": net["port"], "event": self.event(launch),
                                "net": driver.split("_TRELLIS")[0], "sources": [], "endpoints": endpoints})
        return {"generator": GENERATOR, "utilization": {}, "fmax": {}, "detailed_net_timings": timings}

    def netlist(self):
        cells = {}
        for name, cell in self.cells.items():
            cells[name] = copy.deepcopy(cell)
        return {"creator": GENERATOR, "modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                                          "ports": {}, "cells": cells, "netnames": {}}}}


# ----------------------------------------------------------------------------
# Good design
# ----------------------------------------------------------------------------
def synchronizer(design, stem, bits, clock, source, delays):
    for index in range(bits):
        first = f"{stem}_first_TRELLIS_FF_Q_{index}"
        second = f"{stem}_TRELLIS_FF_Q_{index}"
        design.ff(first, clock)
        design.ff(second, clock)
        design.wire(source[index], first, "M", delays[index])
        design.wire(first, second, "M", (0.4, 0.5))


def good():
    design = Design()

    # Gray bus, ref_clk to sort_clk
    gray = [f"control_path.run_control.time_gray_TRELLIS_FF_Q_{i}" for i in range(3)]
    for name in gray:
        design.ff(name, "ref")
    synchronizer(design, "access[2].time_copy.sync_gray", 3, "sort", gray, [(1.0, 1.1), (1.4, 1.5), (2.0, 2.1)])

    # Request held under its tag, ref_clk to sort_clk
    tag = [f"control_path.bus_master.request_tag_TRELLIS_FF_Q_{i}" for i in range(2)]
    data = [f"control_path.bus_master.request_address_TRELLIS_FF_Q_{i}" for i in range(2)]
    for name in tag + data:
        design.ff(name, "ref")
    synchronizer(design, "access[2].target.sync_tag", 2, "sort", tag, [(1.1, 1.2), (1.2, 1.3)])
    for index in range(2):
        design.ff(f"access[2].target.finished_tag_TRELLIS_FF_Q_{index}", "sort")
    design.comb("access[2].target.pending_LUT4_Z", "sort")
    for port, source in zip("ABCD", ["access[2].target.sync_tag_TRELLIS_FF_Q_0",
                                     "access[2].target.sync_tag_TRELLIS_FF_Q_1",
                                     "access[2].target.finished_tag_TRELLIS_FF_Q_0",
                                     "access[2].target.finished_tag_TRELLIS_FF_Q_1"]):
        design.wire(source, "access[2].target.pending_LUT4_Z", port)
    for index in range(2):
        held = f"access[2].target.bus_address_TRELLIS_FF_Q_{index}"
        design.ff(held, "sort")
        design.wire(data[index], held, "M", (1.2, 1.6))
        design.wire("access[2].target.pending_LUT4_Z", held, "CE", (0.6, 0.7))

    # Reset synchronizer, ref_clk to sort_clk
    design.ff("clocks.power_up_hold_TRELLIS_FF_Q", "ref")
    for stage in range(2):
        name = f"sort_reset.power_up_sync.sync_reset_stages_TRELLIS_FF_Q_{stage}"
        design.ff(name, "sort")
        design.wire("clocks.power_up_hold_TRELLIS_FF_Q", name, "LSR", (2.0, 2.1))
    design.wire("sort_reset.power_up_sync.sync_reset_stages_TRELLIS_FF_Q_0",
                "sort_reset.power_up_sync.sync_reset_stages_TRELLIS_FF_Q_1", "M", (0.4, 0.5))

    # Soft-reset level synchronizer, whose second stage takes its net's name
    design.ff("control_path.registers.reset_levels_TRELLIS_FF_Q", "ref")
    design.ff("sort_reset.soft_sync.sync_soft_TRELLIS_FF_Q", "sort")
    design.ff("sort_reset.soft_seen_TRELLIS_FF_Q", "sort")
    design.wire("control_path.registers.reset_levels_TRELLIS_FF_Q", "sort_reset.soft_sync.sync_soft_TRELLIS_FF_Q",
                "M", (1.5, 1.6))
    design.wire("sort_reset.soft_sync.sync_soft_TRELLIS_FF_Q", "sort_reset.soft_seen_TRELLIS_FF_Q", "M", (0.4, 0.5))
    for stage in ("sort_reset.soft_sync.sync_soft_TRELLIS_FF_Q", "sort_reset.soft_seen_TRELLIS_FF_Q"):
        design.wire("clocks.power_up_hold_TRELLIS_FF_Q", stage, "LSR", (2.0, 2.1))

    # Input FIFO: dual-clock RAM, release pointer and hold request, sort_clk to rx_clk
    design.ff("receive.link_data_TRELLIS_FF_Q", "rx")
    design.ff("input_fifos[0].fifo.read_address_TRELLIS_FF_Q", "sort")
    design.ram("input_fifos[0].fifo.memory.0.0", "rx", "sort")
    design.wire("receive.link_data_TRELLIS_FF_Q", "input_fifos[0].fifo.memory.0.0", "DIA0", (0.9, 1.0))
    design.wire("input_fifos[0].fifo.read_address_TRELLIS_FF_Q", "input_fifos[0].fifo.memory.0.0", "ADB5",
                (0.8, 0.9))
    release = [f"input_fifos[0].fifo.release_pointer_gray_TRELLIS_FF_Q_{i}" for i in range(2)]
    for name in release:
        design.ff(name, "sort")
    synchronizer(design, "input_fifos[0].fifo.sync_release_gray", 2, "rx", release, [(1.0, 1.2), (1.1, 1.4)])
    design.ff("input_fifos[0].fifo.hold_request_TRELLIS_FF_Q", "sort")
    synchronizer(design, "input_fifos[0].fifo.sync_hold_request", 1, "rx",
                 ["input_fifos[0].fifo.hold_request_TRELLIS_FF_Q"], [(0.9, 1.0)])

    # DDR input cell reset from the start sequence while its edge clock stops
    design.ff("clocks.rx_start_l.eclk_stop_TRELLIS_FF_Q", "ref")
    design.ff("clocks.rx_start_l.ddr_reset_TRELLIS_FF_Q", "ref")
    design.clock_cell("clocks.rx_sync_l", "ECLKSYNCB")
    design.clock_cell("clocks.rx_divider_l", "CLKDIVF")
    design.clock_cell("$gbuf$domain_clk[0]", "DCCA")
    design.clock_cell("link_rx[0]$tr_io$IOL", "IOLOGIC", "rx")
    design.wire("clocks.rx_start_l.eclk_stop_TRELLIS_FF_Q", "clocks.rx_sync_l", "STOP", (1.9, 2.0))
    design.wire("clocks.rx_sync_l", "clocks.rx_divider_l", "CLKI")
    design.wire("clocks.rx_divider_l", "$gbuf$domain_clk[0]", "CLKI")
    design.wire("clocks.rx_sync_l", "link_rx[0]$tr_io$IOL", "ECLK")
    design.wire("$gbuf$domain_clk[0]", "link_rx[0]$tr_io$IOL", "CLK")
    design.wire("clocks.rx_start_l.ddr_reset_TRELLIS_FF_Q", "link_rx[0]$tr_io$IOL", "LSR", (3.0, 3.2))

    # SPI clock pin into ref_clk
    design.pin("spi_sck$tr_io")
    synchronizer(design, "control_path.spi_slave.sync_sck", 1, "ref", ["spi_sck$tr_io"], [(1.5, 1.6)])
    return design


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def non_sync(design):
    design.ff("control_path.bus_master.request_address_TRELLIS_FF_Q_9", "ref")
    design.ff("sort.counter_snapshot_TRELLIS_FF_Q", "sort")
    design.wire("control_path.bus_master.request_address_TRELLIS_FF_Q_9", "sort.counter_snapshot_TRELLIS_FF_Q",
                "M", (1.2, 1.3))


def skew(design):
    first = "access[2].time_copy.sync_gray_first_TRELLIS_FF_Q_2"
    net = design.cells[first]["connections"]["M"][0]
    design.nets[net]["endpoints"] = [(first, "M", (9.1, 9.2), None, None)]


def logic_before_sync(design):
    design.ff("control_path.global_registers.enable_TRELLIS_FF_Q", "ref")
    design.comb("control_path.global_registers.mask_LUT4_Z", "ref")
    design.wire("control_path.global_registers.enable_TRELLIS_FF_Q", "control_path.global_registers.mask_LUT4_Z",
                "A")
    design.ff("access[2].target.sync_mask_first_TRELLIS_FF_Q", "sort")
    design.ff("access[2].target.sync_mask_TRELLIS_FF_Q", "sort")
    design.wire("control_path.global_registers.mask_LUT4_Z", "access[2].target.sync_mask_first_TRELLIS_FF_Q",
                "M", (1.5, 1.7))
    design.wire("access[2].target.sync_mask_first_TRELLIS_FF_Q", "access[2].target.sync_mask_TRELLIS_FF_Q", "M")


def held_late(design):
    held = "access[2].target.bus_address_TRELLIS_FF_Q_1"
    net = design.cells[held]["connections"]["M"][0]
    design.nets[net]["endpoints"] = [(held, "M", (30.0, 33.4), None, None)]


def held_no_enable(design):
    design.ff("sort.counter_select_TRELLIS_FF_Q", "sort")
    design.comb("sort.counter_select_LUT4_Z", "sort")
    design.wire("sort.counter_select_TRELLIS_FF_Q", "sort.counter_select_LUT4_Z", "A")
    design.ff("control_path.bus_master.request_write_data_TRELLIS_FF_Q_3", "ref")
    design.ff("sort.threshold_TRELLIS_FF_Q", "sort")
    design.wire("control_path.bus_master.request_write_data_TRELLIS_FF_Q_3", "sort.threshold_TRELLIS_FF_Q", "M",
                (1.3, 1.4))
    design.wire("sort.counter_select_LUT4_Z", "sort.threshold_TRELLIS_FF_Q", "CE", (0.5, 0.6))


def held_other_source(design):
    design.ff("transmit.state_TRELLIS_FF_Q", "tx")
    synchronizer(design, "sort.sync_tx_state", 1, "sort", ["transmit.state_TRELLIS_FF_Q"], [(1.0, 1.1)])
    design.ff("control_path.bus_master.request_write_data_TRELLIS_FF_Q_3", "ref")
    design.ff("sort.threshold_TRELLIS_FF_Q", "sort")
    design.wire("control_path.bus_master.request_write_data_TRELLIS_FF_Q_3", "sort.threshold_TRELLIS_FF_Q", "M",
                (1.3, 1.4))
    design.wire("sort.sync_tx_state_TRELLIS_FF_Q_0", "sort.threshold_TRELLIS_FF_Q", "CE", (0.5, 0.6))


def mixed_sources(design):
    design.ff("access[0].target.answer_read_data_TRELLIS_FF_Q", "rx")
    design.ff("access[2].target.answer_read_data_TRELLIS_FF_Q", "sort")
    design.comb("control_path.bus_master.next_read_data_LUT4_Z", "rx")
    design.wire("access[0].target.answer_read_data_TRELLIS_FF_Q", "control_path.bus_master.next_read_data_LUT4_Z",
                "A")
    design.wire("access[2].target.answer_read_data_TRELLIS_FF_Q", "control_path.bus_master.next_read_data_LUT4_Z",
                "B")
    design.ff("control_path.bus_master.access_read_data_TRELLIS_FF_Q", "ref")
    design.wire("control_path.bus_master.next_read_data_LUT4_Z", "control_path.bus_master.access_read_data_TRELLIS_FF_Q",
                "DI", (2.2, 3.1), launch="sort")


def first_stage_logic(design):
    design.comb("access[2].time_copy.early_LUT4_Z", "sort")
    design.wire("access[2].time_copy.sync_gray_first_TRELLIS_FF_Q_0", "access[2].time_copy.early_LUT4_Z", "A")


def reset_non_sync(design):
    design.ff("sort.lane_state_TRELLIS_FF_Q", "sort")
    design.wire("clocks.power_up_hold_TRELLIS_FF_Q", "sort.lane_state_TRELLIS_FF_Q", "LSR", (2.2, 2.3))


def reset_after_sync(design):
    design.ff("control_path.registers.other_reset_TRELLIS_FF_Q", "ref")
    design.ff("sort_reset.soft_follower_TRELLIS_FF_Q", "sort")
    design.wire("sort_reset.soft_sync.sync_soft_TRELLIS_FF_Q", "sort_reset.soft_follower_TRELLIS_FF_Q", "M",
                (0.4, 0.5))
    design.wire("control_path.registers.other_reset_TRELLIS_FF_Q", "sort_reset.soft_follower_TRELLIS_FF_Q", "LSR",
                (2.0, 2.1))


def ddr_clock_running(design):
    design.ff("receive.link_state_TRELLIS_FF_Q", "rx")
    design.wire("receive.link_state_TRELLIS_FF_Q", "clocks.rx_sync_l", "STOP", (1.9, 2.0))


def ram_crossing(design):
    design.ff("control_path.global_registers.fifo_enable_TRELLIS_FF_Q", "ref")
    design.wire("control_path.global_registers.fifo_enable_TRELLIS_FF_Q", "input_fifos[0].fifo.memory.0.0", "CEB",
                (1.8, 1.9), capture="sort")


def discard(design):
    first = "input_fifos[0].fifo.sync_release_gray_first_TRELLIS_FF_Q_1"
    net = design.cells[first]["connections"]["M"][0]
    design.nets[net]["endpoints"] = [(first, "M", (1.1, 11.2), None, None)]


def unknown_clock(design):
    design.ff("sort.pll_side_TRELLIS_FF_Q", "clocks.sort_pll")
    design.ff("sort.second_TRELLIS_FF_Q", "sort")
    design.wire("sort.pll_side_TRELLIS_FF_Q", "sort.second_TRELLIS_FF_Q", "M")


FAULTS = {
    "non_sync": non_sync,
    "skew": skew,
    "logic_before_sync": logic_before_sync,
    "held_late": held_late,
    "held_no_enable": held_no_enable,
    "held_other_source": held_other_source,
    "mixed_sources": mixed_sources,
    "first_stage_logic": first_stage_logic,
    "reset_non_sync": reset_non_sync,
    "reset_after_sync": reset_after_sync,
    "ddr_clock_running": ddr_clock_running,
    "ram_crossing": ram_crossing,
    "discard": discard,
    "unknown_clock": unknown_clock,
}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write(directory, name, report, netlist):
    with open(os.path.join(directory, f"{name}.json"), "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
    if netlist is not None:
        with open(os.path.join(directory, f"{name}.netlist.json"), "w") as handle:
            json.dump(netlist, handle, indent=1)
            handle.write("\n")


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    design = good()
    write(directory, "good", design.report(), design.netlist())
    for name, fault in FAULTS.items():
        design = good()
        fault(design)
        write(directory, name, design.report(), design.netlist())

    # The report lacks its net timings, and the netlist misses a cell
    write(directory, "no_detail", {"generator": GENERATOR, "utilization": {}, "fmax": {}}, good().netlist())
    design = good()
    netlist = design.netlist()
    del netlist["modules"]["top"]["cells"]["access[2].target.bus_address_TRELLIS_FF_Q_0"]
    write(directory, "other_run", design.report(), netlist)


if __name__ == "__main__":
    main()
