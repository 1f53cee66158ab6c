#!/usr/bin/env python3
# ============================================================================
# generate.py
# Writes the top-level test scenarios into tests/cases/top
# ============================================================================

import argparse
import math
import os
import random
import sys

import yaml

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from readout_model import constants as c  # noqa: E402
from readout_model import registers as reg  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tests", "cases", "top")
PIXEL_LINKS = [link for link in range(c.LINKS) if not c.is_fiber(link)]
FIBER_LINKS = list(c.FIBER_LINKS)

CASES = {}


def case(name, description, long=False):
    def register(function):
        CASES[name] = (description, long, function)
        return function
    return register


# ----------------------------------------------------------------------------
# Building blocks
# ----------------------------------------------------------------------------
def poisson(rng, rate_mhz, start_ns, end_ns):
    times = []
    time = start_ns
    while True:
        time += rng.expovariate(rate_mhz / 1000.0)
        if time >= end_ns:
            return times
        times.append(round(time, 1))


def pixel_hit(rng, time, age=None):
    if age is None:
        age = min(rng.randint(8, 150), int(time / c.TICK_NS) - 12)
    return {"t": time, "age": age, "tot": rng.randrange(32)}


def add(data, link, *, hits=(), events=()):
    entry = data.setdefault("links", {}).setdefault(link, {})
    if hits:
        entry.setdefault("hits", []).extend(hits)
    if events:
        entry.setdefault("events", []).extend(events)


def background(data, rng, links, rate_mhz, start_ns, end_ns):
    for link in links:
        if c.is_fiber(link):
            pairs(data, rng, [link], rate_mhz, start_ns, end_ns)
        else:
            add(data, link, hits=[pixel_hit(rng, t) for t in poisson(rng, rate_mhz, start_ns, end_ns)])


def pairs(data, rng, links, rate_mhz, start_ns, end_ns):
    """Fiber hits in two-hit clusters, kept with the filter on or off."""
    for link in links:
        hits = []
        for time in poisson(rng, rate_mhz / 2.0, start_ns, end_ns):
            channel = rng.randrange(31)
            age = min(rng.randint(8, 150), int(time / c.TICK_NS) - 12)
            hits.append({"t": time, "age": age, "channel": channel})
            hits.append({"t": time, "ts_step": rng.randint(0, 1), "channel": channel + rng.randint(0, 1)})
        add(data, link, hits=hits)


def gray(value):
    return value ^ (value >> 1)


# Every link drifts at the 0.25 ps/us of the link budget within +-250 ps,
# from its own start point and direction.
SHORT_DRIFT = {"drift_rate_ps_per_us": 0.25, "drift_limit_ps": 250}


def base(name, seed, duration_ns, **extra):
    data = {"name": name, "seed": seed, "duration_ns": duration_ns,
            "setup": {"train_step": 16, "train_dwell": 4}, **SHORT_DRIFT}
    data.update(extra)
    return data


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
@case("design_load", "Design load on every link, fiber singles filtered")
def design_load(rng):
    data = base("design_load", 11, 12000, requires=["fiber_filter"], final_reads="full")
    background(data, rng, PIXEL_LINKS, 0.7, 300, 12000)
    for link in FIBER_LINKS:
        hits = []
        # Two thirds of the 2 Mhit/s are single hits, one third two-hit clusters
        for time in poisson(rng, 1.0 / 3.0, 300, 12000):
            channel = rng.randrange(31)
            age = min(rng.randint(8, 150), int(time / c.TICK_NS) - 12)
            hits.append({"t": time, "age": age, "channel": channel})
            hits.append({"t": time, "ts_step": 0, "channel": channel + 1})
        for time in poisson(rng, 4.0 / 3.0, 300, 12000):
            age = min(rng.randint(8, 150), int(time / c.TICK_NS) - 12)
            hits.append({"t": time, "age": age, "channel": rng.randrange(32)})
        hits.sort(key=lambda h: h["t"])
        add(data, link, hits=hits)
    return data


@case("design_load_pixel", "Design load, fiber links sending clusters only")
def design_load_pixel(rng):
    data = base("design_load_pixel", 12, 12000)
    data["setup"]["poll_links"] = "all"
    background(data, rng, PIXEL_LINKS, 0.7, 300, 12000)
    pairs(data, rng, FIBER_LINKS, 2.0 / 3.0, 300, 12000)
    return data


@case("burst_one_link", "One link bursting at its 6 Mhit/s line limit")
def burst_one_link(rng):
    data = base("burst_one_link", 13, 10000)
    add(data, 4, hits=[pixel_hit(rng, 500.0, rng.randint(8, 40)) for _ in range(48)])
    background(data, rng, [0, 20], 0.7, 300, 9000)
    return data


@case("burst_one_lane", "Nine links of lane 0 sending frames back to back, 72 Mhit/s inside frames")
def burst_one_lane(rng):
    # Every link of lane 0 sends five full frames back to back at its line
    # limit, so the lane sees 72 Mhit/s while the frames overlap. The lane
    # writes them all, and the output line sends what it can by the deadline.
    data = base("burst_one_lane", 36, 12000)
    for link in range(9):
        add(data, link, hits=[{"t": 500.0, "age": 8 + 4 * link, "repeat": 60}])
    return data


@case("burst_all_links", "All 36 links bursting for 10 us", long=True)
def burst_all_links(rng):
    data = base("burst_all_links", 14, 12000, final_reads=drop_counter_reads())
    for link in range(c.LINKS):
        if c.is_fiber(link):
            add(data, link, hits=[{"t": 500.0, "age": 20, "channel": 9, "pair": True, "repeat": 30}])
        else:
            add(data, link, hits=[{"t": 500.0, "age": 8 + link, "repeat": 60}])
    return data


@case("bucket_several_links", "Back-to-back hits on one bucket from several links")
def bucket_several_links(rng):
    data = base("bucket_several_links", 15, 6000)
    for link in (0, 1, 2, 3, 9, 10, 20, 21, 30):
        add(data, link, hits=[{"t": 2000.0, "ts": 210, "tot": 1}, {"t": 2000.0, "ts": 211, "tot": 2}])
    return data


@case("bucket_one_link", "Back-to-back hits on one bucket and link")
def bucket_one_link(rng):
    data = base("bucket_one_link", 16, 6000)
    add(data, 5, hits=[{"t": 1500.0, "ts": 101 - n % 2, "tot": n} for n in range(4)] +
        [{"t": 1500.0, "ts": 102, "tot": 9}, {"t": 1500.0, "ts": 103, "tot": 10}])
    add(data, 6, hits=[{"t": 1500.0, "ts": 100, "tot": 4}])
    return data


@case("stale_count", "Bucket written on one lane, next turn on another")
def stale_count(rng):
    data = base("stale_count", 17, 12000)
    ring_ticks = c.RING_BUCKETS * c.BUCKET_TICKS
    add(data, 3, hits=[{"t": 1200.0, "ts": 120, "tot": 1, "label": "turn k lane 0"}])
    add(data, 20, hits=[{"t": 1200.0 + ring_ticks * c.TICK_NS, "ts": 120 + ring_ticks, "tot": 2,
                         "label": "turn k+1 lane 2"}])
    add(data, 12, hits=[{"t": 1600.0, "ts": 170, "tot": 3, "label": "turn k lane 1"}])
    add(data, 28, hits=[{"t": 1600.0 + ring_ticks * c.TICK_NS, "ts": 171 + ring_ticks, "tot": 4,
                         "label": "turn k+1 lane 3"}])
    return data


