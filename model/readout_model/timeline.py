# ============================================================================
# timeline.py
# SPI schedule, reset windows and link synchronization intervals
# ============================================================================

import math
from dataclasses import dataclass, field

from . import constants as c
from . import registers as reg
from .scenario import Access

SPI_SLOT_NS = c.SPI_FRAME_BITS * c.SPI_PERIOD_NS + c.SPI_PERIOD_NS / 2 + c.SPI_GAP_NS


def slot_ns(access):
    return access.length * c.SPI_PERIOD_NS + c.SPI_PERIOD_NS / 2 + c.SPI_GAP_NS
READ_ISSUE_NS = c.SPI_PERIOD_NS / 2 + 15 * c.SPI_PERIOD_NS
WRITE_ISSUE_NS = c.SPI_PERIOD_NS / 2 + 47 * c.SPI_PERIOD_NS


@dataclass
class Window:
    domain: str
    assert_lo: float
    assert_hi: float
    release_lo: float
    release_hi: float
    cause: str = "soft"

    def certain(self, lo, hi):
        return self.assert_hi <= lo and hi <= self.release_lo

    def touches(self, lo, hi):
        return lo <= self.release_hi and self.assert_lo <= hi


@dataclass
class Outage:
    start_lo: float
    start_hi: float
    end_lo: float
    end_hi: float
    cause: str
    counts_loss: tuple = (0, 1)


@dataclass
class Timeline:
    accesses: list
    resets: dict = field(default_factory=dict)
    outages: dict = field(default_factory=dict)
    end_ns: float = 0.0

    def reset_state(self, domain, lo, hi):
        state = "out"
        for window in self.resets.get(domain, []):
            if window.certain(lo, hi):
                return "in"
            if window.touches(lo, hi):
                state = "maybe"
        return state

    def windows(self, domain):
        return self.resets.get(domain, [])

    def link_state(self, link, lo, hi):
        """yes when synchronized through [lo, hi], no when surely not, else maybe."""
        state = "yes"
        for outage in self.outages.get(link, []):
            if outage.start_hi <= lo and hi <= outage.end_lo:
                return "no"
            if lo <= outage.end_hi and outage.start_lo <= hi:
                state = "maybe"
        return state


# ----------------------------------------------------------------------------
# SPI schedule
# ----------------------------------------------------------------------------
def issue_window(access):
    base = READ_ISSUE_NS if not access.write else WRITE_ISSUE_NS
    start = access.start_ps / 1000.0
    return start + base + c.SPI_ISSUE_NS[0], start + base + c.SPI_ISSUE_NS[1]


def frame_issues(access):
    needed = 16 if not access.write else 48
    return access.length >= needed


def schedule(scenario, final_addresses):
    requests = []
    for access in scenario.accesses:
        requests.append((access.time_ps, 0, access))
    bits = 0
    for order, entry in enumerate(sorted(scenario.soft_resets, key=lambda e: e["set_ps"])):
        domain = entry["domain"]
        bit = 1 << reg.SOFT_BITS[domain]
        requests.append((entry["set_ps"], 1, ("set", domain, bit, entry)))
        if entry["clear_ps"] is not None:
            requests.append((entry["clear_ps"], 1, ("clear", domain, bit, entry)))
    requests.sort(key=lambda item: (item[0], item[1]))

    accesses = []
    next_start = 0
    for time_ps, _, item in requests:
        if isinstance(item, Access):
            access = item
        else:
            action, domain, bit, entry = item
            if action == "set":
                value = bits | bit
                bits = value & ~1
            else:
                bits &= ~bit
                value = bits
            access = Access(index=0, time_ps=time_ps, write=True, address=reg.ADDR_SOFT, data=value,
                            label=f"{action} {domain} reset")
        access.start_ps = max(time_ps, next_start)
        next_start = access.start_ps + int(slot_ns(access) * 1000)
        accesses.append(access)

    final_start = max(scenario.end_ps, next_start)
    for address in final_addresses:
        access = Access(index=0, time_ps=final_start, write=False, address=address, label="final")
        access.start_ps = max(final_start, next_start)
        next_start = access.start_ps + int(SPI_SLOT_NS * 1000)
        accesses.append(access)
    for n, access in enumerate(accesses):
        access.index = n
    return accesses, next_start / 1000.0


