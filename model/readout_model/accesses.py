# ============================================================================
# accesses.py
# Expected outcome of every register access
# ============================================================================

from dataclasses import dataclass, field

from . import constants as c
from . import identification
from . import registers as reg
from . import stimulus
from . import timeline as tl

INF = float("inf")


@dataclass
class Outcome:
    status: set
    low: int = 0
    high: int = 0
    mask: int = 0xFFFFFFFF
    performed: bool = False
    counter: str = None
    special: str = None


@dataclass
class AccessExpectation:
    access: object
    issue: tuple
    outcomes: list = field(default_factory=list)
    unchecked: bool = False
    note: str = ""


def _exact(value, status=reg.STATUS_OK, mask=0xFFFFFFFF, performed=True):
    return Outcome({status}, value & mask, value & mask, mask, performed)


def _status_value(model, issue):
    lo, hi = issue
    value = 0x7
    mask = 0xFFFFFFFF & ~(0xF << 8) & ~0x8 & ~(0xFFFFF << 12)
    for pll, bit in c.PLL_INDEX.items():
        locked = tl.lock_state(model.scenario, pll, lo, hi + 50.0)
        if locked == 0:
            value &= ~(1 << bit)
        elif locked is None:
            mask &= ~(1 << bit)
    for domain, bit in reg.STATUS_RESET_BITS.items():
        state = model.timeline.reset_state(domain, lo, hi + 50.0)
        if state == "in":
            value |= 1 << bit
        elif state == "maybe":
            mask &= ~(1 << bit)
    epoch_lo = model.epoch_of(lo - 200.0)
    epoch_hi = model.epoch_of(hi + 200.0)
    if epoch_lo == epoch_hi and model.first_zero(epoch_lo + 1) > hi + 200.0:
        mask |= 1 << 8
        value |= ((1 + epoch_lo) & 1) << 8
        hold = model.hold_window(epoch_lo + 1) if epoch_lo + 1 < len(model.zeros) else (INF, INF)
        near_hold = hi + 50.0 > hold[0] - 50.0 and lo < hold[1] + 50.0
        previous = model.zeros[epoch_lo] + (c.RC_HOLD_FALL - c.RC_LATENCY) * c.TICK_NS
        if not near_hold and lo > previous + 50.0:
            mask |= 1 << 9
    return value & mask, mask


def expectations(model, entities=None, decide=None):
    shadow = {}
    unsure = {}
    setup = model.scenario.setup
    for domain in ("rx_l", "rx_r"):
        shadow[reg.train_step_address(domain)] = setup["train_step"]
        shadow[reg.train_dwell_address(domain)] = setup["train_dwell"]
    for entry in stimulus.setup_writes(model.scenario):
        shadow[int(entry["addr"])] = int(entry["data"])
    clears = {}
    snapshot = None
    run_snapshots = list(model.snapshots)
    entities = model.entities if entities is None else entities
    result = []

    ref_windows = model.timeline.windows("ref")
    for access in model.accesses:
        issue = tl.issue_window(access)
        expectation = AccessExpectation(access, issue)
        result.append(expectation)
        start = access.start_ps / 1000.0
        domain = reg.domain_of(access.address)
        kind, detail = reg.decode(access.address)

        for time, end in run_snapshots:
            if end < issue[0] and (snapshot is None or snapshot[1] < time):
                snapshot = (time, end)

        if not tl.frame_issues(access):
            expectation.unchecked = True
            expectation.note = "frame ends before the access is issued"
            continue

        # frames cut by a soft reset of ref_clk, and frames that begin while
        # the SPI slave is still in that reset
        frame_end = start + tl.slot_ns(access)
        cut = access.write and access.address == reg.ADDR_SOFT and access.data & 1
        ignored = False
        for window in ref_windows:
            if abs(window.assert_lo - issue[0]) < 1.0:
                continue
            if window.assert_lo - 1.0 <= start <= window.release_hi + c.SPI_PERIOD_NS / 2:
                ignored = True
            elif start < window.assert_lo and window.assert_lo < frame_end:
                cut = True
        if cut:
            expectation.unchecked = True
            expectation.note = "frame abandoned by the ref_clk soft reset"
            if access.write and reg.is_writable(access.address):
                _apply_write(model, shadow, clears, access, issue)
                if access.address == reg.ADDR_SNAPSHOT:
                    snapshot = (issue[0], issue[1] + 100.0)
            continue

        if domain is None:
            expectation.outcomes.append(Outcome({reg.STATUS_OK | reg.STATUS_DECODE}, 0, 0))
            continue

        state = "out"
        if domain != "ref":
            state = model.timeline.reset_state(domain, issue[0], issue[1] + 400.0)
        refused = [Outcome({reg.STATUS_OK | reg.STATUS_IN_RESET, reg.STATUS_OK | reg.STATUS_TIMEOUT,
                            reg.STATUS_OK | reg.STATUS_BUSY}, 0, 0)]
        if state == "in":
            expectation.outcomes.append(Outcome({reg.STATUS_OK | reg.STATUS_IN_RESET}, 0, 0))
            continue

        normal = _normal_outcome(model, access, issue, kind, detail, shadow, clears, snapshot, entities)
        expectation.outcomes.append(normal)
        if kind == "config" and not access.write:
            for value in unsure.get(access.address, ()):
                expectation.outcomes.append(_exact(value, mask=normal.mask))
        if state == "maybe":
            expectation.outcomes += refused
        if ignored:
            expectation.outcomes.append(Outcome({0x00}, 0, 0, 0, False))
        if access.write and normal.performed:
            performed = True
            if len(expectation.outcomes) > 1:
                expectation.note = "write may or may not be performed"
                performed = decide(access) if decide else True
            if performed is None and kind == "config":
                before = shadow.get(access.address, reg.config_default(access.address))
                unsure.setdefault(access.address, set()).add(before)
                shadow[access.address] = access.data
            elif performed:
                unsure.pop(access.address, None)
                _apply_write(model, shadow, clears, access, issue)
                if access.address == reg.ADDR_SNAPSHOT:
                    snapshot = (issue[0], issue[1] + 100.0)

    # A frame shorter than 64 SCK cycles ends before its status byte.
    for expectation in result:
        if expectation.access.length < c.SPI_FRAME_BITS and not expectation.unchecked:
            expectation.unchecked = True
            expectation.note = "frame ends before its status byte"
    return result