@case("overflow_nine", "Nine hits of one link in one bucket")
def overflow_nine(rng):
    data = base("overflow_nine", 18, 6000)
    add(data, 6, hits=[{"t": 1500.0, "ts": 150 + (n % 2), "tot": n, "label": f"hit {n + 1} of 9"}
                       for n in range(9)])
    add(data, 7, hits=[{"t": 1500.0, "ts": 150, "tot": 20 + n} for n in range(5)])
    add(data, 8, hits=[{"t": 1500.0, "ts": 151, "tot": 30}])
    return data


@case("arrival_windows", "Late, early and window-edge hits with time walk")
def arrival_windows(rng):
    data = base("arrival_windows", 19, 12000, walk={10: {3: 31, 7: 10, 12: 1}})
    hits = []
    time = 800.0
    for age, tot, label in ((10, 3, "walk 31"), (10, 7, "walk 10"), (244, 0, "age 244 passes"),
                            (250, 0, "age 250 edge"), (257, 0, "age 257 late"), (400, 12, "late"),
                            (0, 0, "age 0"), (-2, 0, "2 ticks early passes"),
                            (-8, 0, "8 ticks early edge"), (-15, 0, "15 ticks early"),
                            (-100, 0, "far future")):
        hits.append({"t": time + 600.0, "age": age, "tot": tot, "label": label})
        time += 600.0
    hits.append({"t": 120.0, "ts": 10, "tot": 3, "label": "corrected time negative"})
    hits.append({"t": 400.0, "ts": 31, "tot": 3, "label": "corrected time zero"})
    add(data, 10, hits=hits)
    add(data, 11, hits=[{"t": 2500.0 + 600.0 * n, "age": 244 + n, "label": f"age {244 + n}"}
                        for n in range(14)])
    return data


@case("link_errors", "Code, disparity, parity and protocol errors on one link")
def link_errors(rng):
    data = base("link_errors", 20, 13000)
    add(data, 5, hits=[{"t": 600.0, "age": 20}, {"t": 5500.0, "age": 20},
                       {"t": 8000.0, "age": 20, "parity": "bad", "label": "bad parity"},
                       {"t": 8600.0, "age": 20, "type": 1, "label": "fiber type on a pixel link"},
                       {"t": 9200.0, "age": 20, "type": 2, "label": "invalid type"},
                       {"t": 10000.0, "age": 20}, {"t": 10600.0, "age": 30}],
        events=[{"t": 1000.0, "kind": "code_error"}, {"t": 1500.0, "kind": "disparity_error"},
                {"t": 2000.0, "kind": "k28_4_outside"}, {"t": 2500.0, "kind": "data_outside"},
                {"t": 3000.0, "kind": "k28_0_inside"}, {"t": 4000.0, "kind": "partial_hit_k28_4"},
                {"t": 5000.0, "kind": "other_k"}, {"t": 6200.0, "kind": "fc_skip"},
                {"t": 6800.0, "kind": "too_long"}])
    background(data, rng, [0, 1, 2, 3, 30], 1.0, 300, 12000)
    return data


@case("dead_link", "A dead link and a recovering one, stream continues")
def dead_link(rng):
    data = base("dead_link", 21, 40000)
    add(data, 7, hits=[{"t": 800.0, "age": 15}, {"t": 3000.0, "age": 15, "label": "on dead link"}],
        events=[{"t": 1500.0, "kind": "dead", "level": 0}])
    add(data, 25, hits=[{"t": 1000.0, "age": 15}, {"t": 3000.0, "age": 15, "label": "on dead link"},
                        {"t": 37000.0, "age": 15, "label": "after recovery"}],
        events=[{"t": 2000.0, "kind": "dead", "duration_ns": 2000.0, "level": 1, "frames": 3}])
    background(data, rng, [0, 1, 2, 8, 18, 30], 0.7, 300, 39000)
    return data


@case("timestamp_reset", "RESET mid-traffic at a Gray-heavy time, stale hits")
def timestamp_reset(rng):
    data = base("timestamp_reset", 22, 22000)
    act = max(range(1200, 1800, 10), key=lambda tick: (bin(gray(tick - 1)).count("1"), -tick))
    zero_ns = act * c.TICK_NS
    data["run_control"] = [{"t": zero_ns, "cmd": "RESET", "label": f"old time 0x{act - 1:x}"}]
    background(data, rng, [0, 1, 2, 3, 18, 19, 20, 21], 2.0, 300, 21000)
    stale = [{"t": zero_ns + 300.0 + 200.0 * n, "ts": act - 60 + n, "label": "stamped before the zero"}
             for n in range(6)]
    add(data, 8, hits=stale + [{"t": zero_ns + 3000.0, "age": 20, "label": "new run"}])
    return data


@case("reset_pair", "RESET pairs inside one hold in light traffic")
def reset_pair(rng):
    # A RESET long before, then pairs of RESETs in consecutive symbols, each
    # pair 6 us after the one before. Both commands of a pair share one hold,
    # so the destinations must start one run, timed from the second zero.
    data = base("reset_pair", 45, 42000)
    single_ns = 2000.0
    pairs_ns = [8000.0, 14000.0, 20000.0]
    data["run_control"] = [{"t": single_ns, "cmd": "RESET", "label": "single"}]
    for number, first_ns in enumerate(pairs_ns):
        second_ns = first_ns + c.RC_SYMBOL_TICKS * c.TICK_NS
        data["run_control"] += [{"t": first_ns, "cmd": "RESET", "label": f"pair {number} first"},
                                {"t": second_ns, "cmd": "RESET", "label": f"pair {number} second"}]

    # Ages of 20 to 220 ticks, within the 2 us arrival window. A hit never
    # reaches back past the last zero, so every hit belongs to one run.
    zeros_ns = [0.0, single_ns] + [first_ns + c.RC_SYMBOL_TICKS * c.TICK_NS for first_ns in pairs_ns]
    for link in (0, 5, 11, 20, 24, 30):
        hits = []
        for time in poisson(rng, 1.0, 300, 41000):
            since = int((time - max(z for z in zeros_ns if z <= time)) / c.TICK_NS) - 12
            age = min(rng.randint(20, 220), since)
            if age >= 8:
                hits.append({"t": time, "age": age, "tot": rng.randrange(32)})
        add(data, link, hits=hits)
    return data


@case("late_wrap", "Hits more than 16.4 us late")
def late_wrap(rng):
    data = base("late_wrap", 23, 22000)
    add(data, 12, hits=[{"t": 19000.0 + 400.0 * n, "age": age, "label": f"age {age}"}
                        for n, age in enumerate((2100, 2150, 2048 + 10, 2048 + 250, 2299, 10))])
    return data


SLOT_NS = 5400.0


def sequence(start_ns, items):
    """Register accesses one SPI frame apart, in the given order."""
    accesses = []
    for n, item in enumerate(items):
        op, address, *rest = item
        entry = {"t": start_ns + n * SLOT_NS, "op": op, "addr": address}
        if op == "write":
            entry["data"] = rest.pop(0)
        if rest:
            entry["label"] = rest[0]
        accesses.append(entry)
    return accesses


# A level reset ends when its SOFT_RESET write is issued after SCK 48, 3808 to
# 3864 ns after the frame starts, plus two edges of the domain's clock. A
# 48-cycle frame for the clear is followed by the next frame 3960 ns after its
# start, so the earliest register access, issued after SCK 16 of that frame,
# reaches the target 1.29 us after the release. The release cycle itself is
# met by the data ports: input FIFO writes for a sort reset and output FIFO
# writes for a tx reset.
CLEAR_SLOT_NS = 48 * 80.0 + 40.0 + 80.0
RELEASE_NS = 3808.0 + 60.0


