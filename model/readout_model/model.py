# ============================================================================
# model.py
# Expected hit fates, output stream, frames and counters
# ============================================================================

import bisect
import math
from dataclasses import dataclass, field

from . import constants as c
from . import registers as reg
from . import timeline as tl
from .scenario import fiber_channel, hold_zero_times_ps, output_word, zero_times_ps

INF = math.inf


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
@dataclass
class Inc:
    key: str
    lo: float
    hi: float
    nmin: int = 1
    nmax: int = 1


@dataclass
class Alt:
    name: str
    incs: list
    sent: bool = False
    seen: bool = False


@dataclass
class Entity:
    kind: str
    label: str
    alts: list
    hit: object = None


@dataclass
class HitPlan:
    hit: object
    link: int
    lane: int
    epoch: int = None
    corrected: int = None
    bucket: int = None
    order: tuple = None
    word: int = None
    stages: list = field(default_factory=list)
    write: tuple = None
    merge: tuple = None
    read: tuple = None
    framer: tuple = None
    alive: dict = field(default_factory=dict)
    entity: Entity = None


@dataclass
class FrameExpectation:
    epoch: int
    number: int
    header_ns: tuple
    trailer_ns: tuple
    must: bool
    hits: list = field(default_factory=list)
    drops: tuple = (0, 0)

    @property
    def timestamp(self):
        return self.number * c.FRAME_TICKS


def _stage(*options):
    return list(options)


