# ============================================================================
# scenario.py
# Scenario loading, hit words and link symbol streams
# ============================================================================

import json
import math
import random
from dataclasses import dataclass, field

import yaml

from . import code8b10b as code
from . import constants as c
from . import registers as reg


class ScenarioError(Exception):
    pass


# ----------------------------------------------------------------------------
# Hit words
# ----------------------------------------------------------------------------
def parity_bit(word_without_parity):
    return bin(word_without_parity >> 1).count("1") & 1


def make_word(ts, kind, payload, bad_parity=False):
    word = ((ts & 0x7FF) << 29) | (((ts >> 11) & 0xF) << 25) | ((kind & 3) << 23) | ((payload & 0x3FFFFF) << 1)
    word |= parity_bit(word) ^ (1 if bad_parity else 0)
    return word


def split_word(word):
    ts = ((word >> 29) & 0x7FF) | (((word >> 25) & 0xF) << 11)
    kind = (word >> 23) & 3
    payload = (word >> 1) & 0x3FFFFF
    parity_ok = bin(word).count("1") % 2 == 0
    return ts, kind, payload, parity_ok


def pixel_payload(column, row, tot):
    return ((column & 0xFF) << 14) | ((row & 0x1FF) << 5) | (tot & 0x1F)


def fiber_payload(channel, fine, energy):
    return ((channel & 0x1F) << 17) | ((fine & 0x1F) << 12) | (energy & 0xFFF)


def fiber_channel(payload):
    return (payload >> 17) & 0x1F


def output_word(link, corrected, payload):
    return ((link & 0x3F) << 26) | ((corrected & 0xF) << 22) | (payload & 0x3FFFFF)


# ----------------------------------------------------------------------------
# Scenario records
# ----------------------------------------------------------------------------
@dataclass
class Hit:
    uid: int
    link: int
    desired_ps: int
    word: int = 0
    age: int = None
    fields: dict = field(default_factory=dict)
    label: str = ""
    deliver: bool = True
    arrival_ps: int = None
    frame_start_ps: int = None
    frame_index: int = None

    @property
    def ts(self):
        return split_word(self.word)[0]

    @property
    def kind(self):
        return split_word(self.word)[1]

    @property
    def payload(self):
        return split_word(self.word)[2]

    @property
    def parity_ok(self):
        return split_word(self.word)[3]


@dataclass
class LinkEvent:
    link: int
    kind: str
    desired_ps: int
    duration_ps: int = None
    level: int = 0
    hits: list = field(default_factory=list)
    time_ps: int = None
    end_ps: int = None
    shift_ps: int = 0
    skip: int = 1
    frames: int = 0


@dataclass
class LinkStream:
    link: int
    phase_ps: int
    drift_rate: float
    drift_limit_ps: int
    drift_start_ps: int = 0
    drift_sign: int = 1
    first_fc: int = None
    symbols: list = field(default_factory=list)
    dead: list = field(default_factory=list)
    wander: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    events: list = field(default_factory=list)
    hits: list = field(default_factory=list)

    def wander_ps(self, index):
        """Phase added by a wander to the symbol at index, as the serializer ramps it."""
        offset = 0
        for start, end, shift in self.wander:
            if index >= end:
                offset += shift
            elif index > start:
                offset += int(shift * (index - start) / (end - start))
        return offset

    def symbol_end_ps(self, index):
        return self.phase_ps + (index + 1) * c.LINK_SYMBOL_PS + self.wander_ps(index)

    def symbol_start_ps(self, index):
        return self.phase_ps + index * c.LINK_SYMBOL_PS + self.wander_ps(index)

    def index_ending_at_or_after(self, time_ps):
        return max(0, math.ceil((time_ps - self.phase_ps) / c.LINK_SYMBOL_PS) - 1)


@dataclass
class Access:
    index: int
    time_ps: int
    write: bool
    address: int
    data: int = 0
    label: str = ""
    length: int = c.SPI_FRAME_BITS
    start_ps: int = None