def chain(start_ns, items):
    """Register accesses back to back, a 48-cycle frame where an item asks for it."""
    accesses = []
    time = start_ns
    for item in items:
        op, address, *rest = item
        entry = {"t": time, "op": op, "addr": address}
        if op == "write":
            entry["data"] = rest.pop(0)
        if rest and isinstance(rest[-1], int):
            entry["length"] = rest.pop()
        if rest:
            entry["label"] = rest[0]
        accesses.append(entry)
        time += CLEAR_SLOT_NS if entry.get("length") == 48 else SLOT_NS
    return accesses, time


def staggered(data, links, first_ns, span_ns, count):
    """Hits of several links whose last bits reach the pins in turn, every span / links ns."""
    step = c.LINK_SYMBOL_PS * 5 / len(links)
    for position, link in enumerate(links):
        offset_ps = int(round(first_ns * 1000 + position * step))
        data.setdefault("links", {}).setdefault(link, {})["phase_ps"] = offset_ps % c.LINK_SYMBOL_PS
        hits = [{"t": (offset_ps + n * 5 * c.LINK_SYMBOL_PS) / 1000.0, "age": 20,
                 "label": f"reaches the pins {position * step / 1000 + 125 * n:.1f} ns into the sweep"}
                for n in range(count) if n * 125.0 <= span_ns]
        add(data, link, hits=hits)


def _reset_case(name, seed, domain, links, before, during, after, late, duration_ns):
    rng = random.Random(seed)
    data = base(name, seed, duration_ns)
    background(data, rng, links, 1.5, 300, duration_ns - 1000.0)
    bit = {"rx_l": 2, "rx_r": 4, "sort": 8, "tx": 16}[domain]
    items = (before + [("write", 0x003, bit, f"set {domain} reset")] + during +
             [("write", 0x003, 0, f"clear {domain} reset", 48)] + after)
    data["spi"], _ = chain(300.0, items)
    data["spi"] += late
    clear_ns = [a["t"] for a in data["spi"] if a.get("label") == f"clear {domain} reset"][0]
    return data, clear_ns + RELEASE_NS


def _quiet_near(data, links, lo_ns, hi_ns):
    for link in links:
        entry = data["links"].get(link)
        if entry and "hits" in entry:
            entry["hits"] = [h for h in entry["hits"] if not lo_ns <= h["t"] <= hi_ns]


@case("reset_rx_l", "rx_l soft reset in mid-traffic, a frame across its release, earliest access after it")
def reset_rx_l(rng):
    data, release = _reset_case(
        "reset_rx_l", 24, "rx_l", [0, 1, 2, 3, 9, 10, 20, 21],
        [("read", 0x1080, "link 1 synchronized"), ("read", 0x004, "time before")],
        [("write", 0x1F82, 20, "write in reset"), ("read", 0x004, "time during reset")],
        [("read", 0x1F80, "first access after reset"), ("read", 0x004, "time after")],
        [{"t": 52000.0, "op": "read", "addr": 0x1080, "label": "link 1 trained again"}], 60000.0)
    _quiet_near(data, [5], release - 1000.0, release + 1000.0)
    add(data, 5, hits=[{"t": release - 200.0 + 125.0 * n, "age": 20, "label": "frame across the release"}
                       for n in range(4)])
    return data


@case("reset_rx_r", "rx_r soft reset in mid-traffic, a frame across its release, earliest access after it")
def reset_rx_r(rng):
    data, release = _reset_case(
        "reset_rx_r", 25, "rx_r", [0, 1, 18, 19, 20, 27, 28],
        [("read", 0x2080, "link 19 synchronized")],
        [("read", 0x2F81, "read in reset")],
        [("read", 0x2F82, "first access after reset"), ("read", 0x004, "time after")],
        [{"t": 52000.0, "op": "read", "addr": 0x2080, "label": "link 19 trained again"}], 60000.0)
    add(data, 33, hits=[{"t": release - 200.0 + 125.0 * n, "age": 20, "channel": 4 + n % 2,
                         "label": "frame across the release"} for n in range(4)])
    return data


@case("reset_sort", "Sort soft reset in mid-traffic, FIFO writes in every rx_clk cycle around its release")
def reset_sort(rng):
    data, release = _reset_case(
        "reset_sort", 26, "sort", [0, 1, 2, 10, 11, 20, 29, 30],
        [("write", 0x3801, 1, "window 1"), ("read", 0x3803, "frontier age")],
        [("write", 0x3801, 0, "write in reset")],
        [("read", 0x3801, "first access after reset"), ("read", 0x3803, "frontier restarted"),
         ("read", 0x004, "time after")], [], 45000.0)
    # The rx side sees the release two rx_clk edges after the sort domain, and
    # a hit reaches its FIFO up to 100 ns after its last bit, so the sweep of
    # 14 links per side puts one FIFO write into every 10 ns rx_clk cycle
    # from 300 ns before to 200 ns after the release.
    sides = [list(range(0, 14)), list(range(18, 32))]
    for links in sides:
        _quiet_near(data, links, release - 1500.0, release + 1500.0)
        staggered(data, links, release - 390.0, 500.0, 5)
    return data


@case("reset_tx", "tx soft reset in mid-traffic, merge writes in every sort_clk cycle around its release")
def reset_tx(rng):
    data, release = _reset_case(
        "reset_tx", 27, "tx", [0, 1, 2, 10, 20, 30],
        [("read", 0x4004, "frames")],
        [("write", 0x4010, 1, "clear in reset")],
        [("read", 0x4004, "first access after reset"), ("read", 0x004, "time after")], [], 40000.0)
    # Bucket b is read from (b + 179) x 16 ns on. Two hits in each bucket keep
    # the merge writing the output FIFO in every sort_clk cycle from 250 ns
    # before the release, as the sort domain sees it, to 250 ns after.
    first = int((release - 250.0) / 16.0) - 179
    links = [(3, 21), (4, 22), (5, 23), (6, 24)]
    for n in range(32):
        bucket = first + n
        for link in links[n % 4]:
            add(data, link, hits=[{"t": 2 * bucket * c.TICK_NS + 160.0, "ts": 2 * bucket + n % 2,
                                   "label": f"bucket {bucket}, merged around the release"}])
    return data


@case("reset_tx_gap", "tx soft reset released 130 ns before a start marker reaches the framer, 16 idle slots first")
def reset_tx_gap(rng):
    data = base("reset_tx_gap", 44, 26000.0)
    # With the line quiet, the start marker of frame k reaches the framer
    # about 3.03 us after the period starts, and the release follows the
    # start of the clearing frame by RELEASE_NS. The release is set 130 ns
    # before the marker, after which the sort domain writes it, so the header
    # is ready before the idle slots after the release are sent.
    release = 14 * c.FRAME_TICKS * c.TICK_NS + 3030.0 - 130.0
    background(data, rng, [0, 1, 10, 20, 30], 1.5, 300, 25000.0)
    _quiet_near(data, [0, 1, 10, 20, 30], release - 4500.0, release + 500.0)
    data["spi"] = [
        {"t": 300.0, "op": "read", "addr": 0x4004, "label": "frames"},
        {"t": 6000.0, "op": "write", "addr": 0x003, "data": 16, "label": "set tx reset"},
        {"t": release - RELEASE_NS, "op": "write", "addr": 0x003, "data": 0, "length": 48,
         "label": "clear tx reset"},
        {"t": release + 1500.0, "op": "read", "addr": 0x4004, "label": "frames after"},
    ]
    return data


