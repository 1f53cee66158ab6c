# ============================================================================
# stimulus.py
# Stimulus files for the top-level testbench
# ============================================================================

import os

from . import constants as c
from . import registers as reg

SYMBOL_KINDS = {"D": 0, "K": 1, "C": 2, "R": 3}


def setup_writes(scenario):
    """Register writes made during the setup, before the zero."""
    writes = list(scenario.setup["writes"])
    for link, row in sorted(scenario.walk.items()):
        for tot, value in enumerate(row):
            if value:
                writes.append({"addr": reg.walk_address(link, tot), "data": value})
    if scenario.fiber_window != 2:
        writes.append({"addr": reg.ADDR_FIBER_WINDOW, "data": scenario.fiber_window})
    if scenario.fiber_enable != 1:
        writes.append({"addr": reg.ADDR_FIBER_ENABLE, "data": scenario.fiber_enable})
    return writes


def _banner(handle, name, scenario, command):
    handle.write(f"# {name}\n")
    handle.write(f"# Generated from scenario {scenario.name} by: {command}\n")


def write(model, directory, command="python3 -m readout_model stimulus"):
    scenario = model.scenario
    os.makedirs(directory, exist_ok=True)

    # Setup and run length
    with open(os.path.join(directory, "config.txt"), "w") as handle:
        _banner(handle, "config.txt", scenario, command)
        setup = scenario.setup
        handle.write(f"train_step {setup['train_step']}\n")
        handle.write(f"train_dwell {setup['train_dwell']}\n")
        handle.write(f"train_wait_ps {int(setup['train_max_ns'] * 1000)}\n")
        for link in setup["poll_links"]:
            handle.write(f"poll {int(link)}\n")
        for entry in setup_writes(scenario):
            handle.write(f"setup_write {int(entry['addr'])} {int(entry['data'])}\n")
        for loss in scenario.lock_losses:
            handle.write(f"lock_loss {c.PLL_INDEX[loss['pll']]} {loss['drop_ps']} {loss['restore_ps']}\n")
        handle.write(f"end_ps {int(model.end_ns * 1000)}\n")

    # Links
    for link, stream in scenario.links.items():
        with open(os.path.join(directory, f"link_{link:02d}.txt"), "w") as handle:
            _banner(handle, f"link_{link:02d}.txt", scenario, command)
            handle.write(f"phase {stream.phase_ps}\n")
            # Rate in fs/us, its sign the first direction, then limit and start in ps
            rate = stream.drift_sign * int(round(stream.drift_rate * 1000))
            handle.write(f"drift {rate} {stream.drift_limit_ps} {stream.drift_start_ps}\n")
            for index, kind, value in stream.symbols:
                handle.write(f"S {index} {SYMBOL_KINDS[kind]} {value}\n")
            for start, end, level in stream.dead:
                handle.write(f"Z {start} {-1 if end is None else end} {level}\n")
            for start, end, shift in stream.wander:
                handle.write(f"W {start} {end} {shift}\n")

    # Run control
    with open(os.path.join(directory, "rc.txt"), "w") as handle:
        _banner(handle, "rc.txt", scenario, command)
        for command_entry in scenario.commands:
            if command_entry.raw is not None:
                handle.write(f"C {command_entry.act_tick} 2 {command_entry.raw}\n")
            else:
                handle.write(f"C {command_entry.act_tick} {int(command_entry.control)} {command_entry.code}\n")

    # Register accesses
    with open(os.path.join(directory, "spi.txt"), "w") as handle:
        _banner(handle, "spi.txt", scenario, command)
        for access in model.accesses:
            handle.write(f"A {access.index} {access.start_ps} {int(access.write)} {access.address} "
                         f"{access.data & 0xFFFFFFFF} {access.length}\n")