def _option(name, incs=(), go=False):
    return (name, list(incs), go)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class Model:
    def __init__(self, scenario):
        self.scenario = scenario
        self.zeros = [z / 1000.0 for z in zero_times_ps(scenario)]
        self.hold_zeros = [(first / 1000.0, last / 1000.0) for first, last in hold_zero_times_ps(scenario)]
        self.final_addresses = []
        self.accesses, self.spi_end = tl.schedule(scenario, [])
        self.resets = tl.lock_windows(scenario, tl.reset_windows(self.accesses))
        self.outages = tl.link_outages(scenario, self.resets, self.accesses)
        self.timeline = tl.Timeline(self.accesses, self.resets, self.outages, scenario.end_ps / 1000.0)
        self.entities = []
        self.plans = []
        self.frames = []
        self.notes = []
        self._check_config_writes()
        self._plan_hits()
        self._link_events()
        self._lost_frames()
        self._run_control()
        self.final_addresses = self._final_addresses()
        self.accesses, self.spi_end = tl.schedule(scenario, self.final_addresses)
        self.end_ns = self.spi_end + 2000.0
        self._plan_frames()

    # ------------------------------------------------------------------------
    # Time helpers
    # ------------------------------------------------------------------------
    def epoch_of(self, time_ns):
        return max(0, bisect.bisect_right(self.zeros, time_ns) - 1)

    def tick(self, time_ns, epoch=None):
        if epoch is None:
            epoch = self.epoch_of(time_ns)
        return int(math.floor((time_ns - self.zeros[epoch]) / c.TICK_NS))

    def next_zero(self, epoch):
        return self.zeros[epoch + 1] if epoch + 1 < len(self.zeros) else INF

    def first_zero(self, epoch):
        return self.hold_zeros[epoch][0] if epoch < len(self.hold_zeros) else INF

    def hold_window(self, epoch):
        """Hold on the ref_clk bus before the run of this epoch starts."""
        first, last = self.hold_zeros[epoch]
        return (first - (c.RC_LATENCY - c.RC_HOLD_RISE) * c.TICK_NS,
                last + (c.RC_HOLD_FALL - c.RC_LATENCY) * c.TICK_NS)

    def walk(self, link, tot):
        return self.scenario.walk.get(link, [0] * 32)[tot]

    def _check_config_writes(self):
        for access in self.scenario.accesses:
            if not access.write:
                continue
            kind, _ = reg.decode(access.address)
            if kind != "config":
                continue
            offset = access.address & 0x7F
            domain = reg.domain_of(access.address)
            walk_write = domain in ("rx_l", "rx_r") and 0x60 <= offset and ((access.address >> 7) & 31) < 18
            link = ((access.address >> 7) & 31) + (0 if domain == "rx_l" else 18)
            walk_traffic = walk_write and any(hit.link == link for hit in self.scenario.hits)
            if walk_traffic:
                self.notes.append(f"configuration write to 0x{access.address:04x} during the run is "
                                  "not modelled; use setup writes")

    # ------------------------------------------------------------------------
    # Receive stages
    # ------------------------------------------------------------------------
    def _rx_outcomes(self, hit, now, young, walk):
        ts = hit.ts
        outcomes = set()
        for delta in range(-c.ARRIVAL_SLACK, c.ARRIVAL_SLACK + 1):
            current = now + delta
            is_young = young and current < c.YOUNG_LIMIT
            current15 = current & 0x7FFF
            if is_young and (ts > current15 + c.PRE_RESET_FUTURE or ts - walk < 0):
                outcomes.add("PRE_RESET")
                continue
            d = (current15 - ts) & 0x7FFF
            if d <= c.ARRIVAL_LATE or d >= (1 << 15) - c.ARRIVAL_FUTURE:
                outcomes.add("PASS")
            elif d < (1 << 14):
                outcomes.add("LATE")
            else:
                outcomes.add("EARLY")
        return outcomes

    def _plan_hits(self):
        scenario = self.scenario
        for stream in scenario.links.values():
            for seq, hit in enumerate(stream.hits):
                plan = HitPlan(hit=hit, link=hit.link, lane=c.lane_of(hit.link))
                plan.seq = seq
                self.plans.append(plan)
        for plan in self.plans:
            self._plan_receive(plan)
        self._plan_overflow()
        self._plan_read()
        self._plan_filter()
        self._plan_output()
        for plan in self.plans:
            plan.entity = Entity("hit", f"link {plan.link} hit {plan.hit.uid}", self._expand(plan), plan.hit)
            self.entities.append(plan.entity)

    def _expand(self, plan):
        finished = []
        frontier = [Alt("", [])]
        for stage in plan.stages:
            grown = []
            for alt in frontier:
                for name, incs, go in stage:
                    merged = Alt(name if not alt.name else f"{alt.name}>{name}", alt.incs + incs)
                    (grown if go else finished).append(merged)
            frontier = grown
        for alt in frontier:
            finished.append(alt)
        for alt in finished:
            tail = alt.name.rsplit(">", 1)[-1]
            alt.sent = tail in ("SENT", "SENT_UNSEEN", "SENT_CUT")
            alt.seen = tail == "SENT"
        return finished

    def _alive(self, plan, depth):
        """(certain, possible) that the hit passes its first depth stages."""
        certain = True
        possible = True
        for stage in plan.stages[:depth]:
            goes = [go for _, _, go in stage]
            certain = certain and all(goes)
            possible = possible and any(goes)
        return certain, possible

    def _plan_receive(self, plan):
        hit = plan.hit
        link = plan.link
        stream = self.scenario.links[link]
        arrival = hit.arrival_ps / 1000.0
        rx = (arrival + c.PINS_TO_RX_NS[0], arrival + c.PINS_TO_RX_NS[1])
        key = f"rx.{link}"

        # synchronization and frame
        if not hit.deliver:
            plan.stages.append(_stage(_option("NOT_A_HIT")))
            return
        # A reset of the rx domain loses a hit until it is in the input FIFO.
        start = hit.frame_start_ps / 1000.0
        state = self.timeline.link_state(link, start - 30.0, max(arrival + 30.0, rx[1]))
        if state == "no":
            plan.stages.append(_stage(_option("NOT_RECEIVED")))
            return
        receive = [_option("RECEIVED", go=True)]
        if state == "maybe":
            receive.append(_option("NOT_RECEIVED"))
        plan.stages.append(receive)

        # parity and type
        kind = hit.kind
        if not hit.parity_ok or kind > 1 or kind != (1 if c.is_fiber(link) else 0):
            plan.stages.append(_stage(_option("HIT_ERRORS", [Inc(f"{key}.HIT_ERRORS", *rx)])))
            return

        # pre-reset and arrival tests in the epoch of the check
        tot = hit.payload & 0x1F
        walk = self.walk(link, tot) if kind == 0 else 0
        # The rx copy of the time is taken at the pins with the stated slack.
        # Around a zero it may still be frozen at the old time, or already
        # show the new one.
        epoch = self.epoch_of(arrival)
        variants = [(epoch, self.tick(arrival, epoch), self.tick(arrival, epoch))]
        for k in range(1, len(self.zeros)):
            first = self.first_zero(k)
            hold = self.hold_window(k)
            hold = (hold[0], hold[1] + c.SYNC_DELAY_NS[1])
            if rx[0] - 40.0 <= hold[1] and hold[0] <= rx[1] + 40.0:
                frozen = self.tick(hold[0], k - 1)
                variants.append((k - 1, frozen, max(frozen, self.tick(min(arrival, first - 1.0), k - 1))))
                variants.append((k, 0, max(0, self.tick(arrival, k))))
        outcomes = {}
        for epoch, now_lo, now_hi in variants:
            for now in range(now_lo, now_hi + 1):
                for result in self._rx_outcomes(hit, now, True, walk):
                    outcomes.setdefault(result, set()).add((epoch, now))
        options = []
        for result in ("PRE_RESET", "LATE", "EARLY"):
            if result in outcomes:
                options.append(_option(result, [Inc(f"{key}.{result}", *rx)]))
        if "PASS" not in outcomes:
            plan.stages.append(options)
            return

        # epoch of the check and the full corrected timestamp
        passing = sorted(outcomes["PASS"])
        epoch = passing[-1][0]
        if any(e != epoch for e, _ in passing):
            options.append(_option("OLD_EPOCH", [Inc(f"{key}.HITS", *rx),
                                                 Inc(f"lane.{plan.lane}.EPOCH", rx[0], rx[1] + 1000.0, 0, 1),
                                                 Inc(f"lane.{plan.lane}.FLUSH", rx[0], rx[1] + 4000.0, 0, 1)]))
            options[-1][1][1].nmin = 0
            options[-1][1][1].nmax = 1
            options[-1][1][2].nmin = 0
        now = self.tick(arrival, epoch)
        d = (now - hit.ts) & 0x7FFF
        full = now - d if d < (1 << 14) else now + ((1 << 15) - d)
        plan.epoch = epoch
        plan.corrected = full - walk
        plan.bucket = plan.corrected >> 1
        plan.order = (epoch, plan.bucket, link, plan.seq)
        plan.word = output_word(link, plan.corrected, hit.payload)

        # input FIFO write, refused while sort is in reset
        lost = self.timeline.reset_state("sort", *rx)
        if lost == "in":
            options.append(_option("LOST", [Inc(f"{key}.LOST", *rx)]))
            plan.stages.append(options)
            return
        if lost == "maybe":
            options.append(_option("LOST", [Inc(f"{key}.LOST", *rx)]))
        options.append(_option("HITS", [Inc(f"{key}.HITS", *rx)], go=True))
        plan.stages.append(options)
        plan.rx = rx
        self._plan_write(plan)

    # ------------------------------------------------------------------------
    # Lane writer
    # ------------------------------------------------------------------------
    def _plan_write(self, plan):
        arrival = plan.hit.arrival_ps / 1000.0
        write = (arrival + c.PINS_TO_WRITE_NS[0], arrival + c.PINS_TO_WRITE_NS[1])
        plan.write = write
        lane = f"lane.{plan.lane}"
        options = []

        # sort reset between the FIFO write and the pop, or a FIFO write around
        # the release that the discard may still take
        for window in self.timeline.windows("sort"):
            before = plan.rx[0] < window.assert_hi and write[1] > window.assert_lo and window.touches(*write)
            during = plan.rx[0] < window.release_hi + c.DISCARD_NS and plan.rx[1] > window.release_lo
            if before or during:
                options.append(_option("FIFO_DISCARD", [Inc(f"discard.{plan.link}", write[0],
                                                            window.release_hi + 200.0 + c.DISCARD_NS)]))
                break

        # epoch seen by the writer
        zero = self.next_zero(plan.epoch)
        switch = (zero + (c.RC_HOLD_FALL - c.RC_LATENCY) * c.TICK_NS,
                  zero + (c.RC_HOLD_FALL - c.RC_LATENCY) * c.TICK_NS + c.SYNC_DELAY_NS[1])
        plan.switch = switch
        if write[1] > switch[0]:
            options.append(_option("EPOCH", [Inc(f"{lane}.EPOCH", *write)]))
            if write[0] > switch[1]:
                plan.stages.append(options)
                return

        # bucket age at the writer, whose time stands still in a hold
        ages = set()
        hold_start = self.hold_window(plan.epoch + 1)[0] if zero < INF else INF
        steps = max(2, int((write[1] - write[0]) / 4.0))
        for n in range(steps + 1):
            moment = write[0] + (write[1] - write[0]) * n / steps
            if moment >= zero:
                continue
            seen = {self.tick(moment, plan.epoch), self.tick(min(moment, hold_start), plan.epoch)}
            for base in seen:
                for lag in range(0, 6):
                    now = base - lag
                    age = ((now >> 1) - plan.bucket + 512) % 1024 - 512
                    if age < -c.SORT_F:
                        ages.add("EARLY")
                    elif age > c.SORT_W:
                        ages.add("LATE")
                    else:
                        ages.add("OK")
        for result in ("EARLY", "LATE"):
            if result in ages:
                options.append(_option(f"SORT_{result}", [Inc(f"{lane}.{result}", *write)]))
        if "OK" not in ages:
            plan.stages.append(options)
            return
        incs = [Inc(f"{lane}.WRITES", *write), Inc(f"hist.{plan.link}.{plan.hit.payload & 31}", *write)]
        options.append(_option("WRITTEN", incs, go=True))
        plan.stages.append(options)

    def _plan_overflow(self):
        groups = {}
        for plan in self.plans:
            if plan.write is None or not self._alive(plan, len(plan.stages))[1]:
                continue
            groups.setdefault((plan.epoch, plan.bucket, plan.link), []).append(plan)
        for members in groups.values():
            members.sort(key=lambda p: p.seq)
            certain_before = 0
            possible_before = 0
            for plan in members:
                certain, possible = self._alive(plan, len(plan.stages))
                lane = f"lane.{plan.lane}"
                if possible_before < c.SLOTS:
                    plan.stages.append(_stage(_option("STORED", go=True)))
                elif certain_before >= c.SLOTS:
                    # the write increments stay, the hit is counted once as OVERFLOW
                    self._drop_write_incs(plan)
                    plan.stages.append(_stage(_option("OVERFLOW", [Inc(f"{lane}.OVERFLOW", *plan.write)])))
                else:
                    plan.stages.append(_stage(_option("STORED", go=True),
                                              _option("OVERFLOW", [Inc(f"{lane}.OVERFLOW", *plan.write)])))
                    plan.overflow_maybe = True
                certain_before += 1 if certain else 0
                possible_before += 1 if possible else 0
        for plan in self.plans:
            if getattr(plan, "overflow_maybe", False):
                self._split_overflow(plan)

    def _drop_write_incs(self, plan):
        stage = plan.stages[-1]
        for index, (name, incs, go) in enumerate(stage):
            if name == "WRITTEN":
                stage[index] = ("WRITTEN", [], True)

    def _split_overflow(self, plan):
        # An overflowing hit is not counted in WRITES, so the write counts
        # move into the STORED branch.
        write_stage = plan.stages[-2]
        for index, (name, incs, go) in enumerate(write_stage):
            if name == "WRITTEN":
                write_stage[index] = ("WRITTEN", [], True)
                stored = plan.stages[-1]
                for n, (sname, sincs, sgo) in enumerate(stored):
                    if sname == "STORED":
                        stored[n] = ("STORED", incs, True)

    # ------------------------------------------------------------------------
    # Read sequencer and merge timing
    # ------------------------------------------------------------------------
    def _bucket_time(self, plan, age):
        return self.zeros[plan.epoch] + (2 * (plan.bucket + age)) * c.TICK_NS

    def _plan_read(self):
        ring = []
        for plan in self.plans:
            if plan.write is None:
                continue
            certain, possible = self._alive(plan, len(plan.stages))
            if possible and plan.stages[-1][-1][0] in ("STORED", "WRITTEN"):
                ring.append((plan.order, plan, certain))
        ring.sort(key=lambda item: item[0])

        # The fast schedule reads every lane in parallel and merges one hit
        # per cycle; the slow one reads all lanes through one queue. A hit
        # read past its retire age is dropped and takes no cycle.
        lane_last = [-INF] * c.LANES
        merge_last = -INF
        slow_last = -INF
        slow_bucket = None
        for _, plan, certain in ring:
            base = self._bucket_time(plan, c.SORT_R + 1)
            retire = self._bucket_time(plan, c.SORT_A)
            fast = max(base, lane_last[plan.lane] + c.MERGE_HIT_NS)
            if certain and fast <= retire:
                lane_last[plan.lane] = fast
            extra = c.MERGE_BUCKET_NS[1] if (plan.epoch, plan.bucket) != slow_bucket else 0.0
            slow = max(base + c.SORT_LAG_NS[1] + c.READ_PIPE_NS[1], slow_last + c.MERGE_HIT_NS + extra)
            if slow <= retire:
                slow_last = slow
                slow_bucket = (plan.epoch, plan.bucket)
            merge = max(fast, merge_last + c.MERGE_HIT_NS)
            # A hit that may reach a merge input at age A may be dropped there,
            # and then holds no later hit back.
            if certain and slow + c.READ_PIPE_NS[1] < retire:
                merge_last = merge
            plan.read = (fast, slow)
            plan.merge = (merge, slow + c.READ_PIPE_NS[1])

            # The sort time stands still from the start of the next hold, so
            # a bucket due after it waits for the new epoch and its flush. A
            # hold of several RESETs starts at the first of them.
            hold_start = self.hold_window(plan.epoch + 1)[0] if plan.epoch + 1 < len(self.zeros) else INF
            frozen = fast >= hold_start and plan.write[1] < plan.switch[0]
            if slow >= hold_start:
                plan.read = (fast, max(slow, plan.switch[1]))
                plan.merge = (plan.merge[0], max(plan.merge[1], plan.switch[1]))

            lane = f"lane.{plan.lane}"
            options = []
            if plan.read[1] > retire - 2 * c.TICK_NS:
                options.append(_option("RETIRE", [Inc(f"{lane}.RETIRE", retire - 50.0, retire + 200.0)]))
            flush = self._flush_window(plan, plan.write[0], plan.read[1])
            if flush:
                options.append(flush)
            if (plan.read[0] < retire + 3 * c.TICK_NS and not frozen
                    and not self._flush_certain(plan, plan.write[1], plan.read[0])):
                options.append(_option("READ", go=True))
            if not options:
                options.append(_option("READ", go=True))
            plan.stages.append(options)

    def _flush_window(self, plan, lo, hi):
        """FLUSH option when a sort reset or a new epoch can meet the hit in [lo, hi]."""
        lane = f"lane.{plan.lane}"
        for window in self.timeline.windows("sort"):
            if lo < window.assert_hi and hi > window.assert_lo:
                return _option("FLUSH", [Inc(f"{lane}.FLUSH", window.assert_lo, window.release_hi + 200.0)])
        if hi > plan.switch[0] and lo < plan.switch[1]:
            return _option("FLUSH", [Inc(f"{lane}.FLUSH", plan.switch[0], plan.switch[1] + 300.0)])
        return None

    def _flush_certain(self, plan, lo, hi):
        for window in self.timeline.windows("sort"):
            if lo < window.assert_lo and hi > window.assert_hi:
                return True
        return lo < plan.switch[0] and hi > plan.switch[1]

    # ------------------------------------------------------------------------
    # Fiber cluster filter
    # ------------------------------------------------------------------------
    def _fiber_settings(self):
        """Initial value and timed changes of FIBER_WINDOW and FIBER_FILTER_ENABLE."""
        scenario = self.scenario
        initial = {reg.ADDR_FIBER_WINDOW: scenario.fiber_window, reg.ADDR_FIBER_ENABLE: scenario.fiber_enable}
        for entry in scenario.setup["writes"]:
            if int(entry["addr"]) in initial:
                initial[int(entry["addr"])] = int(entry["data"])
        changes = {address: [] for address in initial}
        for access in self.accesses:
            if not access.write or access.address not in changes or not tl.frame_issues(access):
                continue
            lo, hi = tl.issue_window(access)
            state = self.timeline.reset_state("sort", lo, hi + c.SETTING_NS)
            if state == "in":
                continue
            changes[access.address].append((lo, hi + c.SETTING_NS, access.data, state == "out"))
        self.fiber_initial = {a: self._setting_value(a, v) for a, v in initial.items()}
        self.fiber_changes = {a: [(lo, hi, self._setting_value(a, v), certain) for lo, hi, v, certain in items]
                              for a, items in changes.items()}

    @staticmethod
    def _setting_value(address, data):
        if address == reg.ADDR_FIBER_WINDOW:
            return min(int(data) & 0xFFFFFFFF, 2)
        return int(data) & 1

    def fiber_setting(self, address, lo, hi):
        """Every value the setting can take somewhere in [lo, hi]."""
        current = {self.fiber_initial[address]}
        values = set()
        for change_lo, change_hi, value, certain in self.fiber_changes[address]:
            if change_lo > hi:
                break
            if change_hi >= lo:
                values |= current
            current = {value} if certain else current | {value}
        return values | current

    def _plan_filter(self):
        self._fiber_settings()
        members = {}
        for plan in self.plans:
            if plan.merge is None:
                continue
            module = c.fiber_module(plan.link)
            if module is None:
                continue
            certain, possible = self._alive(plan, len(plan.stages))
            if not possible:
                continue
            first = 14 if module == "A" else 32
            plan.channel = 32 * (plan.link - first) + fiber_channel(plan.hit.payload)
            plan.module = module
            # A hit is compared with the partner window when it enters the
            # filter and judged when its bucket is released.
            plan.compare = (plan.read[0], plan.read[1] + c.FILTER_INPUT_NS)
            plan.judge = (plan.read[0], plan.merge[1] + c.FILTER_RELEASE_NS)
            members.setdefault((module, plan.epoch), []).append((plan, certain))
        for plan in self.plans:
            if plan.merge is None or not self._alive(plan, len(plan.stages))[1]:
                continue
            if getattr(plan, "module", None) is None:
                plan.stages.append(_stage(_option("PASS_FILTER", go=True)))
                continue
            enable = self.fiber_setting(reg.ADDR_FIBER_ENABLE, *plan.judge)
            if enable == {0}:
                plan.stages.append(_stage(_option("PASS_FILTER", go=True)))
                continue

            # The later hit of a pair is compared with the window in force
            # when it enters, so a pair entering around a change may see
            # either window.
            partner_certain = False
            partner_possible = False
            for other, certain in members[(plan.module, plan.epoch)]:
                if other is plan or abs(other.channel - plan.channel) > 1:
                    continue
                compared = (max(plan.compare[0], other.compare[0]), max(plan.compare[1], other.compare[1]))
                windows = self.fiber_setting(reg.ADDR_FIBER_WINDOW, *compared)
                matches = [abs(other.corrected - plan.corrected) <= window for window in windows]
                partner_possible = partner_possible or any(matches)
                partner_certain = partner_certain or (certain and all(matches))
            counter = f"sort.FILTER_{plan.module}"
            drop = _option("FILTER", [Inc(counter, plan.merge[0] - 50.0, plan.merge[1] + c.FILTER_RELEASE_NS)])
            keep = _option("PASS_FILTER", go=True)
            if partner_certain:
                options = [keep]
            elif partner_possible or 0 in enable:
                options = [keep, drop]
            else:
                options = [drop]
            plan.stages.append(options)

    # ------------------------------------------------------------------------
    # Output FIFO and framer
    # ------------------------------------------------------------------------
    def _plan_output(self):
        queue = []
        for plan in self.plans:
            if plan.merge is None:
                continue
            certain, possible = self._alive(plan, len(plan.stages))
            if possible:
                queue.append((plan.order, plan, certain))
        queue.sort(key=lambda item: item[0])

        # The earliest read takes line time only for hits that cannot be
        # dropped on the way, because a hit dropped at the merge or at the
        # deadline takes none and the next hit may then be read at once.
        # The latest read charges every hit that may be sent.
        fast_end = -INF
        slow_end = -INF
        last_frame = None
        last_subframe = None
        slow_reads = []
        for position, (_, plan, certain) in enumerate(queue):
            frame = (plan.epoch, plan.corrected // c.FRAME_TICKS)
            subframe = (frame, (plan.corrected % c.FRAME_TICKS) // c.SUBFRAME_TICKS)
            size = 4 + (2 if subframe != last_subframe else 0) + (14 if frame != last_frame else 0)
            last_frame, last_subframe = frame, subframe
            fast_read = max(plan.merge[0] + c.FIFO_TRANSIT_NS[0], fast_end)
            slow_read = max(plan.merge[1] + c.FIFO_TRANSIT_NS[1], slow_end)
            slow_end = slow_read + size * c.OUT_BYTE_NS * 1.06
            plan.framer = (fast_read, slow_read)
            slow_reads.append(slow_read)

            options = []
            merge = plan.merge
            framer = plan.framer

            # sort-side losses on the way to the output FIFO
            flush = self._flush_window(plan, plan.read[0], merge[1])
            if flush:
                options.append(flush)

            # A merge input drops a head of age A unless the merge takes it in
            # that cycle, so a hit whose earliest write lies past that cycle
            # and the merge tree is dropped.
            stale = self._bucket_time(plan, c.SORT_A)
            stale_certain = merge[0] > stale + c.MERGE_TREE_NS
            if merge[1] >= stale - c.TICK_NS:
                options.append(_option("RETIRE", [Inc(f"lane.{plan.lane}.RETIRE", stale - 50.0, merge[1] + 200.0)]))
            occupancy = position - bisect.bisect_right(slow_reads, merge[0], 0, position)
            if occupancy >= c.OUT_FIFO_WORDS - c.OUT_FIFO_GUARD - 32:
                options.append(_option("OUT_FULL", [Inc("sort.OUT_FULL", *merge)]))
            refused = self.timeline.reset_state("tx", *merge)
            if refused != "out":
                options.append(_option("OUT_REFUSED", [Inc("sort.OUT_REFUSED", *merge)]))
            if refused == "in" or stale_certain or (flush and self._flush_certain(plan, plan.read[1], merge[0])):
                plan.stages.append(options)
                continue
            options.append(_option("MERGED", [Inc("sort.MERGED", *merge)], go=True))
            plan.stages.append(options)
            merged_certain = len(options) == 1

            # framer
            options = []
            zero = self.zeros[plan.epoch]
            age_fast = (framer[0] - zero) / c.TICK_NS - plan.corrected
            age_slow = (framer[1] - zero) / c.TICK_NS - plan.corrected
            sent_time = (framer[0] + c.FRAMER_TO_PINS_NS[0], framer[1] + c.FRAMER_TO_PINS_NS[1])
            can_send = age_fast <= c.DEADLINE_TICKS + c.AGE_SLACK_TICKS
            if age_slow > c.DEADLINE_TICKS - c.AGE_SLACK_TICKS:
                options.append(_option("DEADLINE", [Inc("tx.DEADLINE", *framer)]))
            if framer[1] > plan.switch[0]:
                options.append(_option("TX_EPOCH", [Inc("tx.EPOCH", framer[0], max(framer[1], plan.switch[1]))]))
                if framer[0] > plan.switch[1]:
                    can_send = False
            # A lock loss stops the line. A hit still on its way to the output
            # cells is counted in FLUSH at the restart, and one whose last bits
            # were taken by the cells may still be cut in them, counted in SENT.
            flushed = False
            for window in self.timeline.windows("tx"):
                if merge[0] < window.assert_hi and framer[1] + 200.0 > window.assert_lo:
                    options.append(_option("TX_FLUSH", [Inc("tx.FLUSH", window.assert_lo,
                                                            window.release_hi + 200.0)]))
                    unseen = "SENT_CUT" if window.cause == "lock" else "SENT_UNSEEN"
                    options.append(_option(unseen, [Inc("tx.SENT", *sent_time)]))
                    flushed = merge[0] > window.assert_hi
                if window.release_lo - 100.0 < merge[1] and merge[0] < window.release_hi + 1200.0:
                    options.append(_option("TX_FLUSH", [Inc("tx.FLUSH", window.release_lo,
                                                            window.release_hi + 1400.0)]))
            if can_send and not flushed:
                options.append(_option("SENT", [Inc("tx.SENT", *sent_time)], go=True))
            plan.sent_time = sent_time
            plan.stages.append(options)
            if certain and merged_certain and [name for name, _, _ in options] == ["SENT"]:
                fast_end = fast_read + 4 * c.OUT_BYTE_NS

    # ------------------------------------------------------------------------
    # Link counters other than hits
    # ------------------------------------------------------------------------
    def _link_events(self):
        limit = self.scenario.sync_loss_limit
        for link, stream in self.scenario.links.items():
            key = f"rx.{link}"
            for event in stream.events:
                time = event.time_ps / 1000.0
                window = (time, time + 200.0)
                if event.kind in ("dead", "wander"):
                    # The state just before the event, so that its own outage
                    # does not make its sync loss optional
                    state = self.timeline.link_state(link, time - 30.0, time - 1.0)
                    if state == "no":
                        continue
                    loss = (time, (event.end_ps / 1000.0 if event.kind == "wander" else time) + 1700.0)
                    incs = [Inc(f"{key}.SYNC_LOSSES", *loss),
                            Inc(f"{key}.CODE_ERRORS", *loss, nmin=limit - 2, nmax=limit + 4),
                            Inc(f"{key}.DISPARITY_ERRORS", *loss, nmin=0, nmax=limit + 4),
                            Inc(f"{key}.PROTOCOL_ERRORS", *loss, nmin=0, nmax=limit + 4)]
                    alts = [Alt(event.kind, incs)]
                    if state == "maybe":
                        alts.append(Alt("already lost", []))
                    self.entities.append(Entity("event", f"link {link} {event.kind} at {time:.0f} ns", alts))
                    continue
                # An invalid code group can leave the disparity wrong for the
                # next K28.5, and both symbols then count as data bytes.
                counts = {
                    "code_error":        {"CODE_ERRORS": (1, 1), "DISPARITY_ERRORS": (0, 1), "PROTOCOL_ERRORS": (0, 2)},
                    "disparity_error":   {"DISPARITY_ERRORS": (1, 1), "PROTOCOL_ERRORS": (0, 1)},
                    "k28_4_outside":     {"PROTOCOL_ERRORS": (1, 1)},
                    "data_outside":      {"PROTOCOL_ERRORS": (1, 1)},
                    "k28_0_inside":      {"PROTOCOL_ERRORS": (1, 1)},
                    "partial_hit_k28_4": {"PROTOCOL_ERRORS": (1, 1)},
                    "other_k":           {"PROTOCOL_ERRORS": (1, 1)},
                    "fc_skip":           {"PROTOCOL_ERRORS": (1, 1)},
                    "counter_cut":       {"PROTOCOL_ERRORS": (1, 1)},
                    "too_long":          {"PROTOCOL_ERRORS": (1, 5)},
                }[event.kind]
                start = time - 2500.0 if event.hits else time - 30.0
                state = self.timeline.link_state(link, start, time)
                if state == "no":
                    continue
                if event.kind == "fc_skip":
                    checked = self._frame_checked(stream, event)
                    if checked is None:
                        counts = {"PROTOCOL_ERRORS": (0, 0)}
                    elif not checked:
                        counts = {"PROTOCOL_ERRORS": (0, 1)}
                incs = [Inc(f"{key}.{name}", *window, nmin=lo, nmax=hi) for name, (lo, hi) in counts.items()]
                alts = [Alt(event.kind, incs)]
                if state == "maybe":
                    alts.append(Alt("not synchronized", []))
                self.entities.append(Entity("event", f"link {link} {event.kind} at {time:.0f} ns", alts))

            # frames received
            for frame in stream.frames:
                start = stream.symbol_start_ps(frame["start"]) / 1000.0
                end = stream.symbol_end_ps(frame.get("end", frame["start"])) / 1000.0
                state = self.timeline.link_state(link, start - 30.0, end)
                if state == "no":
                    continue
                low = 0 if frame["kind"] == "broken" or state == "maybe" else 1
                incs = [Inc(f"{key}.FRAMES", start, end + 200.0, nmin=low, nmax=1)]
                if state == "maybe":
                    incs.append(Inc(f"{key}.PROTOCOL_ERRORS", start, end + 200.0, nmin=0,
                                    nmax=frame.get("end", frame["start"]) - frame["start"] + 2))
                self.entities.append(Entity("event", f"link {link} frame {frame['fc']}", [Alt("frame", incs)]))

    # ------------------------------------------------------------------------
    # Lost frames
    # ------------------------------------------------------------------------
    def _lost_frames(self):
        for link, stream in self.scenario.links.items():
            for lo, hi, low, high in self.lost_frame_steps(link):
                self.entities.append(Entity("event", f"link {link} frames lost before {hi - 200.0:.0f} ns",
                                            [Alt("lost", [Inc(f"rx.{link}.LOST_FRAMES", lo, hi, low, high)])]))

    def lost_frame_steps(self, link):
        """LOST_FRAMES additions of one link as (lo, hi, nmin, nmax).

        The expected value E is followed over every way in which the frames
        of uncertain reception may have been taken: counter read, frame
        missed, or frame opened and cut before its counter, which leaves E
        and makes the next read counter add one less. The link loses and
        regains synchronization only inside the windows of its outages, so a
        frame after a received one is missed only where a loss may fall
        between them, and a frame after a missed one is received only where
        a regain may. A frame that is surely read ends a step, and the
        additions of one step land between its first frame that may be
        received and the counter of that frame.
        """
        stream = self.scenario.links[link]
        outages = self.timeline.outages.get(link, [])
        forgets = [w.assert_hi for w in self.timeline.windows(c.rx_domain(link))]
        forgets += [o.start_hi for o in outages if o.cause == "disabled"]
        forgets.sort()

        def may_lose(lo, hi):
            return any(o.start_lo <= hi and lo <= o.start_hi for o in outages)

        def may_regain(lo, hi):
            return any(o.end_lo <= hi and lo <= o.end_hi for o in outages)

        def merge(table, key, lo, hi):
            old = table.get(key, (lo, hi))
            table[key] = (min(old[0], lo), max(old[1], hi))

        # state: (E, synchronized after the last frame, a counter unread since the last read)
        steps = []
        states = {(None, "sync", False): (0, 0), (None, "out", False): (0, 0)}
        previous = None
        first = None
        last = None
        for frame in sorted(stream.frames, key=lambda f: f["start"]):
            start = stream.symbol_start_ps(frame["start"]) / 1000.0
            counter_end = stream.symbol_end_ps(frame["start"] + 2) / 1000.0
            # A frame received within the slack of a reset came before it.
            while forgets and forgets[0] <= start - 30.0:
                forgets.pop(0)
                forgotten = {}
                for (_, mode, _), (lo, hi) in states.items():
                    merge(forgotten, (None, mode, False), lo, hi)
                states = forgotten
            state = self.timeline.link_state(link, start - 30.0, counter_end)
            readable = frame["kind"] != "counter_cut"

            # (mode on entering the frame, mode after it, counter read)
            options = []
            if state != "no":
                options.append(("sync", "sync", readable))
            if state != "yes":
                options.append(("out", "out", None))
                if state == "maybe" and may_lose(start - 30.0, counter_end):
                    options.append(("sync", "out", False))
            # The order of losses and regains is dropped where it would leave no way at all.
            constrained = previous is not None and any(
                mode == entry or (may_lose if entry == "out" else may_regain)(previous - 30.0, counter_end)
                for (_, mode, _) in states for entry, _, _ in options)
            grown = {}
            fc = frame["fc"]
            for (expected, mode, unread), (lo, hi) in states.items():
                for entry, after, read in options:
                    if constrained and mode != entry:
                        change = may_lose if entry == "out" else may_regain
                        if not change(previous - 30.0, counter_end):
                            continue
                    if read:
                        added = 0 if expected is None else (fc - expected) & 0xFFFF
                        if unread and added:
                            added -= 1
                        merge(grown, ((fc + 1) & 0xFFFF, after, False), lo + added, hi + added)
                    elif read is None:
                        merge(grown, (expected, after, unread), lo, hi)
                    else:
                        merge(grown, (expected, after, expected is not None), lo, hi)
            states = grown
            previous = start
            if state == "no":
                continue
            first = start if first is None else first
            last = counter_end
            if state == "yes" and len(states) == 1:
                (key, (lo, hi)), = states.items()
                if hi:
                    steps.append((first, last + c.PINS_TO_RX_NS[1], lo, hi))
                states = {key: (0, 0)}
                first = None
        high = max(hi for _, hi in states.values())
        if first is not None and high:
            steps.append((first, last + c.PINS_TO_RX_NS[1], min(lo for lo, _ in states.values()), high))
        return steps

    def _frame_checked(self, stream, event):
        link = stream.link
        index = None
        for n, frame in enumerate(stream.frames):
            if frame["kind"] == "fc_skip" and stream.symbol_end_ps(frame["end"]) / 1000.0 >= event.time_ps / 1000.0 - 1:
                index = n
                break
        if not index:
            return False
        before = stream.frames[index - 1]
        # A frame after an unread counter is never checked (None).
        if before["kind"] == "counter_cut":
            return None
        lo = stream.symbol_start_ps(before["start"]) / 1000.0
        hi = stream.symbol_end_ps(stream.frames[index]["end"]) / 1000.0
        return self.timeline.link_state(link, lo, hi) == "yes"

    # ------------------------------------------------------------------------
    # Run control
    # ------------------------------------------------------------------------
    def _run_control(self):
        commands = [("RESET", 0.0)]
        errors = []
        for command in self.scenario.commands:
            time = command.act_tick * c.TICK_NS
            if command.name is None:
                errors.append(time)
            else:
                commands.append((command.name, time))
        for name, time in commands:
            incs = [Inc("ref.RC_COMMANDS", time - 300.0, time)]
            if name == "RESET":
                incs.append(Inc("ref.RC_RESETS", time - 300.0, time + 8.0))
            self.entities.append(Entity("event", f"command {name} at {time:.0f} ns", [Alt(name, incs)]))
        for time in errors:
            self.entities.append(Entity("event", f"run-control error at {time:.0f} ns",
                                        [Alt("error", [Inc("ref.RC_ERRORS", time - 300.0, time)])]))
        self.snapshots = [(time, time + 60.0) for name, time in commands if name == "SNAPSHOT"]

    # ------------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------------
    def _plan_frames(self):
        end = self.scenario.end_ps / 1000.0
        by_frame = {}
        for plan in self.plans:
            if plan.corrected is None:
                continue
            by_frame.setdefault((plan.epoch, plan.corrected // c.FRAME_TICKS), []).append(plan)
        for epoch, zero in enumerate(self.zeros):
            limit = min(self.next_zero(epoch), self.end_ns)
            number = 0
            while True:
                period = zero + number * c.FRAME_TICKS * c.TICK_NS
                header = (period + 2 * (c.SORT_R + 1) * c.TICK_NS,
                          period + 2 * (c.SORT_R + 1) * c.TICK_NS + 1000.0)
                trailer = (header[0] + c.FRAME_TICKS * c.TICK_NS, header[1] + c.FRAME_TICKS * c.TICK_NS + 2000.0)
                if header[0] > limit + 400.0:
                    break
                must = trailer[1] + 500.0 < end and header[1] < self.next_zero(epoch) - 200.0
                for domain in ("sort", "tx"):
                    for window in self.timeline.windows(domain):
                        if window.touches(header[0] - 3500.0, trailer[1] + 1500.0):
                            must = False
                frame = FrameExpectation(epoch, number, header, trailer, must)
                frame.hits = by_frame.get((epoch, number), [])
                self.frames.append(frame)
                number += 1
        for frame in self.frames:
            low = high = 0
            for plan in frame.hits:
                names = [alt.name.rsplit(">", 1)[-1] for alt in plan.entity.alts]
                framer_drops = [n in ("DEADLINE", "TX_EPOCH") for n in names]
                if framer_drops and all(framer_drops):
                    low += 1
                if any(framer_drops):
                    high += 1
            frame.drops = (low, high)
        for frame in self.frames:
            sent_time = frame.trailer_ns
            incs = [Inc("tx.FRAMES", *sent_time, nmin=1 if frame.must else 0, nmax=1)]
            self.entities.append(Entity("event", f"frame {frame.epoch}:{frame.number}", [Alt("frame", incs)]))

    # ------------------------------------------------------------------------
    # Final register reads
    # ------------------------------------------------------------------------
    def active_links(self):
        links = set()
        for stream in self.scenario.links.values():
            if stream.symbols or stream.dead:
                links.add(stream.link)
        for window in self.resets["rx_l"]:
            links.update(range(18))
        for window in self.resets["rx_r"]:
            links.update(range(18, 36))
        return sorted(links)

    def _final_addresses(self):
        policy = self.scenario.final_reads
        if isinstance(policy, list):
            return [int(a) for a in policy]
        links = list(range(c.LINKS)) if policy == "full" else self.active_links()
        keys = []
        for link in links:
            keys.append(f"rx.{link}.HITS")
            keys.append(f"discard.{link}")
        lanes = range(c.LANES) if policy == "full" else sorted({c.lane_of(link) for link in links})
        for lane in lanes:
            keys += [f"lane.{lane}.{name}" for name in reg.LANE_COUNTERS]
        keys += [f"sort.{name}" for name in reg.IMAGE_COUNTERS]
        keys += [f"tx.{name}" for name in reg.TX_COUNTERS]
        keys += [f"ref.{name}" for name in reg.REF_COUNTERS]
        if policy == "full":
            for link in links:
                keys += [f"rx.{link}.{name}" for name in reg.RX_COUNTERS if name != "HITS"]
        else:
            expected = self.counter_ranges(INF)
            for link in links:
                for name in reg.RX_COUNTERS:
                    key = f"rx.{link}.{name}"
                    if key not in keys and expected.get(key, (0, 0))[1] > 0 and name != "FRAMES":
                        keys.append(key)
        return [reg.counter_address(key) for key in keys]

    # ------------------------------------------------------------------------
    # Counter ranges
    # ------------------------------------------------------------------------
    def counter_ranges(self, at_lo, at_hi=None, since=None, entities=None):
        """Counter ranges for a value taken somewhere in [at_lo, at_hi].

        since is the (lo, hi) window of the last CLEAR of the domain.
        """
        if at_hi is None:
            at_hi = at_lo
        ranges = {}
        for entity in entities if entities is not None else self.entities:
            low = {}
            high = {}
            for n, alt in enumerate(entity.alts):
                alt_low = {}
                alt_high = {}
                for inc in alt.incs:
                    cleared_lo, cleared_hi = since.get(reg.counter_domain(inc.key), (-INF, -INF)) if since else (-INF, -INF)
                    if inc.hi <= at_lo and inc.lo >= cleared_hi:
                        alt_low[inc.key] = alt_low.get(inc.key, 0) + inc.nmin
                    if inc.lo <= at_hi and inc.hi >= cleared_lo:
                        alt_high[inc.key] = alt_high.get(inc.key, 0) + inc.nmax
                keys = set(alt_low) | set(alt_high) | set(low) | set(high)
                for key in keys:
                    value_low = alt_low.get(key, 0)
                    value_high = alt_high.get(key, 0)
                    low[key] = value_low if n == 0 else min(low.get(key, 0), value_low)
                    high[key] = max(high.get(key, 0), value_high)
            for key in set(low) | set(high):
                lo, hi = ranges.get(key, (0, 0))
                ranges[key] = (lo + low.get(key, 0), hi + high.get(key, 0))
        for key, (lo, hi) in list(ranges.items()):
            width, saturating = reg.counter_width(key)
            limit = (1 << width) - 1
            if saturating:
                ranges[key] = (min(lo, limit), min(hi, limit))
        return ranges