@case("reset_ref", "ref_clk soft resets, the next frame one ref_clk cycle later on each turn across the release")
def reset_ref(rng):
    data = base("reset_ref", 28, 40000)
    background(data, rng, [0, 1, 19, 30], 1.0, 300, 39000)
    accesses = [
        {"t": 600.0, "op": "write", "addr": 0x006, "data": 0x5A5A0001},
        {"t": 600.0, "op": "write", "addr": 0x3801, "data": 1},
        {"t": 600.0, "op": "read", "addr": 0x1F80},
        {"t": 600.0, "op": "read", "addr": 0x1F81},
        {"t": 600.0, "op": "read", "addr": 0x1F82},
        {"t": 600.0, "op": "read", "addr": 0x4004},
        {"t": 600.0, "op": "read", "addr": 0x004, "label": "time before"},
    ]
    # SPI_CS_N rises 3880 ns after the start of the 48-cycle reset frame. The
    # pulse starts once the slave has seen it, lasts 16 cycles, and the
    # domain reset and the slave's copy of it take two edges each, so the
    # slave leaves reset some 21 cycles after SPI_CS_N rises. The next frame
    # starts 123 to 259 ns after SPI_CS_N rises, one ref_clk cycle later on
    # each turn, so exactly one of them is the first that the slave takes.
    time = 40000.0
    remote = (0x1F80, 0x3801, 0x2F81, 0x4004)
    for turn, offset in enumerate(range(120, 257, 8)):
        accesses.append({"t": time, "op": "write", "addr": 0x003, "data": 1, "length": 48,
                         "label": "ref soft reset"})
        accesses.append({"t": time + 48 * 80.0 + 40.0 + offset + 3.0, "op": "read", "addr": 0x006,
                         "label": f"frame {offset + 3} ns after SPI_CS_N rose"})
        accesses.append({"t": time + 9500.0, "op": "read", "addr": remote[turn % 4]})
        time += 15000.0
    accesses.append({"t": time, "op": "read", "addr": 0x004})
    data["spi"] = accesses
    data["duration_ns"] = time
    return data


# A lock loss holds its domains in reset like a soft reset, but its release
# can be placed on any ref_clk cycle. ISSUE_NS is the delay from the start of
# a frame to the cycle in which the target's synchronized request tag moves,
# 73 ns after SCK 16 for a read and after SCK 48 for a write. LOCK_RELEASE_NS
# is the delay from the restored lock to the release of each domain's reset.
# Both were taken from a first run of the cases with the reset and tag
# signals printed, and a sweep offset is the release less the tag move.
ISSUE_NS = {"read": 15 * 80.0 + 40.0 + 73.0, "write": 47 * 80.0 + 40.0 + 73.0}
LOCK_RELEASE_NS = {"rx_l": 422.0, "rx_r": 422.0, "sort": 16.0, "tx": 416.0}
LOCK_LOSS_NS = 800.0


def lock_sweep(data, pll, domain, start_ns, items, offsets, shift_ns=0.0):
    """One frame per item, each behind its own lock loss released offset ns after its issue."""
    accesses = sequence(start_ns, items)
    losses = data.setdefault("lock_losses", [])
    for access, offset in zip(accesses, offsets):
        offset += shift_ns
        restore = access["t"] + ISSUE_NS[access["op"]] + offset - LOCK_RELEASE_NS[domain]
        losses.append({"pll": pll, "drop": round(restore - LOCK_LOSS_NS, 1), "restore": round(restore, 1)})
        if offset < 0:
            access["label"] = f"{domain} released {-offset:.0f} ns before the request tag moves"
        elif offset > 0:
            access["label"] = f"{domain} released {offset:.0f} ns after the request tag moves"
        else:
            access["label"] = f"{domain} released as the request tag moves"
    return accesses


def _first_cycle_case(name, seed, pll, links, groups, probe, settle_ns, offsets, shift_ns=0.0):
    """Lock losses of one PLL, each released at one offset from the issue of one access.

    The tx domain has no read-write register, so its writes go to FRAMES, which
    answers a performed write with the decode flag and changes nothing. A tx
    CLEAR would break the accounting identities in mid-traffic.
    """
    rng = random.Random(seed)
    accesses = sequence(300.0, [("read", probe[0], probe[1]), ("read", 0x002, "lock lost")])
    data = base(name, seed, 0)
    data["lock_losses"] = [{"pll": pll, "drop": accesses[1]["t"] + 600.0, "restore": accesses[1]["t"] + 1800.0}]
    start = 300.0 + 2 * SLOT_NS
    last = []
    for domain, write_address, values, read_address in groups:
        sweep = []
        order = []
        for n, offset in enumerate(offsets):
            sweep.append(("write", write_address, values[n % len(values)]))
            sweep.append(("read", read_address))
            order += [offset, offsets[-1 - n]]
        accesses += lock_sweep(data, pll, domain, start, sweep, order, shift_ns)
        start += len(sweep) * SLOT_NS
        last.append(("read", read_address, "last value"))
    accesses += sequence(start, last + [("read", 0x002, "locked again")])
    end = start + (len(last) + 1) * SLOT_NS
    accesses.append({"t": end + settle_ns, "op": "read", "addr": probe[0], "label": "after the sweep"})
    data["spi"] = accesses
    data["duration_ns"] = end + settle_ns + SLOT_NS
    background(data, rng, links, 1.5, 300, data["duration_ns"] - 1000.0)
    return data


FIRST_CYCLE_OFFSETS = [8.0 * n for n in range(-8, 1)]


@case("first_cycle_rx_l", "PLL_RX_L lock losses, each releasing rx_l 64 to 0 ns before the request tag of "
                          "one SPI read or write moves in the target, in 8 ns steps")
def first_cycle_rx_l(rng):
    return _first_cycle_case("first_cycle_rx_l", 41, "PLL_RX_L", [0, 1, 2, 9, 20],
                             [("rx_l", 0x1F82, [17, 18, 19], 0x1F82)], (0x1080, "link 1 synchronized"),
                             20000.0, FIRST_CYCLE_OFFSETS)


@case("first_cycle_rx_r", "PLL_RX_R lock losses, each releasing rx_r 64 to 0 ns before the request tag of "
                          "one SPI read or write moves in the target, in 8 ns steps")
def first_cycle_rx_r(rng):
    return _first_cycle_case("first_cycle_rx_r", 42, "PLL_RX_R", [1, 18, 19, 27, 28],
                             [("rx_r", 0x2F82, [21, 22, 23], 0x2F82)], (0x2080, "link 19 synchronized"),
                             20000.0, FIRST_CYCLE_OFFSETS)


@case("first_cycle_core", "PLL_CORE lock losses, each releasing sort or tx 64 to 0 ns before the request tag "
                          "of one SPI read or write moves in the target, in 8 ns steps")
def first_cycle_core(rng):
    return _first_cycle_case("first_cycle_core", 43, "PLL_CORE", [0, 1, 10, 20, 30],
                             [("sort", 0x3801, [1, 0, 2], 0x3801), ("tx", 0x4004, [1], 0x4004)],
                             (0x3803, "frontier age"), 3000.0, FIRST_CYCLE_OFFSETS)