@dataclass
class Command:
    act_tick: int
    code: int
    control: bool = False
    raw: int = None
    label: str = ""

    @property
    def name(self):
        for name, value in c.RC_CODES.items():
            if value == self.code and not self.control and self.raw is None:
                return name
        return None


@dataclass
class Scenario:
    name: str
    description: str
    seed: int
    duration_ps: int
    drain_ps: int
    setup: dict
    walk: dict
    fiber_window: int
    fiber_enable: int
    links: dict
    link_events: list
    hits: list
    commands: list
    accesses: list
    soft_resets: list
    lock_losses: list
    final_reads: object
    expect_fail: str
    requires: list
    sync_loss_limit: int
    raw: dict

    @property
    def end_ps(self):
        return self.duration_ps + self.drain_ps


# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
def load(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".json"):
        data = json.loads(text)
    else:
        data = yaml.safe_load(text)
    return normalize(data)


def _ps(value):
    return int(round(float(value) * 1000.0))


def _walk_table(data):
    table = {}
    for key, entries in (data or {}).items():
        link = int(key)
        row = [0] * 32
        if isinstance(entries, list):
            if len(entries) != 32:
                raise ScenarioError(f"walk table of link {link} needs 32 entries")
            row = [int(v) for v in entries]
        else:
            for tot, value in entries.items():
                row[int(tot)] = int(value)
        for value in row:
            if not 0 <= value <= c.WALK_MAX:
                raise ScenarioError(f"walk value {value} of link {link} out of range")
        table[link] = row
    return table


def reset_holds(commands):
    """First and last zero tick of each hold after the power-up zero.

    A RESET whose hold rises before the running one falls joins it. Every
    RESET zeros the time, but the destinations take the bus only outside
    hold, so each hold starts one new run, timed from its last zero.
    """
    holds = []
    for tick in sorted(cmd.act_tick for cmd in commands if cmd.name == "RESET"):
        if tick <= 0:
            continue
        if holds and tick - holds[-1][1] <= c.RC_HOLD_FALL - c.RC_HOLD_RISE:
            holds[-1] = (holds[-1][0], tick)
        else:
            holds.append((tick, tick))
    return holds