# ----------------------------------------------------------------------------
# Reset windows from SOFT_RESET writes
# ----------------------------------------------------------------------------
def reset_windows(accesses):
    windows = {name: [] for name in reg.SOFT_BITS}
    held = {}
    for access in accesses:
        if not access.write or access.address != reg.ADDR_SOFT or not frame_issues(access):
            continue
        lo, hi = issue_window(access)
        for domain, bit in reg.SOFT_BITS.items():
            on = (access.data >> bit) & 1
            if domain == "ref":
                if on:
                    pulse = c.REF_SOFT_PULSE * c.TICK_NS
                    windows["ref"].append(Window("ref", lo, hi + 16, lo + pulse, hi + pulse + 24))
                continue
            if on and domain not in held:
                held[domain] = (lo, hi + 16)
            elif not on and domain in held:
                start_lo, start_hi = held.pop(domain)
                windows[domain].append(Window(domain, start_lo, start_hi, lo, hi + c.SYNC_DELAY_NS[1]))
    for domain, (start_lo, start_hi) in held.items():
        windows[domain].append(Window(domain, start_lo, start_hi, math.inf, math.inf))
    return windows


def lock_windows(scenario, windows):
    """Add a reset window to every domain behind a PLL for each loss of its lock."""
    for loss in scenario.lock_losses:
        drop = loss["drop_ps"] / 1000.0
        restore = loss["restore_ps"] / 1000.0
        for domain in c.PLL_DOMAINS[loss["pll"]]:
            assert_ns = c.LOCK_ASSERT_NS[domain]
            release_ns = c.LOCK_RELEASE_NS[domain]
            windows[domain].append(Window(domain, drop + assert_ns[0], drop + assert_ns[1],
                                          restore + release_ns[0], restore + release_ns[1], "lock"))
    return windows


def lock_state(scenario, pll, lo, hi):
    """STATUS lock bit of pll over [lo, hi]: 1, 0 or None where it may change."""
    state = 1
    for loss in scenario.lock_losses:
        if loss["pll"] != pll:
            continue
        start = loss["drop_ps"] / 1000.0 + c.LOCK_STATUS_NS[0]
        end = loss["restore_ps"] / 1000.0 + c.LOCK_STATUS_NS[0]
        if start + c.LOCK_STATUS_NS[1] <= lo and hi <= end:
            return 0
        if lo <= end + c.LOCK_STATUS_NS[1] and start <= hi:
            state = None
    return state


# ----------------------------------------------------------------------------
# Link outages
# ----------------------------------------------------------------------------
def link_outages(scenario, windows, accesses):
    train_max = float(scenario.setup["train_max_ns"])
    outages = {link: [] for link in range(c.LINKS)}
    for link in range(c.LINKS):
        domain = c.rx_domain(link)
        for window in windows[domain]:
            outages[link].append(Outage(window.assert_lo, window.assert_hi,
                                        window.release_lo, window.release_hi + train_max,
                                        "rx reset", (0, 1)))
        stream = scenario.links[link]
        for start, end, _ in stream.dead:
            start_ns = stream.symbol_start_ps(start) / 1000.0
            loss_ns = start_ns + 1500.0
            if end is None:
                end_lo = end_hi = math.inf
            else:
                end_ns = stream.symbol_start_ps(end) / 1000.0
                end_lo, end_hi = end_ns, end_ns + 2 * train_max
            outages[link].append(Outage(start_ns, loss_ns, end_lo, end_hi, "dead", (1, 1)))

        # A wander of one bit or more moves a data edge across the sampling
        # point somewhere in its ramp. Every symbol after that is misaligned,
        # so the sync loss follows within SYNC_LOSS_LIMIT symbols, and the new
        # training takes at least one dwell at each setting.
        for start, end, _ in stream.wander:
            start_ns = stream.symbol_start_ps(start) / 1000.0
            loss_ns = stream.symbol_start_ps(end) / 1000.0 + 1500.0
            settings = math.ceil(128 / scenario.setup["train_step"])
            sweep_ns = settings * (1 << scenario.setup["train_dwell"]) * c.LINK_SYMBOL_PS / 1000.0
            outages[link].append(Outage(start_ns, loss_ns, start_ns + sweep_ns, loss_ns + train_max,
                                        "wander", (1, 1)))

    disabled = {}
    for access in accesses:
        if not access.write or not frame_issues(access):
            continue
        kind, detail = reg.decode(access.address)
        if kind != "config" or reg.domain_of(access.address) not in ("rx_l", "rx_r"):
            continue
        index = (access.address >> 7) & 31
        if index == 31 or access.address & 0x7F != 0x01:
            continue
        link = index + (0 if reg.domain_of(access.address) == "rx_l" else 18)
        lo, hi = issue_window(access)
        enable = access.data & 1
        if not enable and link not in disabled:
            disabled[link] = (lo, hi + 100)
        elif enable and link in disabled:
            start_lo, start_hi = disabled.pop(link)
            outages[link].append(Outage(start_lo, start_hi, lo, hi + train_max, "disabled", (0, 1)))
        elif enable and access.data & 2:
            outages[link].append(Outage(lo, hi + 100, lo, hi + train_max, "retrain", (0, 1)))
    for link, (start_lo, start_hi) in disabled.items():
        outages[link].append(Outage(start_lo, start_hi, math.inf, math.inf, "disabled", (0, 1)))
    return outages