# The lock losses of first_cycle_core 8 ns earlier, where the loss at 36,964 ns
# stops tx_clk while a hit is on the lanes
@case("core_lock_loss_split", "PLL_CORE lock losses of first_cycle_core 8 ns earlier, one of them "
                              "while the lanes send a hit")
def core_lock_loss_split(rng):
    return _first_cycle_case("core_lock_loss_split", 43, "PLL_CORE", [0, 1, 10, 20, 30],
                             [("sort", 0x3801, [1, 0, 2], 0x3801), ("tx", 0x4004, [1], 0x4004)],
                             (0x3803, "frontier age"), 3000.0, FIRST_CYCLE_OFFSETS, -8.0)


@case("spi_domains", "SPI reads in every domain at several clock phases")
def spi_domains(rng):
    data = base("spi_domains", 29, 12000)
    add(data, 0, hits=[{"t": 500.0 + 300.0 * n, "age": 20, "tot": n % 4} for n in range(8)])
    addresses = [0x000, 0x006, 0x1000, 0x1880, 0x2000, 0x2880, 0x1F80, 0x2F81, 0x3801, 0x3802,
                 0x3803, 0x3000, 0x5000, 0x5003, 0x4004, 0x4000, 0x6000, 0x1012, 0x3010]
    accesses = [{"t": 300.0, "op": "write", "addr": 0x006, "data": 0x12345678},
                {"t": 300.0, "op": "write", "addr": 0x000, "data": 1, "label": "write to a read-only register"}]
    for n, address in enumerate(addresses):
        accesses.append({"t": 6000.0 + 5400.0 * n + (n * 1.7) % 8.0, "op": "read", "addr": address})
    data["spi"] = accesses
    return data


def histogram_bin(link):
    return link % 32


def histogram_hits(link, start_ns, bins):
    """Hits of one link filling the given bins, fiber hits in pairs."""
    hits = []
    for n, value in enumerate(bins):
        time = start_ns + 300.0 * n
        if c.is_fiber(link):
            channel = 2 * n
            hits.append({"t": time, "age": 20, "channel": channel, "energy": 32 * (n + 1) + value})
            hits.append({"t": time, "ts_step": 0, "channel": channel + 1, "energy": 32 * (n + 3) + value})
        else:
            hits.append({"t": time, "age": 20, "tot": value})
    return hits


@case("histograms", "Histogram bins and snapshot copies with SNAPSHOT and CLEAR")
def histograms(rng):
    data = base("histograms", 35, 12000)
    links = [0, 9, 14, 20, 29, 35]
    for link in links:
        bins = [histogram_bin(link)] * 3 + [(histogram_bin(link) + 9) % 32] * 2
        add(data, link, hits=histogram_hits(link, 300.0, bins))
    data["run_control"] = [{"t": 3520.0, "cmd": "SNAPSHOT", "label": "after the first traffic"}]

    # live bins, snapshot copies of every link, then every domain cleared
    # while the image is quiet, so the accounting identities hold afterwards
    items = [("read", 0x5000 + 32 * link + histogram_bin(link), f"link {link} live") for link in range(18)]
    items += [("read", 0x5800 + 32 * link + histogram_bin(link), f"link {link} snapshot") for link in range(36)]
    items += [("write", address, 1, "clear") for address in (0x1F83, 0x2F83, 0x3800, 0x4010, 0x008)]
    accesses, time = chain(4000.0, items)

    # second traffic after the clears, 3 us into a turn of the ten-bit bucket
    # number as the first was. The merge order assertion compares bucket
    # numbers with the last hit sent, so a silence of more than half a turn
    # must end in the first half.
    ring_ns = 1024 * c.BUCKET_TICKS * c.TICK_NS
    second = math.ceil(time / ring_ns) * ring_ns + 3000.0
    for link in links:
        bins = [histogram_bin(link)] * 2 + [(histogram_bin(link) + 1) % 32]
        add(data, link, hits=histogram_hits(link, second, bins))
    items = [("read", 0x5000 + 32 * link + histogram_bin(link), f"link {link} live after the clear")
             for link in range(18, 36)]
    items += [("read", 0x5000 + 32 * link + histogram_bin(link), f"link {link} live after the clear")
              for link in (0, 9, 14)]
    items += [("write", 0x007, 1, "snapshot")]
    items += [("read", 0x5800 + 32 * link + histogram_bin(link), f"link {link} second snapshot")
              for link in links]
    more, time = chain(second + 3000.0, items)
    data["spi"] = accesses + more
    data["duration_ns"] = time
    return data


def _registers_rx(name, seed, walked, other):
    rng = random.Random(seed)
    data = base(name, seed, 12000)
    domain = "rx_l" if walked < 18 else "rx_r"
    data["walk"] = {walked: [1 + (11 * tot + seed) % 31 for tot in range(32)]}
    add(data, walked, hits=[{"t": 500.0 + 200.0 * tot, "age": 20, "tot": tot, "label": f"walk[{tot}]"}
                            for tot in range(32)] +
        [{"t": 9000.0, "age": 20, "parity": "bad", "label": "bad parity"},
         {"t": 9500.0, "age": 300, "label": "late"}],
        events=[{"t": 8000.0, "kind": "code_error"}, {"t": 8500.0, "kind": "data_outside"}])
    add(data, other, hits=[{"t": 600.0 + 400.0 * n, "age": 20, "channel": 2 * n, "pair": True}
                           for n in range(6)])
    background(data, rng, [walked + 1], 1.0, 300, 11000)

    def at(link, offset):
        return 0x1000 * (1 if link < 18 else 2) + 0x80 * (link % 18) + offset

    def domain_register(offset):
        return 0x1000 * (1 if walked < 18 else 2) + 0x80 * 31 + offset

    items = [("read", at(walked, 0x60 + tot), f"walk[{tot}]") for tot in range(32)]
    items += [("read", at(walked, 0x00), "synchronized"), ("read", at(other, 0x00), "synchronized"),
              ("read", at(walked, 0x01), "enabled"), ("read", at(other, 0x01), "enabled"),
              ("write", at(walked, 0x01), 1, "enable again"), ("write", at(other, 0x01), 0, "disable"),
              ("read", at(other, 0x00), "held untrained"), ("read", at(other, 0x01), "disabled"),
              ("write", at(other, 0x01), 1, "enable"),
              ("read", domain_register(0x00), "TRAIN_STEP"), ("read", domain_register(0x01), "TRAIN_DWELL"),
              ("read", domain_register(0x02), "SYNC_LOSS_LIMIT default"),
              ("write", domain_register(0x02), 24, "SYNC_LOSS_LIMIT"),
              ("read", domain_register(0x02), "SYNC_LOSS_LIMIT written"),
              ("read", at(other, 0x00), "trained again"),
              ("write", 0x007, 1, "snapshot")]
    for link in (walked, other):
        items += [("read", at(link, 0x28 + offset), f"{domain} link {link} snapshot")
                  for offset in range(len(reg.RX_COUNTERS))]
    data["spi"], _ = chain(300.0, items)
    return data


@case("registers_rx_l", "Per-link and domain registers of rx_l, walk table read back")
def registers_rx_l(rng):
    return _registers_rx("registers_rx_l", 37, 3, 17)


@case("registers_rx_r", "Per-link and domain registers of rx_r, walk table read back")
def registers_rx_r(rng):
    return _registers_rx("registers_rx_r", 38, 21, 35)


