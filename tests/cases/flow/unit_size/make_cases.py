#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Writes the unit-size cases, statistics and line figures
# ============================================================================
# usage: make_cases.py [output directory]
# The statistics have the form of Yosys stat -json, one module per unit
# boundary with a few hand-chosen counts. The design totals are summed here.
import copy
import json
import os
import sys

GENERATOR = "tests/cases/flow/unit_size/make_cases.py"
TOP = "readout_top"
LINK = f"{TOP}.receive_left.link[0]"
SORT = f"{TOP}.sort"

# ----------------------------------------------------------------------------
# Base design
# ----------------------------------------------------------------------------
BASE = {
    TOP: {"LUT4": 4, "TRELLIS_FF": 12, "$scopeinfo": 3,
          f"receive_side${TOP}.receive_left": 2,
          f"async_fifo${TOP}.input_fifos[0].fifo": 36,
          f"async_fifo${TOP}.output_fifo": 1,
          f"sorter${SORT}": 1,
          f"transmit${TOP}.transmitter": 1,
          f"control${TOP}.control_path": 1,
          f"time_receiver${TOP}.access[0].time_copy": 4},
    f"receive_side${TOP}.receive_left": {"LUT4": 200, "CCU2C": 10, "TRELLIS_FF": 300,
                                         f"link_receiver${LINK}.receiver": 18,
                                         f"hit_decoder${LINK}.decoder": 18},
    f"link_receiver${LINK}.receiver": {"LUT4": 300, "CCU2C": 20, "TRELLIS_FF": 250},
    f"hit_decoder${LINK}.decoder": {"LUT4": 120, "CCU2C": 20, "TRELLIS_FF": 100, "TRELLIS_DPR16X4": 2},
    f"async_fifo${TOP}.input_fifos[0].fifo": {"LUT4": 30, "CCU2C": 10, "TRELLIS_FF": 60, "DP16KD": 1},
    f"async_fifo${TOP}.output_fifo": {"LUT4": 30, "CCU2C": 10, "TRELLIS_FF": 60, "DP16KD": 1},
    f"sorter${SORT}": {"LUT4": 400, "CCU2C": 30, "TRELLIS_FF": 500,
                       f"sorter_lane${SORT}.lanes[0].lane": 4,
                       f"read_sequencer${SORT}.sequencer": 1,
                       f"fiber_filter${SORT}.filters[1].filter": 2,
                       f"counter_bank${SORT}.counters": 1},
    f"sorter_lane${SORT}.lanes[0].lane": {"LUT4": 1500, "CCU2C": 30, "TRELLIS_FF": 860, "DP16KD": 20},
    f"read_sequencer${SORT}.sequencer": {"LUT4": 2000, "CCU2C": 300, "TRELLIS_FF": 1300,
                                         "TRELLIS_DPR16X4": 72},
    f"fiber_filter${SORT}.filters[1].filter": {"LUT4": 1000, "CCU2C": 100, "TRELLIS_FF": 900, "DP16KD": 2,
                                               "TRELLIS_DPR16X4": 18},
    f"counter_bank${SORT}.counters": {"LUT4": 1600, "CCU2C": 240, "TRELLIS_FF": 1200, "DP16KD": 1},
    f"transmit${TOP}.transmitter": {"LUT4": 200, "CCU2C": 10, "TRELLIS_FF": 150,
                                    f"output_framer${TOP}.transmitter.framer": 1},
    f"output_framer${TOP}.transmitter.framer": {"LUT4": 900, "CCU2C": 60, "TRELLIS_FF": 700, "DP16KD": 2},
    f"control${TOP}.control_path": {"LUT4": 20, "TRELLIS_FF": 30,
                                    f"run_control${TOP}.control_path.run_control": 1,
                                    f"bus_master${TOP}.control_path.bus_master": 1},
    f"run_control${TOP}.control_path.run_control": {"LUT4": 150, "CCU2C": 30, "TRELLIS_FF": 200},
    f"bus_master${TOP}.control_path.bus_master": {"LUT4": 300, "CCU2C": 10, "TRELLIS_FF": 400},
    f"time_receiver${TOP}.access[0].time_copy": {"LUT4": 40, "CCU2C": 8, "TRELLIS_FF": 60},
}

BASE_LINES = {
    "Link receiver":                 1977,
    "Hit decoder":                   219,
    "Sorter lane":                   511,
    "Read sequencer and lane merge": 1539,
    "Fiber cluster filter":          603,
    "Output framer and transmitter": 1176,
    "Run control and timestamp":     950,
    "Register bus and monitoring":   2159,
    "Top level":                     577,
}


def totals(modules, name, multiple, sums):
    for cell, number in modules[name].items():
        if cell in modules:
            totals(modules, cell, multiple * number, sums)
        else:
            sums[cell] = sums.get(cell, 0) + multiple * number
    return sums


def write_stat(directory, name, modules, design=None):
    stat = {
        "creator": GENERATOR,
        "invocation": "stat -json",
        "modules": {"\\" + module: {"num_cells_by_type": cells} for module, cells in modules.items()},
        "design": {"num_cells_by_type": design or totals(modules, TOP, 1, {})},
    }
    with open(os.path.join(directory, name), "w") as handle:
        handle.write(json.dumps(stat, indent=2) + "\n")


def write_lines(directory, name, changed):
    figures = {unit: {"changed": changed.get(unit, 0), "base": lines} for unit, lines in BASE_LINES.items()}
    with open(os.path.join(directory, name), "w") as handle:
        handle.write(json.dumps(figures, indent=2) + "\n")


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    decoder = f"hit_decoder${LINK}.decoder"
    fiber_filter = f"fiber_filter${SORT}.filters[1].filter"

    # Good: every decoder takes four more LUT4, +2.3 %
    write_stat(directory, "base_stat.json", BASE)
    good = copy.deepcopy(BASE)
    good[decoder]["LUT4"] = 124
    write_stat(directory, "head_good_stat.json", good)

    # Over: each filter takes 150 more LUT4, +11.5 %
    over = copy.deepcopy(BASE)
    over[fiber_filter]["LUT4"] = 1150
    write_stat(directory, "head_over_stat.json", over)

    # Missing: the filters are gone
    missing = copy.deepcopy(BASE)
    del missing[f"sorter${SORT}"][fiber_filter]
    del missing[fiber_filter]
    write_stat(directory, "head_missing_stat.json", missing)

    # Totals: the design section holds one LUT4 that no module holds
    design = totals(BASE, TOP, 1, {})
    design["LUT4"] += 1
    write_stat(directory, "head_totals_stat.json", BASE, design)

    write_lines(directory, "lines_good.json", {"Hit decoder": 4})
    write_lines(directory, "lines_over.json", {"Hit decoder": 30})


if __name__ == "__main__":
    main()
