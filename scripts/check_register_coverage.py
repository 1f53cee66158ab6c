#!/usr/bin/env python3
# ============================================================================
# check_register_coverage.py
# Register map against the accesses of the top-level cases
# ============================================================================
"""Fail unless every register of the register map is accessed by a top case."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

# ----------------------------------------------------------------------------
# Coverage rules for arrayed registers
# ----------------------------------------------------------------------------
LINKS_PER_SIDE = 2
LANES_PER_LOCAL_LINK = 2
RX_SIDES = (("rx_l", 0x1000, 0, 18), ("rx_r", 0x2000, 18, 18))
LANES = 4
LINKS = 36
BINS = 32


class SpecError(Exception):
    pass


# ----------------------------------------------------------------------------
# Specification tables
# ----------------------------------------------------------------------------
def _section(text, title, following):
    start = text.find(title)
    if start < 0:
        raise SpecError(f"no section '{title}'")
    end = text.find(following, start)
    return text[start:end if end > 0 else len(text)]


def _tables(section):
    """Simple tables after their introducing sentence, as lists of row cells."""
    lines = section.splitlines()
    tables = []
    n = 0
    while n < len(lines):
        if not re.match(r"^=+( +=+)+\s*$", lines[n]):
            n += 1
            continue
        ruler = lines[n]
        columns = [(m.start(), m.end()) for m in re.finditer(r"=+", ruler)]
        intro = " ".join(l.strip() for l in lines[max(0, n - 4):n] if l.strip())
        header = _cells(lines[n + 1], columns)
        if n + 2 >= len(lines) or lines[n + 2].rstrip() != ruler.rstrip():
            raise SpecError(f"table after '{intro[-60:]}' has no header ruler")
        rows = []
        m = n + 3
        while m < len(lines) and lines[m].rstrip() != ruler.rstrip():
            if not lines[m].strip():
                raise SpecError(f"table '{header}' has a blank line inside")
            cells = _cells(lines[m], columns)
            if cells[0] == "" and rows:
                rows[-1] = [f"{a} {b}".strip() for a, b in zip(rows[-1], cells)]
            else:
                rows.append(cells)
            m += 1
        if m >= len(lines):
            raise SpecError(f"table '{header}' is not closed")
        tables.append((intro, header, rows))
        n = m + 1
    return tables


def _cells(line, columns):
    cells = []
    for index, (start, end) in enumerate(columns):
        stop = columns[index + 1][0] if index + 1 < len(columns) else len(line)
        cells.append(line[start:stop].strip())
    return cells


def _find(tables, phrase):
    for intro, header, rows in tables:
        if phrase in intro:
            return header, rows
    raise SpecError(f"no table introduced by '{phrase}'")


def _mode(text, where):
    if text not in ("R", "W", "RW"):
        raise SpecError(f"{where}: mode '{text}' is not R, W or RW")
    return text


def _hex(text, where):
    if not re.fullmatch(r"0x[0-9A-Fa-f]+", text):
        raise SpecError(f"{where}: cannot parse offset '{text}'")
    return int(text, 16)


def parse_spec(path):
    """Return the list of register requirements of the register map."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SpecError(f"cannot read {path}: {error}")
    section = _section(text, "12.3 Register map", "\n13. ")
    tables = _tables(section)
    flat = " ".join(section.split())

    match = re.search(r"counter in every domain is read at the counter's address plus (0x[0-9A-Fa-f]+)", flat)
    if not match:
        raise SpecError("no rule for the snapshot offset of counters")
    snapshot = int(match.group(1), 16)
    match = re.search(r"snapshot copies at (0x[0-9A-Fa-f]+) \+ 32 l \+ t", flat)
    if not match:
        raise SpecError("no rule for the histogram snapshot copies")
    histogram_snapshot = int(match.group(1), 16)
    match = re.search(r"domain base \+ (0x[0-9A-Fa-f]+) x index \+ offset", flat)
    if not match:
        raise SpecError("no rule for the per-link register addresses")
    link_stride = int(match.group(1), 16)
    match = re.search(r"Lane \*k\* uses base (0x[0-9A-Fa-f]+) \+ (0x[0-9A-Fa-f]+) k", flat)
    if not match:
        raise SpecError("no rule for the lane base addresses")
    lane_base, lane_stride = int(match.group(1), 16), int(match.group(2), 16)

    units = []

    # A writable register needs one write in each group, however many reads
    # the group asks for.
    def need(name, mode, groups, counter, snapshot_groups=None):
        if "R" in mode:
            units.append(Unit(f"{name} read", groups, "read"))
        if "W" in mode:
            units.append(Unit(f"{name} write", [Group(g.addresses, 1) for g in groups], "write"))
        if counter:
            units.append(Unit(f"{name} snapshot read", snapshot_groups, "read"))

    # global registers
    header, rows = _find(tables, "The global registers are given")
    if header[:3] != ["Offset", "Name", "Mode"] or not rows:
        raise SpecError(f"global table header {header}")
    for offset_text, name, mode_text, _ in rows:
        where = f"global {name or offset_text}"
        offset = _hex(offset_text, where)
        mode = _mode(mode_text, where)
        # The global table lists its counters from 0x010 on.
        counter = offset >= 0x010 and mode == "R"
        need(name, mode, [Group([offset], 1)], counter, [Group([offset + snapshot], 1)])

    # per-link and domain-wide receive registers
    header, rows = _find(tables, "The registers of one link are at")
    if header[:3] != ["Offset", "Name", "Mode"] or not rows:
        raise SpecError(f"link table header {header}")
    for offset_text, name, mode_text, content in rows:
        where = f"link register {name or offset_text}"
        mode = _mode(mode_text, where)
        for side, base, first, count in RX_SIDES:
            domain_match = re.fullmatch(r"31, (0x[0-9A-Fa-f]+)", offset_text)
            range_match = re.fullmatch(r"(0x[0-9A-Fa-f]+)-(0x[0-9A-Fa-f]+)", offset_text)
            array_match = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", name)
            if domain_match:
                address = base + link_stride * 31 + int(domain_match.group(1), 16)
                need(f"{side} {name}", mode, [Group([address], 1)], False)
            elif range_match and array_match:
                low, high = int(range_match.group(1), 16), int(range_match.group(2), 16)
                if high - low != int(array_match.group(3)) - int(array_match.group(2)):
                    raise SpecError(f"{where}: range {offset_text} does not match {name}")
                for entry in range(high - low + 1):
                    addresses = [base + link_stride * index + low + entry for index in range(count)]
                    need(f"{side} {array_match.group(1)}[{entry}]", mode, [Group(addresses, 1)], False)
            else:
                offset = _hex(offset_text, where)
                counter = content.startswith("counter")
                addresses = [base + link_stride * index + offset for index in range(count)]
                need(f"{side} {name}", mode, [Group(addresses, LINKS_PER_SIDE)], counter,
                     [Group([a + snapshot for a in addresses], LINKS_PER_SIDE)])

    # sort domain and histograms
    header, rows = _find(tables, "The sort domain registers are given")
    if header[:3] != ["Address", "Name", "Mode"] or not rows:
        raise SpecError(f"sort table header {header}")
    for address_text, name, mode_text, content in rows:
        where = f"sort register {name or address_text}"
        mode = _mode(mode_text, where)
        counter = content.startswith("counter")
        lane_match = re.fullmatch(r"lane \+ (0x[0-9A-Fa-f]+)", address_text)
        local_match = re.fullmatch(r"lane \+ (0x[0-9A-Fa-f]+) \+ i", address_text)
        histogram_match = re.fullmatch(r"(0x[0-9A-Fa-f]+) \+ 32 l \+ t", address_text)
        if lane_match:
            offset = int(lane_match.group(1), 16)
            for lane in range(LANES):
                address = lane_base + lane_stride * lane + offset
                need(f"lane {lane} {name}", mode, [Group([address], 1)], counter, [Group([address + snapshot], 1)])
        elif local_match:
            offset = int(local_match.group(1), 16)
            span = re.search(r"local link i, (\d+) to (\d+)", content)
            if not span:
                raise SpecError(f"{where}: no range of i in '{content}'")
            for local in range(int(span.group(1)), int(span.group(2)) + 1):
                addresses = [lane_base + lane_stride * lane + offset + local for lane in range(LANES)]
                label = name.replace("[i]", f"[{local}]")
                need(label, mode, [Group(addresses, LANES_PER_LOCAL_LINK)], counter,
                     [Group([a + snapshot for a in addresses], LANES_PER_LOCAL_LINK)])
        elif histogram_match:
            base = int(histogram_match.group(1), 16)
            name = name.split("[")[0]
            by_link = [Group([base + 32 * link + t for t in range(BINS)], 1) for link in range(LINKS)]
            by_bin = [Group([base + 32 * link + t for link in range(LINKS)], 1) for t in range(BINS)]
            snap_link = [Group([histogram_snapshot + 32 * link + t for t in range(BINS)], 1)
                         for link in range(LINKS)]
            snap_bin = [Group([histogram_snapshot + 32 * link + t for link in range(LINKS)], 1)
                        for t in range(BINS)]
            for link in range(LINKS):
                need(f"{name} of link {link}", mode, [by_link[link]], True, [snap_link[link]])
            for t in range(BINS):
                need(f"{name} bin {t}", mode, [by_bin[t]], True, [snap_bin[t]])
        else:
            address = _hex(address_text, where)
            need(name, mode, [Group([address], 1)], counter, [Group([address + snapshot], 1)])

    # tx domain
    header, rows = _find(tables, "The tx domain registers are given")
    if header[:3] != ["Address", "Name", "Mode"] or not rows:
        raise SpecError(f"tx table header {header}")
    for address_text, name, mode_text, content in rows:
        where = f"tx register {name or address_text}"
        address = _hex(address_text, where)
        mode = _mode(mode_text, where)
        need(f"tx {name}", mode, [Group([address], 1)], content == "counter", [Group([address + snapshot], 1)])
    return units