@case("registers_global", "Global registers and the snapshot copies of every domain")
def registers_global(rng):
    data = base("registers_global", 39, 12000)
    add(data, 1, hits=[{"t": 1500.0, "ts": 150 + n % 2, "tot": n, "label": f"hit {n + 1} of 6 in a bucket"}
                       for n in range(6)])
    add(data, 22, hits=[{"t": 2000.0, "age": 300, "label": "late"}])
    add(data, 15, hits=[{"t": 2500.0, "age": 20, "channel": 6, "pair": True}])
    background(data, rng, [4, 12, 22, 31], 1.0, 300, 11000)
    data["run_control"] = [{"t": 800.0, "cmd": "RUN_PREPARE"}, {"t": 1600.0, "cmd": "RUN_START"},
                           {"t": 2400.0, "code": 0x55, "label": "unknown command"}]
    items = [("read", 0x000, "ID"), ("read", 0x001, "VERSION"), ("read", 0x009, "BUILD_ID"),
             ("read", 0x00A, "BUILD_STATE"), ("write", 0x009, 0, "write to BUILD_ID"), ("read", 0x002, "STATUS"),
             ("read", 0x003, "SOFT_RESET"), ("read", 0x004, "TIME_LOW"), ("read", 0x005, "TIME_HIGH"),
             ("write", 0x006, 0xA5C30F96, "SCRATCH"), ("read", 0x006, "SCRATCH"),
             ("read", 0x3803, "SORT_STATUS"), ("read", 0x6000, "undecoded"), ("read", 0x7FFF, "undecoded"),
             ("write", 0x010, 5, "write to a counter"),
             ("read", 0x010, "RC_COMMANDS"), ("read", 0x011, "RC_ERRORS"), ("read", 0x012, "RC_RESETS"),
             ("read", 0x013, "BUS_ERRORS"), ("write", 0x007, 1, "snapshot")]
    items += [("read", 0x030 + n, "global snapshot") for n in range(4)]
    items += [("read", 0x4020 + n, "tx snapshot") for n in range(5)]
    items += [("read", 0x3420 + n, "merge and filter snapshot") for n in range(5)]
    for lane in range(c.LANES):
        items += [("read", 0x3000 + 0x100 * lane + 0x20 + n, f"lane {lane} snapshot") for n in range(8)]
    for lane in (0, 2):
        items += [("read", 0x3000 + 0x100 * lane + 0x30 + n, f"lane {lane} FIFO_DISCARD snapshot")
                  for n in range(9)]
    data["spi"], _ = chain(300.0, items)
    return data


@case("write_in_reset", "Writes to domains in reset fail in their frame")
def write_in_reset(rng):
    data = base("write_in_reset", 30, 50000)
    background(data, rng, [1, 20, 21], 1.0, 300, 49000)
    data["spi"] = sequence(300.0, [
        ("write", 0x003, 0x0C, "set sort and rx_r resets"),
        ("write", 0x3801, 0, "sort in reset"),
        ("write", 0x2081, 0, "disable link 20 in reset"),
        ("write", 0x2F83, 1, "rx_r clear in reset"),
        ("read", 0x002, "status shows resets"),
        ("write", 0x003, 0, "clear resets"),
        ("read", 0x3801, "window unchanged"),
        ("read", 0x2081, "link 20 still enabled")])
    return data


def fiber(link, tick, channel, label="", **extra):
    """A fiber hit stamped at tick, reaching the pins 20 ticks later."""
    hit = {"t": c.TICK_NS * (tick + 20), "ts": tick, "channel": channel}
    if label:
        hit["label"] = label
    hit.update(extra)
    return hit


@case("fiber_clusters", "Fiber clusters across bucket and ASIC boundaries, then silence")
def fiber_clusters(rng):
    data = base("fiber_clusters", 31, 9000, requires=["fiber_filter"])
    add(data, 0, hits=[pixel_hit(rng, 400.0 + 150.0 * n) for n in range(6)])

    # module A, ending with the straddle of buckets 120 and 121 and channels 31 and 32
    add(data, 15, hits=[fiber(15, 150, 4, "window 2 kept"), fiber(15, 152, 5, "window 2 kept"),
                        fiber(15, 170, 9, "3 ticks apart dropped"), fiber(15, 173, 9, "3 ticks apart dropped"),
                        fiber(15, 210, 31, "channel 63 kept"),
                        fiber(15, 242, 0, "channel 32, bucket b+1, kept")])
    add(data, 14, hits=[fiber(14, 180, 7, "single dropped"),
                        fiber(14, 241, 31, "channel 31, bucket b, kept")])
    add(data, 16, hits=[fiber(16, 190, 2, "two channels apart dropped"),
                        fiber(16, 190, 4, "two channels apart dropped"),
                        fiber(16, 211, 0, "channel 64 kept")])
    add(data, 17, hits=[fiber(17, 100, 20, "before the link dies, dropped")],
        events=[{"t": 1300.0, "kind": "dead", "level": 0}])

    # module B, the same straddle with link 35 dead
    add(data, 32, hits=[fiber(32, 160, 12, "same channel kept"), fiber(32, 161, 12, "same channel kept"),
                        fiber(32, 245, 31, "channel 31, bucket b, kept")])
    add(data, 33, hits=[fiber(33, 246, 0, "channel 32, bucket b+1, kept")])
    add(data, 35, hits=[fiber(35, 160, 31, "module edge, single")],
        events=[{"t": 1600.0, "kind": "dead", "level": 1}])
    return data


# FIBER_WINDOW and FIBER_FILTER_ENABLE writes started at t take effect 3808 to
# 4014 ns later, and bucket b is read from (b + 179) x 16 ns on. Hits of tick
# T are therefore compared and judged around 8 T + 2864 ns.
def setting_tick(write_ns):
    return int((write_ns + 3808.0 - 2864.0) / c.TICK_NS)


@case("fiber_filter_disabled", "FIBER_FILTER_ENABLE cleared and set again mid-run")
def fiber_filter_disabled(rng):
    data = base("fiber_filter_disabled", 33, 16000, requires=["fiber_filter"])
    clear_ns, set_ns = 300.0, 300.0 + 2 * SLOT_NS
    across = [setting_tick(clear_ns), setting_tick(set_ns)]
    add(data, 14, hits=[fiber(14, 60, 3, "single dropped before the change"),
                        fiber(14, across[0], 9, "single across the change"),
                        fiber(14, 220, 3, "single passes"), fiber(14, 260, 20, "single passes"),
                        fiber(14, 300, 6, "pair passes"), fiber(14, 300, 7, "pair passes"),
                        fiber(14, across[1], 25, "single across the second change"),
                        fiber(14, across[1] + 150, 12, "single dropped again")])
    add(data, 16, hits=[fiber(16, 80, 30, "single dropped before the change"),
                        fiber(16, 240, 0, "single passes"),
                        fiber(16, across[1] + 160, 1, "pair kept"), fiber(16, across[1] + 161, 1, "pair kept")])
    add(data, 34, hits=[fiber(34, 70, 8, "single dropped before the change"),
                        fiber(34, 230, 8, "single passes"), fiber(34, across[1] + 170, 8, "single dropped again")])
    add(data, 10, hits=[pixel_hit(rng, 500.0 + 600.0 * n) for n in range(25)])
    data["spi"] = sequence(clear_ns, [("write", 0x3802, 0, "filter off"), ("read", 0x3802, "reads 0")])
    data["spi"] += sequence(set_ns, [("write", 0x3802, 1, "filter on"), ("read", 0x3802, "reads 1")])
    return data


