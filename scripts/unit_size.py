#!/usr/bin/env python3
# ============================================================================
# unit_size.py
# Per-unit size and RTL change against a base commit
# ============================================================================
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "unit_size.tcl"
TOP = "readout_top"
BOUND = 0.10
DEFAULT_BASE = "21e5a76"

# One 16x4 distributed RAM is packed into three slices, two in RAM mode and
# one holding its write port, so it takes six LUT sites.
WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
COUNTED = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
@dataclass
class Unit:
    name: str
    count: int
    budget: int
    rams: int
    counted: str
    modules: list
    files: list
    paths: dict = field(default_factory=dict)
    bounded: bool = True


# A module's cells go to the unit that names it. A module that no unit names
# is flattened into its parent, so its cells go to the parent's unit. The
# input FIFOs and the output FIFO are one module, told apart by instance path.
UNITS = [
    Unit("Link receiver", 36, 23400, 36, "link_receiver",
         ["link_input", "link_receiver", "frame_parser", "link_counters", "receive_side", "async_fifo"],
         ["rtl/io/link_input.sv", "rtl/receive/link_receiver.sv", "rtl/common/decoder_8b10b.sv",
          "rtl/receive/frame_parser.sv", "rtl/receive/link_counters.sv", "rtl/receive/receive_side.sv",
          "rtl/common/async_fifo.sv", "rtl/common/gray_pkg.sv"],
         paths={"async_fifo": (r"\.input_fifos\[", "input FIFOs")}),
    Unit("Hit decoder", 36, 6480, 0, "hit_decoder",
         ["hit_decoder"],
         ["rtl/receive/hit_decoder.sv"]),
    Unit("Sorter lane", 4, 7200, 72, "sorter_lane",
         ["sorter_lane"],
         ["rtl/sort/sorter_lane.sv", "rtl/sort/sorter_pkg.sv"]),
    Unit("Read sequencer and lane merge", 1, 3000, 0, "read_sequencer",
         ["sorter", "read_sequencer", "lane_merge"],
         ["rtl/sort/sorter.sv", "rtl/sort/read_sequencer.sv", "rtl/sort/lane_merge.sv",
          "rtl/sort/merge_node.sv", "rtl/sort/lut_fifo.sv"]),
    Unit("Fiber cluster filter", 2, 3000, 4, "fiber_filter",
         ["fiber_filter"],
         ["rtl/sort/fiber_filter.sv"]),
    Unit("Output framer and transmitter", 1, 1800, 8, "output_framer",
         ["transmit", "output_framer", "lane_output", "async_fifo"],
         ["rtl/transmit/transmit.sv", "rtl/transmit/output_framer.sv", "rtl/transmit/lane_gearbox.sv",
          "rtl/common/encoder_8b10b.sv", "rtl/io/lane_output.sv"],
         paths={"async_fifo": (r"\.output_fifo$", "output FIFO")}),
    Unit("Run control and timestamp", 1, 900, 0, "run_control",
         ["run_control", "time_receiver", "clock_reset", "domain_reset"],
         ["rtl/control/run_control.sv", "rtl/control/time_receiver.sv", "rtl/io/clock_reset.sv",
          "rtl/io/edge_clock_start.sv", "rtl/top/domain_reset.sv", "rtl/common/reset_sync.sv"]),
    Unit("Register bus and monitoring", 1, 2500, 8, "bus_master",
         ["control", "spi_slave", "bus_master", "global_registers", "bus_target", "counter_bank",
          "tot_histogram"],
         ["rtl/control/control.sv", "rtl/control/spi_slave.sv", "rtl/control/bus_master.sv",
          "rtl/control/global_registers.sv", "rtl/control/bus_target.sv", "rtl/sort/counter_bank.sv",
          "rtl/sort/tot_histogram.sv"]),
    Unit("Top level", 1, 0, 0, TOP,
         [TOP],
         ["rtl/top/readout_top.sv", "rtl/common/sync_bit.sv", "rtl/common/pulse_sync.sv"],
         bounded=False),
]

KEEP = sorted({module for unit in UNITS for module in unit.modules if module != TOP})


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell counts from Yosys statistics
# ----------------------------------------------------------------------------
def split_name(name):
    name = name.lstrip("\\")
    module, _, path = name.partition("$")
    return module, path


def unit_of(module, path, parent):
    named = False
    for unit in UNITS:
        if module in unit.modules:
            named = True
            pattern = unit.paths.get(module)
            if pattern is None or re.search(pattern[0], path):
                return unit.name
    if named:
        raise Failure(f"instance {path} of {module} matches no unit's instance paths")
    return parent