class Group:
    """Addresses of one register, of which at least `needed` must be accessed."""

    def __init__(self, addresses, needed):
        self.addresses = set(addresses)
        self.needed = needed


class Unit:
    def __init__(self, name, groups, kind):
        self.name = name
        self.groups = groups
        self.kind = kind

    def missing(self, reads, writes):
        seen = reads if self.kind == "read" else writes
        for group in self.groups:
            found = len(group.addresses & seen)
            if found < group.needed:
                return f"{found} of {group.needed} needed"
        return None


# ----------------------------------------------------------------------------
# Accesses of the cases
# ----------------------------------------------------------------------------
def case_accesses(case_dir, list_path):
    from readout_model import accesses as acc
    from readout_model import registers as reg
    from readout_model import scenario as sc
    from readout_model import stimulus
    from readout_model.model import Model

    try:
        names = [line.split()[0] for line in open(list_path) if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise SpecError(f"cannot read the case list: {error}")
    if not names:
        raise SpecError(f"{list_path} names no case")
    reads, writes = set(), set()
    for name in names:
        path = os.path.join(case_dir, f"{name}.yaml")
        if not os.path.isfile(path):
            raise SpecError(f"case {name} of {list_path} does not exist")
        model = Model(sc.load(path))
        setup = model.scenario.setup
        written = [int(entry["addr"]) for entry in stimulus.setup_writes(model.scenario)]
        # The testbench writes the training registers of both sides when the
        # setup differs from the defaults, then retrains with SOFT_RESET.
        if setup["train_step"] != 4 or setup["train_dwell"] != 10 or written:
            written += [0x1F80, 0x1F81, 0x2F80, 0x2F81, reg.ADDR_SOFT]
        writes.update(written)
        # Reads of a domain in reset, undecoded accesses and frames cut by a
        # reset do not count, because the model does not expect them performed.
        for expectation in acc.expectations(model):
            if expectation.unchecked or not expectation.outcomes:
                continue
            normal = expectation.outcomes[0]
            if normal.status != {reg.STATUS_OK}:
                continue
            access = expectation.access
            (writes if access.write else reads).add(access.address)
    return names, reads, writes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "specification.rst"))
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "top"))
    parser.add_argument("--list", default=None, help="case list, default ci_cases.txt in the case folder")
    args = parser.parse_args()
    try:
        units = parse_spec(args.spec)
        names, reads, writes = case_accesses(args.cases, args.list or os.path.join(args.cases, "ci_cases.txt"))
    except SpecError as error:
        print(f"FAIL register coverage: {error}")
        return 2
    missing = [(unit.name, unit.missing(reads, writes)) for unit in units]
    missing = [(name, why) for name, why in missing if why]
    for name, why in missing:
        print(f"MISS {name}: {why}")
    covered = len(units) - len(missing)
    print(f"{covered} of {len(units)} register requirements covered ({100.0 * covered / len(units):.1f} %) "
          f"by {len(names)} cases, {len(reads)} addresses read, {len(writes)} written")
    if missing:
        print(f"FAIL register coverage: {len(missing)} requirements not covered")
        return 1
    print("PASS register coverage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