@case("fiber_window_change", "FIBER_WINDOW changed from 2 to 0 and to 1 mid-run")
def fiber_window_change(rng):
    data = base("fiber_window_change", 34, 16000, requires=["fiber_filter"])
    first_ns, second_ns = 300.0, 300.0 + 2 * SLOT_NS
    across = [setting_tick(first_ns), setting_tick(second_ns)]
    module_a = []
    module_b = []
    for tick, spacing, label in ((60, 2, "2 apart, window 2, kept"), (90, 1, "1 apart, window 2, kept"),
                                 (across[0], 2, "2 apart across the change to 0"),
                                 (220, 2, "2 apart, window 0, dropped"), (250, 1, "1 apart, window 0, dropped"),
                                 (280, 0, "same tick, window 0, kept"),
                                 (across[1], 1, "1 apart across the change to 1"),
                                 (across[1] + 150, 2, "2 apart, window 1, dropped"),
                                 (across[1] + 180, 1, "1 apart, window 1, kept"),
                                 (across[1] + 210, 0, "same tick, window 1, kept")):
        channel = rng.randrange(31)
        module_a += [fiber(15, tick, channel, label), fiber(15, tick + spacing, channel + 1, label)]
        module_b += [fiber(33, tick + 1, 31, label), fiber(34, tick + 1 + spacing, 0, label)]
    add(data, 15, hits=module_a)
    add(data, 33, hits=module_b[0::2])
    add(data, 34, hits=module_b[1::2])
    add(data, 2, hits=[pixel_hit(rng, 500.0 + 600.0 * n) for n in range(25)])
    data["spi"] = sequence(first_ns, [("write", 0x3801, 0, "window 0"), ("read", 0x3801, "reads 0")])
    data["spi"] += sequence(second_ns, [("write", 0x3801, 1, "window 1"), ("read", 0x3801, "reads 1")])
    return data


@case("early_after_young", "EARLY counted once the time passes 2^15 ticks", long=True)
def early_after_young(rng):
    data = base("early_after_young", 32, 265000, final_reads=drop_counter_reads())
    add(data, 2, hits=[{"t": 263000.0, "age": -20, "label": "20 ticks early"},
                       {"t": 263500.0, "age": -3000, "label": "3000 ticks early"},
                       {"t": 264000.0, "age": 10}])
    return data


# The wander moves one link by one bit in 0.5 us, 20,000 times the 0.25 ps/us
# that the link budget assumes, so that the sampling point crosses a data edge
# inside a short case. The link is quiet from 1 us before the ramp until the
# sync loss, because misaligned symbols can form hits of any value. It stays
# quiet from the frames sent while it surely trains until it is surely
# synchronized again, so that its count of lost frames is exact.
WANDER_LINK = 5
WANDER_NOTE = """\
Link 5 moves by one bit (2,500 ps) in 0.5 us, 20,000 times the 0.25 ps/us that
the link budget assumes, so that its sampling point crosses a data edge within
a short case. The link must count one sync loss, train again and rejoin, while
the other links and the stream go on. Hits sent while it trains are lost
without a count (specification, section 8.1), and their two frames are counted
in LOST_FRAMES by the first frame after the new training (section 8.4), which
reads 0 on every other link."""
WANDER_NS = 1500.0
WANDER_QUIET_NS = 19500.0


@case("link_phase_wander", "One link wanders by a bit, loses sync and trains again while the rest go on")
def link_phase_wander(rng):
    end_ns = 20500.0
    data = base("link_phase_wander", 37, end_ns)
    data["setup"]["poll_links"] = "all"
    background(data, rng, PIXEL_LINKS, 0.7, 300, end_ns)
    pairs(data, rng, FIBER_LINKS, 2.0 / 3.0, 300, end_ns)
    entry = data["links"][WANDER_LINK]
    entry["hits"] = [hit for hit in entry["hits"] if not WANDER_NS - 1200.0 <= hit["t"] < WANDER_QUIET_NS]
    entry["hits"] += [{"t": WANDER_NS - 1200.0, "age": 20, "label": "before the wander"}]
    entry["hits"] += [{"t": WANDER_NS + 2300.0 + 100.0 * n, "age": 20, "label": "sent while training"}
                      for n in range(3)]
    entry["hits"] += [{"t": WANDER_NS + 2800.0, "age": 20, "label": "sent while training, second frame"}]
    entry["hits"] += [{"t": end_ns - 700.0 + 200.0 * n, "age": 20, "label": "after the new training"}
                      for n in range(2)]
    entry["hits"].sort(key=lambda hit: hit["t"])
    add(data, WANDER_LINK, events=[{"t": WANDER_NS, "kind": "wander", "duration_ns": 500.0,
                                    "shift_ps": c.LINK_BIT_PS}])
    status = reg.link_status_address(WANDER_LINK)
    data["spi"] = sequence(WANDER_NS + 1000.0, [("read", status, "training")])
    data["spi"] += sequence(end_ns - 500.0, [("read", status, "synchronized again")])
    data["spi"] += sequence(end_ns + 5000.0, [("read", reg.counter_address(f"rx.{link}.LOST_FRAMES"),
                                               f"link {link} lost frames")
                                              for link in range(c.LINKS) if link != WANDER_LINK])
    data["note"] = WANDER_NOTE
    return data


# Frame counter skips on links that stay synchronized. Link 3 misses one frame
# before the snapshot and two more as its first frame after the clears, which
# keep the expected value. Link 22 misses a burst of six frames and then two.
# Link 30 wraps without a loss, link 31 misses three frames across the wrap,
# and the counter of link 12 steps back twice, each adding 2^16 - 1, so that
# its count passes the 16 bits of the other receive counters. Link 21 sends a
# frame that ends before its counter, so its next frame, two counter values
# on, adds one and is not checked for a skip.
SKIP_LINKS = (3, 12, 21, 22, 30, 31)


@case("frame_counter_skips", "Frame counter skips, a burst, a wrap, a step back and an unread counter on "
                             "synchronized links")