def count_units(stat, source):
    modules = {name.lstrip("\\"): entry.get("num_cells_by_type", {})
               for name, entry in stat.get("modules", {}).items()}
    if TOP not in modules:
        raise Failure(f"{source}: no module {TOP} in the statistics")

    counts = {unit.name: dict.fromkeys(COUNTED, 0) for unit in UNITS}
    instances = {unit.name: 0 for unit in UNITS}

    def walk(name, multiple, parent, depth):
        if depth > 32:
            raise Failure(f"{source}: hierarchy deeper than 32 at {name}")
        module, path = split_name(name)
        unit = unit_of(module, path, parent)
        if unit is None:
            raise Failure(f"{source}: module {name} belongs to no unit")
        for unit_entry in UNITS:
            if unit_entry.name == unit and unit_entry.counted == module:
                instances[unit] += multiple
        for cell, number in modules[name].items():
            if cell in modules:
                walk(cell, multiple * number, unit, depth + 1)
            elif cell in COUNTED:
                counts[unit][cell] += multiple * number
            elif cell.startswith("$") and cell != "$scopeinfo":
                raise Failure(f"{source}: unmapped cell {cell} in {name}")

    walk(TOP, 1, None, 0)

    design = stat.get("design", {}).get("num_cells_by_type")
    if design is None:
        raise Failure(f"{source}: the statistics have no design section")
    for cell in COUNTED:
        total = sum(counts[unit.name][cell] for unit in UNITS)
        if total != design.get(cell, 0):
            raise Failure(f"{source}: units hold {total} {cell}, the design {design.get(cell, 0)}")

    for unit in UNITS:
        if sum(counts[unit.name].values()) == 0:
            raise Failure(f"{source}: unit '{unit.name}' matches no cell")
        if unit.bounded and instances[unit.name] != unit.count:
            raise Failure(f"{source}: unit '{unit.name}' has {instances[unit.name]} instances of "
                          f"{unit.counted}, expected {unit.count}")
    return {unit.name: dict(counts[unit.name], instances=instances[unit.name]) for unit in UNITS}


def lut_equivalent(cells):
    return sum(weight * cells[cell] for cell, weight in WEIGHTS.items())


# ----------------------------------------------------------------------------
# Synthesis of one commit, cached by commit hash
# ----------------------------------------------------------------------------
def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def resolve(revision):
    return git("rev-parse", "--verify", f"{revision}^{{commit}}").strip()


def tool_digest():
    yosys = subprocess.run(["yosys", "-V"], capture_output=True, text=True)
    if yosys.returncode != 0:
        raise Failure("cannot run yosys -V")
    text = TCL.read_text() + yosys.stdout + " ".join(KEEP)
    return hashlib.sha256(text.encode()).hexdigest()