def normalize(data):
    rng = random.Random(int(data.get("seed", 1)))
    setup = {
        "train_step":  int(data.get("setup", {}).get("train_step", 16)),
        "train_dwell": int(data.get("setup", {}).get("train_dwell", 4)),
        "train_max_ns": data.get("setup", {}).get("train_max_ns"),
        "poll_links":  data.get("setup", {}).get("poll_links", "active"),
        "writes":      list(data.get("setup", {}).get("writes", [])),
        "spi_phase_ps": int(data.get("setup", {}).get("spi_phase_ps", 0)),
    }
    if setup["poll_links"] == "all":
        setup["poll_links"] = list(range(c.LINKS))
    elif setup["poll_links"] == "active":
        setup["poll_links"] = sorted(int(link) for link in (data.get("links", {}) or {}))
    if setup["train_max_ns"] is None:
        settings = math.ceil(128 / setup["train_step"])
        setup["train_max_ns"] = settings * (1200 + 25 * (1 << setup["train_dwell"])) + 3000

    walk = _walk_table(data.get("walk"))
    fiber = data.get("fiber", {}) or {}
    commands = []
    for entry in data.get("run_control", []) or []:
        act_ns = float(entry["t"])
        act_tick = int(round(act_ns / c.TICK_NS))
        if act_tick % c.RC_SYMBOL_TICKS != 0:
            raise ScenarioError(f"run-control command at {act_ns} ns is off the 80 ns symbol grid")
        if "cmd" in entry:
            commands.append(Command(act_tick, c.RC_CODES[entry["cmd"]], label=entry.get("label", "")))
        elif "raw" in entry:
            commands.append(Command(act_tick, 0, raw=int(entry["raw"]), label=entry.get("label", "")))
        else:
            commands.append(Command(act_tick, int(entry["code"]), bool(entry.get("control", False)),
                                    label=entry.get("label", "")))
    commands.sort(key=lambda cmd: cmd.act_tick)

    # Each link starts its drift at its own point of the triangle and in its
    # own direction, drawn apart from the phases so that those stay as they were.
    links = {}
    drift_rng = random.Random(int(data.get("seed", 1)) * 104729 + 5)
    for link in range(c.LINKS):
        spec = (data.get("links", {}) or {}).get(link) or (data.get("links", {}) or {}).get(str(link)) or {}
        drift = spec.get("drift", {}) or {}
        limit = int(drift.get("limit_ps", data.get("drift_limit_ps", 250)))
        start = drift_rng.randint(-limit, limit)
        sign = drift_rng.choice((-1, 1))
        links[link] = LinkStream(
            link=link,
            phase_ps=int(spec.get("phase_ps", rng.randrange(c.LINK_SYMBOL_PS))),
            drift_rate=float(drift.get("rate_ps_per_us", data.get("drift_rate_ps_per_us", 0.25))),
            drift_limit_ps=limit,
            drift_start_ps=int(drift.get("start_ps", start)),
            drift_sign=int(drift.get("sign", sign)),
            first_fc=None if spec.get("frame_counter") is None else int(spec["frame_counter"]) & 0xFFFF,
        )
        if not -limit <= links[link].drift_start_ps <= limit or links[link].drift_sign not in (-1, 1):
            raise ScenarioError(f"drift of link {link} must start within its limit with sign -1 or 1")

    hits = []
    events = []
    payload_counter = {link: 0 for link in range(c.LINKS)}

    def make_hit(link, entry, default_t=None):
        uid = len(hits)
        t_ps = _ps(entry.get("t", default_t))
        hit = Hit(uid=uid, link=link, desired_ps=t_ps, label=str(entry.get("label", "")))
        if "raw" in entry:
            hit.word = int(entry["raw"])
            hits.append(hit)
            return hit
        kind = int(entry.get("type", 1 if c.is_fiber(link) else 0))
        count = payload_counter[link]
        payload_counter[link] += 1
        if "payload" in entry:
            payload = int(entry["payload"])
        elif c.is_fiber(link):
            payload = fiber_payload(int(entry.get("channel", count % 32)),
                                    int(entry.get("fine", count % 32)),
                                    int(entry.get("energy", (count * 37 + link) % 4096)))
        else:
            payload = pixel_payload(int(entry.get("column", count % 256)),
                                    int(entry.get("row", (count // 256 + 7 * link) % 512)),
                                    int(entry.get("tot", count % 32)))
        hit.fields = {"kind": kind, "payload": payload, "bad_parity": entry.get("parity") == "bad"}
        if "ts" in entry:
            hit.word = make_word(int(entry["ts"]) & 0x7FFF, kind, payload, hit.fields["bad_parity"])
        elif "ts_step" in entry:
            hit.ts_step = int(entry["ts_step"])
        else:
            hit.age = int(entry.get("age", 12))
        hits.append(hit)
        return hit

    for key, spec in (data.get("links", {}) or {}).items():
        link = int(key)
        for entry in spec.get("hits", []) or []:
            for _ in range(int(entry.get("repeat", 1))):
                make_hit(link, entry)
                if entry.get("pair"):
                    partner = {"t": entry["t"], "ts_step": 0,
                               "channel": (int(entry.get("channel", 0)) + 1) % 32}
                    make_hit(link, partner)
        for entry in spec.get("events", []) or []:
            kind = entry["kind"]
            event = LinkEvent(link=link, kind=kind, desired_ps=_ps(entry["t"]))
            if kind == "dead":
                event.duration_ps = None if entry.get("duration_ns") is None else _ps(entry["duration_ns"])
                event.level = int(entry.get("level", 0))
                event.frames = int(entry.get("frames", 0))
                if event.frames < 0:
                    raise ScenarioError(f"link {link}: a dead line cannot lose {event.frames} frames")
            if kind == "fc_skip":
                event.skip = int(entry.get("skip", 1))
                if event.skip % (1 << 16) == 0:
                    raise ScenarioError(f"link {link}: a frame counter skip of {event.skip} is no skip")
            if kind == "wander":
                event.duration_ps = _ps(entry.get("duration_ns", 500))
                event.shift_ps = int(entry.get("shift_ps", c.LINK_BIT_PS))
            needed = {"k28_0_inside": 3, "partial_hit_k28_4": 2, "other_k": 2,
                      "fc_skip": 1, "too_long": 13}.get(kind, 0)
            given = entry.get("hits", []) or []
            for n in range(needed):
                hit_entry = dict(given[n]) if n < len(given) else {"age": 12}
                hit_entry.setdefault("t", entry["t"])
                event.hits.append(make_hit(link, hit_entry))
            if kind not in ("dead", "wander", "code_error", "disparity_error", "k28_4_outside", "data_outside",
                            "k28_0_inside", "partial_hit_k28_4", "other_k", "fc_skip", "counter_cut", "too_long"):
                raise ScenarioError(f"unknown link event {kind}")
            events.append(event)

    accesses = []
    for entry in data.get("spi", []) or []:
        accesses.append(Access(index=0, time_ps=_ps(entry["t"]), write=entry["op"] == "write",
                               address=int(entry["addr"]), data=int(entry.get("data", 0)),
                               label=str(entry.get("label", "")), length=int(entry.get("length", 64))))
    soft_resets = []
    for entry in data.get("soft_resets", []) or []:
        domain = entry["domain"]
        if domain not in reg.SOFT_BITS:
            raise ScenarioError(f"unknown reset domain {domain}")
        soft_resets.append({"domain": domain, "set_ps": _ps(entry["set"]),
                            "clear_ps": None if domain == "ref" else _ps(entry["clear"])})

    lock_losses = []
    for entry in data.get("lock_losses", []) or []:
        pll = entry["pll"]
        if pll not in c.PLL_DOMAINS:
            raise ScenarioError(f"unknown PLL {pll}")
        drop_ps, restore_ps = _ps(entry["drop"]), _ps(entry["restore"])
        if not 0 <= drop_ps < restore_ps:
            raise ScenarioError(f"lock loss of {pll} must drop before it is restored")
        lock_losses.append({"pll": pll, "drop_ps": drop_ps, "restore_ps": restore_ps})

    scenario = Scenario(
        name=str(data.get("name", "unnamed")),
        description=str(data.get("description", "")),
        seed=int(data.get("seed", 1)),
        duration_ps=_ps(data.get("duration_ns", 10000)),
        drain_ps=_ps(data.get("drain_ns", 7000)),
        setup=setup,
        walk=walk,
        fiber_window=int(fiber.get("window", 2)),
        fiber_enable=int(fiber.get("enable", 1)),
        links=links,
        link_events=events,
        hits=hits,
        commands=commands,
        accesses=accesses,
        soft_resets=soft_resets,
        lock_losses=lock_losses,
        final_reads=data.get("final_reads", "active"),
        expect_fail=str(data.get("expect_fail", "") or ""),
        requires=list(data.get("requires", []) or []),
        sync_loss_limit=int(data.get("sync_loss_limit", 16)),
        raw=data,
    )
    build_links(scenario)
    return scenario


# ----------------------------------------------------------------------------
# Time base
# ----------------------------------------------------------------------------
def zero_times_ps(scenario):
    return [0] + [last * c.TICK_NS * 1000 for _, last in reset_holds(scenario.commands)]


def hold_zero_times_ps(scenario):
    """First and last zero of the hold that starts each run."""
    return [(0, 0)] + [(first * c.TICK_NS * 1000, last * c.TICK_NS * 1000)
                       for first, last in reset_holds(scenario.commands)]


def epoch_at(scenario, time_ps):
    zeros = zero_times_ps(scenario)
    index = 0
    for n, zero in enumerate(zeros):
        if time_ps >= zero:
            index = n
    return index, zeros[index]


def tick_at(scenario, time_ps):
    index, zero = epoch_at(scenario, time_ps)
    return int(math.floor((time_ps - zero) / (c.TICK_NS * 1000)))


# ----------------------------------------------------------------------------
# Link symbol streams
# ----------------------------------------------------------------------------
class _Builder:
    def __init__(self, scenario, stream, rng):
        self.scenario = scenario
        self.stream = stream
        self.frame_counter = rng.randrange(1 << 16)
        if stream.first_fc is not None:
            self.frame_counter = (stream.first_fc - 1) & 0xFFFF
        self.next_free = 0
        self.next_frame = 0
        self.frame = None
        self.last_ts = 0

    def emit(self, index, kind, value):
        self.stream.symbols.append((index, kind, value))

    def resolve(self, hit, last_index):
        hit.arrival_ps = self.stream.symbol_end_ps(last_index)
        ts = None
        if hit.age is not None:
            ts = tick_at(self.scenario, hit.arrival_ps) - hit.age
        elif getattr(hit, "ts_step", None) is not None:
            ts = self.last_ts + hit.ts_step
        if ts is not None:
            hit.word = make_word(ts & 0x7FFF, hit.fields["kind"], hit.fields["payload"],
                                 hit.fields["bad_parity"])
        self.last_ts = hit.ts

    def put_bytes(self, index, hit, count=5):
        self.resolve(hit, index + 4)
        for n in range(count):
            self.emit(index + n, "D", (hit.word >> (32 - 8 * n)) & 0xFF)

    def open_frame(self, start, skip=0):
        self.frame_counter = (self.frame_counter + 1 + skip) & 0xFFFF
        self.emit(start, "K", code.K28_0)
        self.emit(start + 1, "D", self.frame_counter >> 8)
        self.emit(start + 2, "D", self.frame_counter & 0xFF)
        self.frame = {"start": start, "cursor": start + 3, "hits": [], "fc": self.frame_counter,
                      "kind": "normal"}
        self.stream.frames.append(self.frame)

    def close_frame(self):
        if self.frame is None:
            return
        end = self.frame["cursor"]
        self.emit(end, "K", code.K28_4)
        self.frame["end"] = end
        self.next_free = end + 1
        self.next_frame = end + 1 + c.FRAME_MIN_GAP
        self.frame = None

    def add_to_frame(self, hit):
        index = self.frame["cursor"]
        self.put_bytes(index, hit)
        hit.frame_start_ps = self.stream.symbol_start_ps(self.frame["start"])
        hit.frame_index = len(self.stream.frames) - 1
        self.frame["hits"].append(hit)
        self.frame["cursor"] = index + 5

    def add_hit(self, hit):
        target = self.stream.index_ending_at_or_after(hit.desired_ps)
        for start, end, _ in self.stream.dead:
            if target >= start and (end is None or target < end + 8):
                # a dead sensor sends nothing
                hit.deliver = False
                hit.arrival_ps = hit.desired_ps
                hit.frame_start_ps = hit.desired_ps
                if hit.age is not None:
                    hit.word = make_word(0, hit.fields["kind"], hit.fields["payload"])
                return
        if self.frame is not None and len(self.frame["hits"]) < c.FRAME_MAX_HITS \
                and self.frame["cursor"] + 4 >= target:
            self.add_to_frame(hit)
            return
        self.close_frame()
        start = max(self.next_frame, target - 7)
        self.open_frame(start)
        self.add_to_frame(hit)

    def add_event(self, event):
        self.close_frame()
        target = self.stream.index_ending_at_or_after(event.desired_ps)
        kind = event.kind
        if kind in ("code_error", "disparity_error", "k28_4_outside", "data_outside"):
            index = max(self.next_free + 2, target)
            value = {"code_error": code.CODE_ERROR_GROUP, "disparity_error": code.K28_5,
                     "k28_4_outside": code.K28_4, "data_outside": 0x4A}[kind]
            symbol_kind = {"code_error": "C", "disparity_error": "R", "k28_4_outside": "K",
                           "data_outside": "D"}[kind]
            self.emit(index, symbol_kind, value)
            event.time_ps = self.stream.symbol_end_ps(index)
            self.next_free = index + 1
            self.next_frame = max(self.next_frame, index + 4)
            return
        if kind == "wander":
            # The line keeps its symbols and only moves in phase.
            start = max(self.next_free, target)
            end = start + max(1, math.ceil(event.duration_ps / c.LINK_SYMBOL_PS))
            if self.stream.wander:
                raise ScenarioError(f"link {self.stream.link}: the serializer takes one wander per link")
            self.stream.wander.append((start, end, event.shift_ps))
            event.time_ps = self.stream.symbol_start_ps(start)
            event.end_ps = self.stream.symbol_start_ps(end)
            return
        if kind == "dead":
            start = max(self.next_free, target)
            end = None
            if event.duration_ps is not None:
                end = start + max(1, math.ceil(event.duration_ps / c.LINK_SYMBOL_PS))
            self.stream.dead.append((start, end, event.level))
            # frames that the sensor sends into the dead line
            self.frame_counter = (self.frame_counter + event.frames) & 0xFFFF
            event.time_ps = self.stream.symbol_start_ps(start)
            event.end_ps = None if end is None else self.stream.symbol_start_ps(end)
            self.next_free = end if end is not None else 1 << 40
            self.next_frame = max(self.next_frame, self.next_free + c.FRAME_MIN_GAP)
            return

        # Special frames carry their own hits
        start = max(self.next_frame, target)
        hits = event.hits
        if kind == "fc_skip":
            self.open_frame(start, skip=event.skip)
            self.add_to_frame(hits[0])
        elif kind == "counter_cut":
            # K28.0 and then K28.4 in place of the counter, which the sensor counts as sent
            self.frame_counter = (self.frame_counter + 1) & 0xFFFF
            self.emit(start, "K", code.K28_0)
            self.frame = {"start": start, "cursor": start + 1, "hits": [], "fc": self.frame_counter}
            self.stream.frames.append(self.frame)
        elif kind == "other_k":
            self.open_frame(start)
            self.add_to_frame(hits[0])
            self.emit(self.frame["cursor"], "K", code.K27_7)
            self.frame["cursor"] += 1
            self.add_to_frame(hits[1])
        elif kind == "partial_hit_k28_4":
            self.open_frame(start)
            self.add_to_frame(hits[0])
            self.put_bytes(self.frame["cursor"], hits[1], count=3)
            hits[1].deliver = False
            self.frame["cursor"] += 3
        elif kind == "k28_0_inside":
            self.open_frame(start)
            self.add_to_frame(hits[0])
            self.put_bytes(self.frame["cursor"], hits[1], count=2)
            hits[1].deliver = False
            restart = self.frame["cursor"] + 2
            self.frame["end"] = restart
            self.frame["kind"] = "broken"
            self.frame = None
            self.open_frame(restart)
            self.add_to_frame(hits[2])
        elif kind == "too_long":
            self.open_frame(start)
            for n, hit in enumerate(hits):
                self.add_to_frame(hit)
                if n >= c.FRAME_MAX_HITS:
                    hit.deliver = False
        self.frame["kind"] = kind
        event.time_ps = self.stream.symbol_end_ps(self.frame["cursor"])
        self.close_frame()


def build_links(scenario):
    rng = random.Random(scenario.seed * 7919 + 1)
    by_link = {link: [] for link in range(c.LINKS)}
    event_hits = set()
    for event in scenario.link_events:
        by_link[event.link].append((event.desired_ps, 1, event))
        event_hits.update(hit.uid for hit in event.hits)
    for hit in scenario.hits:
        if hit.uid not in event_hits:
            by_link[hit.link].append((hit.desired_ps, 0, hit))
    for link, items in by_link.items():
        items.sort(key=lambda item: (item[0], item[1]))
        stream = scenario.links[link]
        builder = _Builder(scenario, stream, rng)
        for _, kind, item in items:
            if kind == 0:
                builder.add_hit(item)
                stream.hits.append(item)
            else:
                builder.add_event(item)
                stream.events.append(item)
                stream.hits.extend(item.hits)
        builder.close_frame()
        stream.symbols.sort()
        seen = set()
        for index, _, _ in stream.symbols:
            if index in seen:
                raise ScenarioError(f"link {link}: two symbols at index {index}")
            seen.add(index)
        for start, end, _ in stream.dead:
            for index in seen:
                if index >= start and (end is None or index < end):
                    raise ScenarioError(f"link {link}: symbol {index} inside a dead period")