def frame_counter_skips(rng):
    data = base("frame_counter_skips", 44, 0)
    data["links"] = {30: {"frame_counter": 0xFFFE}, 31: {"frame_counter": 0xFFFD}}

    def frames(times, label=""):
        return [{"t": time, "age": 20, **({"label": label} if label else {})} for time in times]

    add(data, 3, hits=frames([500.0, 1300.0, 5200.0, 6000.0]),
        events=[{"t": 2100.0, "kind": "fc_skip"}])
    add(data, 22, hits=frames([600.0, 1400.0, 3000.0, 6100.0]),
        events=[{"t": 2200.0, "kind": "fc_skip", "skip": 6}, {"t": 5000.0, "kind": "fc_skip", "skip": 2}])
    add(data, 12, hits=frames([700.0, 1500.0, 3100.0]),
        events=[{"t": 2300.0, "kind": "fc_skip", "skip": -1}, {"t": 3900.0, "kind": "fc_skip", "skip": -1}])
    add(data, 21, hits=frames([650.0, 3150.0]),
        events=[{"t": 1450.0, "kind": "counter_cut"}, {"t": 2250.0, "kind": "fc_skip", "skip": 1}])
    add(data, 30, hits=frames([800.0, 1600.0, 2400.0, 3200.0, 5400.0], "counter 0xfffe onwards"))
    add(data, 31, hits=frames([900.0, 1700.0, 3300.0]),
        events=[{"t": 2500.0, "kind": "fc_skip", "skip": 3}])
    data["run_control"] = [{"t": 4480.0, "cmd": "SNAPSHOT", "label": "after the first skips"}]

    # live counts and snapshot copies, then every domain cleared while the
    # image is quiet, so that the accounting identities hold afterwards
    lost = [reg.counter_address(f"rx.{link}.LOST_FRAMES") for link in SKIP_LINKS]
    items = [("read", address, "live before the clear") for address in lost]
    items += [("read", address + reg.SNAPSHOT_OFFSET, "snapshot") for address in lost]
    items += [("write", address, 1, "clear") for address in (0x1F83, 0x2F83, 0x3800, 0x4010, 0x008)]
    accesses, time = chain(12000.0, items)

    # Second traffic 3 us into a turn of the bucket number, as in histograms
    ring_ns = 1024 * c.BUCKET_TICKS * c.TICK_NS
    second = math.ceil(time / ring_ns) * ring_ns + 3000.0
    add(data, 3, hits=frames([second + 1200.0]),
        events=[{"t": second, "kind": "fc_skip", "skip": 2}])
    add(data, 22, hits=frames([second + 100.0, second + 900.0]))
    add(data, 30, hits=frames([second + 200.0]))
    items = [("read", address, "live after the clear") for address in lost]
    items += [("read", address + reg.SNAPSHOT_OFFSET, "snapshot after the clear") for address in lost]
    more, time = chain(second + 3000.0, items)
    data["spi"] = accesses + more
    data["duration_ns"] = time
    return data


# ----------------------------------------------------------------------------
# Full-length cases
# ----------------------------------------------------------------------------
# Each link drifts in a triangle of +-100 ps at 1 ps/us, so in 225 us of
# traffic it moves by 225 ps and turns at a limit at least once.
LONG_NS = 225000.0
LONG_DRIFT = {"drift_rate_ps_per_us": 1.0, "drift_limit_ps": 100}
RX_DROPS = ("HIT_ERRORS", "PRE_RESET", "LATE", "EARLY", "LOST", "HITS")


def drop_counter_reads(faulty_links=()):
    """Final reads of every drop counter, and of every counter of faulty links."""
    keys = []
    for link in range(c.LINKS):
        names = list(reg.RX_COUNTERS) if link in faulty_links else RX_DROPS
        keys += [f"rx.{link}.{name}" for name in names]
    keys += [f"discard.{link}" for link in range(c.LINKS)]
    for lane in range(c.LANES):
        keys += [f"lane.{lane}.{name}" for name in reg.LANE_COUNTERS]
    keys += [f"sort.{name}" for name in reg.IMAGE_COUNTERS]
    keys += [f"tx.{name}" for name in reg.TX_COUNTERS]
    return [reg.counter_address(key) for key in keys]


def fiber_load(data, rng, links, start_ns, end_ns):
    """Fiber design load of 2 Mhit/s: a third in two-channel clusters, two thirds single."""
    for link in links:
        hits = []
        for time in poisson(rng, 1.0 / 3.0, start_ns, end_ns):
            channel = rng.randrange(31)
            age = min(rng.randint(8, 150), int(time / c.TICK_NS) - 12)
            hits.append({"t": time, "age": age, "channel": channel})
            hits.append({"t": time, "ts_step": 0, "channel": channel + 1})
        for time in poisson(rng, 4.0 / 3.0, start_ns, end_ns):
            age = min(rng.randint(8, 150), int(time / c.TICK_NS) - 12)
            hits.append({"t": time, "age": age, "channel": rng.randrange(32)})
        hits.sort(key=lambda h: h["t"])
        add(data, link, hits=hits)


def long_base(name, seed, duration_ns, **extra):
    data = base(name, seed, duration_ns, **LONG_DRIFT, **extra)
    data["setup"]["poll_links"] = "all"
    return data


@case("design_load_long", "Design load for 225 us on drifting links", long=True)
def design_load_long(rng):
    data = long_base("design_load_long", 33, LONG_NS, requires=["fiber_filter"],
                     final_reads=drop_counter_reads())
    background(data, rng, PIXEL_LINKS, 0.7, 300, LONG_NS)
    fiber_load(data, rng, FIBER_LINKS, 300, LONG_NS)
    return data


@case("output_capacity", "Output saturated by 31.8 Mhit/s of kept hits", long=True)
def output_capacity(rng):
    data = long_base("output_capacity", 34, 125000.0, final_reads=drop_counter_reads())
    background(data, rng, PIXEL_LINKS, 0.85, 300, 125000.0)
    pairs(data, rng, FIBER_LINKS, 1.0, 300, 125000.0)
    return data


@case("design_load_faults", "Design load with a dead, a recovering and an erroring link", long=True)
def design_load_faults(rng):
    faulty = (7, 25, 30)
    data = long_base("design_load_faults", 35, LONG_NS, requires=["fiber_filter"],
                     final_reads=drop_counter_reads(faulty))
    background(data, rng, PIXEL_LINKS, 0.7, 300, LONG_NS)
    fiber_load(data, rng, FIBER_LINKS, 300, LONG_NS)
    add(data, 7, events=[{"t": 60000.0, "kind": "dead", "level": 0}])
    add(data, 30, events=[{"t": 100000.0, "kind": "dead", "duration_ns": 20000.0, "level": 1}])

    # One error of every kind in turn, 2 us apart, far below the sync-loss rate
    kinds = ("code_error", "disparity_error", "k28_4_outside", "data_outside", "k28_0_inside",
             "partial_hit_k28_4", "other_k", "fc_skip", "too_long")
    events = [{"t": 20000.0 + 2000.0 * n, "kind": kinds[n % len(kinds)]} for n in range(100)]
    add(data, 25, events=events)
    return data


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
class _Dumper(yaml.SafeDumper):
    pass


def _flow_hits(dumper, value):
    if all(not isinstance(v, (dict, list)) for v in value.values()):
        return dumper.represent_mapping("tag:yaml.org,2002:map", value, flow_style=True)
    return dumper.represent_mapping("tag:yaml.org,2002:map", value, flow_style=False)


_Dumper.add_representer(dict, _flow_hits)


def write_case(name, description, long, data, out):
    command = "python3 model/generate.py"
    banner = ("# " + "=" * 76 + f"\n# {name}.yaml\n# {description}\n# " + "=" * 76 +
              f"\n# Generated by: {command}\n")
    data = dict(data)
    for line in data.pop("note", "").splitlines():
        banner += f"# {line}\n"
    data["description"] = description
    text = yaml.dump(data, Dumper=_Dumper, sort_keys=False, width=110)
    with open(os.path.join(out, f"{name}.yaml"), "w") as handle:
        handle.write(banner + text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=OUT)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    names = args.names or list(CASES)
    short = []
    long = []
    for name in names:
        description, is_long, function = CASES[name]
        data = function(random.Random(name))
        write_case(name, description, is_long, data, args.out)
        (long if is_long else short).append((name, data))
    if not args.names:
        for file_name, entries in (("ci_cases.txt", short), ("long_cases.txt", long)):
            with open(os.path.join(args.out, file_name), "w") as handle:
                handle.write(f"# {file_name}\n# Generated by: python3 model/generate.py\n")
                for name, data in entries:
                    mark = f"  xfail: {data['expect_fail']}" if data.get("expect_fail") else ""
                    handle.write(f"{name}{mark}\n")
    print(f"{len(names)} cases written to {args.out}")


if __name__ == "__main__":
    main()