def start_synthesis(commit, cache, digest):
    folder = cache / commit
    stat = folder / "stat.json"
    meta = folder / "meta.json"
    if stat.is_file() and meta.is_file() and json.loads(meta.read_text()).get("digest") == digest:
        print(f"unit_size: {commit[:7]} from the cache in {folder}")
        return None

    shutil.rmtree(folder, ignore_errors=True)
    source = folder / "source"
    source.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit], capture_output=True)
    if archive.returncode != 0:
        raise Failure(f"git archive {commit}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(source)], input=archive.stdout, check=True)

    listing = subprocess.run(["make", "-s", "-C", str(source), "--no-print-directory",
                              "--eval", "print-rtl: ; @echo $(RTL)", "print-rtl"],
                             capture_output=True, text=True)
    rtl = listing.stdout.split()
    if listing.returncode != 0 or not rtl:
        raise Failure(f"{commit[:7]}: cannot list the RTL files from its Makefile")

    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"), OUT=str(folder.resolve()),
                       TOP=TOP, RTL=" ".join(rtl), CELLS=f"{datdir}/ecp5/cells_bb.v", KEEP=" ".join(KEEP))
    print(f"unit_size: synthesizing {commit[:7]} in {folder}")
    process = subprocess.Popen(["yosys", "-q", "-l", str((folder / "yosys.log").resolve()),
                                "-c", str(TCL)], cwd=source, env=environment,
                               stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    return process, folder, digest


def finish_synthesis(job, commit):
    process, folder, digest = job
    _, errors = process.communicate()
    if process.returncode != 0 or not (folder / "stat.json").is_file():
        tail = "\n".join(errors.strip().splitlines()[-5:])
        raise Failure(f"synthesis of {commit[:7]} failed (exit {process.returncode}), "
                      f"log {folder / 'yosys.log'}\n{tail}")
    shutil.rmtree(folder / "source", ignore_errors=True)
    (folder / "meta.json").write_text(json.dumps({"commit": commit, "digest": digest}) + "\n")


def read_stat(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read statistics {path}: {error}")


# ----------------------------------------------------------------------------
# RTL lines changed per unit
# ----------------------------------------------------------------------------
def rtl_files(commit):
    return set(git("ls-tree", "-r", "--name-only", commit, "--", "rtl").splitlines())


def count_lines(base, head):
    files = rtl_files(base) | rtl_files(head)
    owners = {}
    for unit in UNITS:
        for name in unit.files:
            owners[name] = unit.name
    unowned = sorted(files - set(owners))
    if unowned:
        raise Failure("RTL files that no unit owns: " + ", ".join(unowned))

    changed = dict.fromkeys(owners.values(), 0)
    # A renamed file counts as deleted and added
    for line in git("diff", "--numstat", "--no-renames", base, head, "--", "rtl").splitlines():
        added, deleted, name = line.split("\t", 2)
        if added == "-":
            raise Failure(f"git diff reports {name} as binary")
        changed[owners[name]] += int(added) + int(deleted)

    lines = dict.fromkeys(owners.values(), 0)
    base_files = rtl_files(base)
    for name, unit in owners.items():
        if name in base_files:
            lines[unit] += git("show", f"{base}:{name}").count("\n")
    return {unit: {"changed": changed[unit], "base": lines[unit]} for unit in lines}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def line_change(line):
    if line["base"]:
        return line["changed"] / line["base"]
    return 0.0 if line["changed"] == 0 else float("inf")


# The lines bound applied to the second release. Later comparisons record
# the line change and bound the size only.
LINES_BOUNDED = True


def line_fault(line):
    if LINES_BOUNDED and line_change(line) > BOUND:
        return (f"{line['changed']} RTL lines changed of {line['base']}, "
                f"{line_change(line):.1%} against {BOUND:.0%}")
    return None


def compare(base_cells, head_cells, lines):
    rows = []
    faults = []
    for unit in UNITS:
        base = base_cells[unit.name]
        head = head_cells[unit.name]
        base_size = lut_equivalent(base)
        head_size = lut_equivalent(head)
        size_change = (head_size - base_size) / base_size if base_size else float("inf")
        line = lines.get(unit.name)
        if line is None:
            raise Failure(f"no line figures for unit '{unit.name}'")
        row = dict(unit=unit, base=base, head=head, base_size=base_size, head_size=head_size,
                   size_change=size_change, changed=line["changed"], lines=line["base"],
                   line_change=line_change(line), faults=[])
        if unit.bounded:
            if base_size == 0:
                row["faults"].append("has no LUT sites at the base")
            elif abs(size_change) > BOUND:
                row["faults"].append(f"size {base_size} -> {head_size} LUT-equivalents, "
                                     f"{size_change:+.1%} against {BOUND:.0%}")
            if line_fault(line):
                row["faults"].append(line_fault(line))
        faults += [f"{unit.name}: {fault}" for fault in row["faults"]]
        rows.append(row)
    return rows, faults


def print_table(rows):
    print(f"{'Unit':32s} {'Inst':>4s} {'LUT4':>7s} {'CCU2C':>6s} {'DPR':>5s} {'FF':>7s} {'EBR':>4s} "
          f"{'Base':>7s} {'Head':>7s} {'Size':>7s} {'Lines':>11s}  Verdict")
    for row in rows:
        head = row["head"]
        verdict = "not bounded" if not row["unit"].bounded else ("OVER" if row["faults"] else "ok")
        print(f"{row['unit'].name:32s} {head['instances']:4d} {head['LUT4']:7d} {head['CCU2C']:6d} "
              f"{head['TRELLIS_DPR16X4']:5d} {head['TRELLIS_FF']:7d} {head['DP16KD']:4d} "
              f"{row['base_size']:7d} {row['head_size']:7d} {row['size_change']:+7.1%} "
              f"{row['changed']:5d}/{row['lines']:<5d}  {verdict}")


# ----------------------------------------------------------------------------
# Generated document
# ----------------------------------------------------------------------------
def number(value):
    return f"{value:,}"


def rst_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_document(path, rows, base, head, faults, command):
    size_rows = []
    for row in rows:
        head_cells = row["head"]
        unit = row["unit"]
        per_instance = row["head_size"] / head_cells["instances"] if head_cells["instances"] else 0
        size_rows.append([unit.name, head_cells["instances"], number(head_cells["LUT4"]),
                          number(head_cells["CCU2C"]), number(head_cells["TRELLIS_DPR16X4"]),
                          number(head_cells["TRELLIS_FF"]), head_cells["DP16KD"],
                          number(row["head_size"]), number(round(per_instance)),
                          number(unit.budget) if unit.bounded else "-",
                          unit.rams if unit.bounded else "-"])
    change_rows = []
    for row in rows:
        bounded = row["unit"].bounded
        verdict = "not bounded" if not bounded else ("over" if row["faults"] else "within")
        change_rows.append([row["unit"].name, number(row["base_size"]), number(row["head_size"]),
                            f"{row['size_change']:+.1%}", number(row["lines"]), number(row["changed"]),
                            f"{row['line_change']:.1%}", verdict])
    module_rows = []
    for unit in UNITS:
        modules = ", ".join(module + (f" ({unit.paths[module][1]})" if module in unit.paths else "")
                            for module in unit.modules)
        module_rows.append([unit.name, modules])
    file_rows = [[unit.name, ", ".join(Path(name).name for name in unit.files)] for unit in UNITS]

    lines_rule = (", or when more than 10 % of its RTL lines at the base are changed" if LINES_BOUNDED
                  else ". The RTL lines changed are recorded and not bounded")
    totals = {cell: sum(row["head"][cell] for row in rows) for cell in COUNTED}
    verdict = "Every unit is within its bound." if not faults else \
        "The following units are over their bound:\n\n" + "\n".join(f"* {fault}" for fault in faults)

    text = f"""\
.. ============================================================================
.. {Path(path).name}
.. Unit sizes and RTL change against the base
.. ============================================================================

==========
Unit Sizes
==========

The second release may change each existing unit by at most a tenth of its
size. This document gives the size of every unit of the resource estimate at
the head commit {head} and compares it with the base commit {base}, together
with the RTL lines changed in each unit's files. It is generated by
``{command}`` (``scripts/unit_size.py``) and is not edited by hand.

1. Method
=========

Both commits are synthesized by ``scripts/unit_size.tcl`` with the options of
the whole-design synthesis (``read_slang``, ``synth_ecp5 -nowidelut``), except
that ``read_slang --keep-hierarchy`` gives every instance its own module and
the modules of section 2 keep their hierarchy. Other modules are flattened
into their parents, and their cells count to the parent's unit. Logic is not
optimized across the kept boundaries, so the sum of the units is somewhat
above the flat synthesis of ``make synth``.

The size of a unit is given in LUT-equivalents, one per LUT4, two per CCU2C
and six per TRELLIS_DPR16X4. A 16x4 distributed RAM is packed into three
slices, two in RAM mode and one that holds its write port, so it takes six
LUT sites. Flip-flops and block RAMs are listed but not bounded.

A unit fails when its size differs from the base by more than 10 % either
way{lines_rule}. The RTL lines changed are lines added plus lines deleted in
``git diff --numstat`` of the unit's files. The top
level holds only the glue between the units and is listed without a bound.
The run that wrote the committed copy is recorded under ``runs/``.

2. Units
========

The modules whose cells make up each unit are given in the following table.
Shared helpers (``decoder_8b10b``, ``encoder_8b10b``, ``lut_fifo``,
``merge_node``, ``lane_gearbox``, ``sync_bit``, ``reset_sync``,
``edge_clock_start``) are counted in the unit of the instance that contains
them. The sorter's own logic (time, datapath reset, held counts and register
decode) is counted with the read sequencer, and each receive side's counter
engine and register read-back with the link receivers.

{rst_table(["Unit", "Modules"], module_rows)}

The RTL files counted for each unit are given in the following table. A file
used by several units is counted once, with the unit named here.

{rst_table(["Unit", "Files"], file_rows)}

3. Sizes at the Head
====================

The cell counts of each unit at {head} are given in the following table.
Counts are totals over the unit's instances, and the column per instance is
the mean. The estimate columns give the LUTs and block RAMs of the
requirements' resource table for the whole unit.

{rst_table(["Unit", "Instances", "LUT4", "CCU2C", "DPR16X4", "FF", "DP16KD", "LUT-eq.",
            "Per instance", "Estimate LUTs", "Estimate RAMs"], size_rows)}

The units hold {number(totals['LUT4'])} LUT4, {number(totals['CCU2C'])} CCU2C, \
{number(totals['TRELLIS_DPR16X4'])} TRELLIS_DPR16X4,
{number(totals['TRELLIS_FF'])} TRELLIS_FF and {number(totals['DP16KD'])} DP16KD in all.

4. Change Against the Base
==========================

The size and RTL change of each unit from {base} to {head} are given in the
following table.

{rst_table(["Unit", "Base LUT-eq.", "Head LUT-eq.", "Size change", "Base lines", "Lines changed",
            "Line change", "Result"], change_rows)}

{verdict}
"""
    Path(path).write_text(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def read_lines_fixture(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read line figures {path}: {error}")


def run_lines(arguments):
    base = resolve(arguments.base)
    head = resolve(arguments.head)
    lines = count_lines(base, head)
    print(f"unit_size: RTL lines, base {base[:7]}, head {head[:7]}")
    faults = []
    for unit in UNITS:
        line = lines[unit.name]
        fault = line_fault(line) if unit.bounded else None
        verdict = "not bounded" if not unit.bounded else ("OVER" if fault else "ok")
        print(f"{unit.name:32s} {line['changed']:5d}/{line['base']:<5d}  {verdict}")
        if fault:
            faults.append(f"{unit.name}: {fault}")
    for fault in faults:
        print(f"unit_size: OVER {fault}")
    if faults:
        print(f"unit_size: {len(faults)} bound(s) exceeded")
        return 1
    print("unit_size: every unit within 10 % of the base")
    return 0


def run(arguments):
    if arguments.lines_only:
        return run_lines(arguments)
    if arguments.base_stat or arguments.head_stat or arguments.lines:
        if not (arguments.base_stat and arguments.head_stat and arguments.lines):
            raise Failure("--base-stat, --head-stat and --lines go together")
        base, head = "base", "head"
        base_cells = count_units(read_stat(arguments.base_stat), arguments.base_stat)
        head_cells = count_units(read_stat(arguments.head_stat), arguments.head_stat)
        lines = read_lines_fixture(arguments.lines)
    else:
        base = resolve(arguments.base)
        head = resolve(arguments.head)
        if git("status", "--porcelain", "--", "rtl", "Makefile").strip():
            print(f"unit_size: note, uncommitted changes under rtl/ are not measured, head is {head[:7]}")
        cache = Path(arguments.build) / "unit_size"
        digest = tool_digest()
        jobs = {}
        try:
            for commit in dict.fromkeys([base, head]):
                jobs[commit] = start_synthesis(commit, cache, digest)
            for commit, job in jobs.items():
                if job is not None:
                    finish_synthesis(job, commit)
        finally:
            for job in jobs.values():
                if job is not None and job[0].poll() is None:
                    job[0].kill()
                    job[0].wait()
        base_cells = count_units(read_stat(cache / base / "stat.json"), base[:7])
        head_cells = count_units(read_stat(cache / head / "stat.json"), head[:7])
        lines = count_lines(base, head)
        base, head = base[:7], head[:7]

    rows, faults = compare(base_cells, head_cells, lines)
    print(f"unit_size: base {base}, head {head}")
    print_table(rows)
    if arguments.doc:
        if arguments.base_stat:
            command = (f"scripts/unit_size.py --base-stat {arguments.base_stat} "
                       f"--head-stat {arguments.head_stat} --lines {arguments.lines}")
        else:
            command = f"make unit-size UNIT_BASE={arguments.base} UNIT_HEAD={arguments.head}"
            if arguments.lines_recorded:
                command += " UNIT_LINES=recorded"
        write_document(arguments.doc, rows, base, head, faults, command)
        print(f"unit_size: wrote {arguments.doc}")
    for fault in faults:
        print(f"unit_size: OVER {fault}")
    if faults:
        print(f"unit_size: {len(faults)} bound(s) exceeded")
        return 1
    print("unit_size: every unit within 10 % of the base")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Per-unit size and RTL change against a base commit")
    parser.add_argument("--base", default=DEFAULT_BASE)
    parser.add_argument("--head", default="HEAD")
    parser.add_argument("--build", default=os.environ.get("BUILD", str(ROOT / "build")))
    parser.add_argument("--doc", help="write the generated document here")
    parser.add_argument("--base-stat", help="Yosys stat -json of the base, instead of synthesis")
    parser.add_argument("--head-stat", help="Yosys stat -json of the head, instead of synthesis")
    parser.add_argument("--lines", help="JSON of changed and base lines per unit, instead of git")
    parser.add_argument("--lines-only", action="store_true", help="RTL line bound only, no synthesis")
    parser.add_argument("--lines-recorded", action="store_true",
                        help="record the RTL line change without bounding it")
    arguments = parser.parse_args()
    global LINES_BOUNDED
    LINES_BOUNDED = not arguments.lines_recorded
    started = time.time()
    try:
        status = run(arguments)
    except Failure as error:
        print(f"unit_size: ERROR {error}")
        return 2
    print(f"unit_size: {time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