def _normal_outcome(model, access, issue, kind, detail, shadow, clears, snapshot, entities):
    ok = reg.STATUS_OK
    bad = reg.STATUS_OK | reg.STATUS_DECODE
    if access.write:
        if kind in ("config", "write_only"):
            return Outcome({ok}, 0, 0, 0, True)
        return Outcome({bad}, 0, 0, 0, False)
    if kind is None:
        return Outcome({bad}, 0, 0)
    if kind == "const":
        return _exact(detail)
    if kind == "build":
        # Data 1..0 matches nothing, so a read that cannot be predicted fails.
        try:
            return _exact(identification.load()[detail])
        except identification.Unavailable:
            return Outcome({ok}, 1, 0, special="build_unknown")
    if kind == "config":
        value = shadow.get(access.address, reg.config_default(access.address))
        mask = reg.config_mask(access.address)
        if value is None:
            return Outcome({ok}, 0, 0, 0)
        return _exact(value, mask=mask)
    if kind == "write_only":
        return Outcome({ok, bad}, 0, 0)
    if kind == "status":
        value, mask = _status_value(model, issue)
        return _exact(value, mask=mask)
    if kind == "time":
        if access.address == reg.ADDR_TIME_HIGH:
            return _exact(0)
        epoch = model.epoch_of(issue[0])
        if model.epoch_of(issue[1] + 100.0) != epoch:
            return Outcome({ok}, 0, 0, 0)
        low = model.tick(issue[0] - 40.0, epoch)
        high = model.tick(issue[1] + 60.0, epoch)
        return Outcome({ok}, max(low, 0), high)
    if kind == "link_status":
        state = model.timeline.link_state(detail, issue[0] - 100.0, issue[1] + 100.0)
        if state == "yes":
            return _exact(1, mask=0x3)
        if state == "no":
            return _exact(0, mask=0x1)
        return Outcome({ok}, 0, 0, 0)
    if kind == "sort_status":
        if model.timeline.reset_state("sort", issue[0] - 2000.0, issue[1]) != "out":
            return Outcome({ok}, 0, 0, 0)
        return Outcome({ok}, c.SORT_R - 8, c.SORT_A + 8, 0xFF)
    if kind in ("counter", "snapshot"):
        key = detail
        if kind == "counter":
            at = (issue[0], issue[1] + 150.0)
        elif snapshot is None:
            return Outcome({ok}, 0, 0, counter=key)
        else:
            at = snapshot
        since = {domain: window for domain, window in clears.items() if window[1] < at[0]}
        # Bus errors and frames sent are counted from the record.
        special = {"ref.BUS_ERRORS": "bus_errors", "tx.FRAMES": "frames"}.get(key)
        if special:
            outcome = Outcome({ok}, 0, 0, special=special if kind == "counter" else special + "_snapshot")
            outcome.at = at
            outcome.since = since.get(reg.counter_domain(key))
            return outcome
        low, high = model.counter_ranges(at[0], at[1], since, entities).get(key, (0, 0))
        outcome = Outcome({ok}, low, high, counter=key)
        outcome.at = at
        outcome.since = since
        return outcome
    return Outcome({ok}, 0, 0, 0)


def _apply_write(model, shadow, clears, access, issue):
    kind, _ = reg.decode(access.address)
    if kind == "config":
        shadow[access.address] = access.data
        return
    window = (issue[0], issue[1] + 100.0)
    if access.address == reg.ADDR_CLEAR:
        clears["ref"] = window
    elif access.address == reg.ADDR_SORT_CLEAR:
        clears["sort"] = window
    elif access.address == reg.ADDR_TX_CLEAR:
        clears["tx"] = window
    elif access.address in (reg.rx_domain_address("rx_l", 3), reg.rx_domain_address("rx_r", 3)):
        clears[reg.domain_of(access.address)] = window
