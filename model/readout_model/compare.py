# ============================================================================
# compare.py
# Check a testbench record against the model
# ============================================================================

import bisect
from dataclasses import replace

from . import accesses as acc
from . import constants as c
from . import identification
from . import registers as reg

POST_ZERO_NS = 300.0
WRITE_ISSUE_NS = 3808.0
FRAME_NS = 5300.0
CUT_BEFORE_NS = 100.0
RESTART_BEFORE_NS = 50.0
RESTART_AFTER_NS = 200.0
CUT_FATES = ("TX_FLUSH", "SENT_CUT")
INF = float("inf")


class Report:
    def __init__(self, out):
        self.out = out
        self.passed = 0
        self.failed = 0
        self.not_checked = []

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            self.out(f"PASS {name}" + (f": {detail}" if detail else ""))
        else:
            self.failed += 1
            self.out(f"FAIL {name}: {detail}")

    def skip(self, name, reason):
        self.not_checked.append(name)
        self.out(f"NOT CHECKED {name}: {reason}")


def _list(items, limit=6):
    text = "; ".join(str(item) for item in items[:limit])
    if len(items) > limit:
        text += f"; ... {len(items) - limit} more"
    return text


def compare(model, record, out=print):
    report = Report(out)
    scenario = model.scenario

    # ------------------------------------------------------------------------
    # Record integrity
    # ------------------------------------------------------------------------
    report.check("record.complete", record.zero_ps is not None and record.end_ps is not None,
                 "ZERO and END lines" if record.zero_ps is not None and record.end_ps is not None
                 else "record has no ZERO or END line, the simulation did not finish")
    report.check("record.parsed", not record.unparsed, _list(record.unparsed))
    if record.zero_ps is None:
        out(f"{report.passed} passed, {report.failed} failed")
        return report
    zero = record.zero_ps

    def rel(ps):
        return (ps - zero) / 1000.0

    setup_errors = [entry for entry in record.errors if rel(entry[0]) < 0 and "setup" in entry[1]]
    report.check("setup.links_synchronized", not setup_errors, _list(setup_errors) or
                 f"{len(scenario.setup['poll_links'])} links polled")
    bad_setup = [f"0x{a.address:04x}={a.status:02x}" for a in record.setup if a.status != reg.STATUS_OK]
    report.check("setup.accesses", not bad_setup, _list(bad_setup) or f"{len(record.setup)} accesses")

    # Output decoder errors after the zero, outside transmit resets. At a
    # lock loss only the code errors of the symbols cut by the stop are
    # allowed, which the decoder reports when the lanes restart.
    tx_windows = model.timeline.windows("tx")
    decoder_errors = []
    for time_ps, text in record.errors:
        time = rel(time_ps)
        if "setup" in text or time < 0:
            continue
        if any(w.cause != "lock" and w.assert_lo - 100.0 <= time <= w.release_hi + 3000.0 for w in tx_windows):
            continue
        if any(w.cause == "lock" and w.release_lo - RESTART_BEFORE_NS <= time <= w.release_hi + RESTART_AFTER_NS
               for w in tx_windows) and ("code error" in text or "disparity error" in text):
            continue
        decoder_errors.append(f"{time:.0f} ns {text}")
    report.check("output.decoder", not decoder_errors, _list(decoder_errors))

    # Idle slots after a tx release. The decoder records every edge of the tx
    # domain reset (TXR) and, at the first frame header after a release, the
    # idle slots seen since (GAP). Every release after the zero lies in a tx
    # reset window of the model and every window holds one. After every
    # release, the power-up one included, the first header follows at least
    # GAP_SLOTS idle slots. Decoder errors near a tx reset are excused above,
    # so this check does not rely on them.
    gap_problems = []
    edges = sorted(record.tx_resets)
    releases = [time_ps for time_ps, level in edges if level == 0]
    closed = [w for w in tx_windows if w.release_hi < INF]
    if not releases:
        gap_problems.append("no release of the tx reset recorded")
    for window in closed:
        if not any(window.release_lo <= rel(t) <= window.release_hi for t in releases):
            gap_problems.append(f"no tx release recorded from {window.release_lo:.0f} to {window.release_hi:.0f} ns")
    for time_ps in releases:
        if rel(time_ps) > 0 and not any(w.release_lo <= rel(time_ps) <= w.release_hi for w in closed):
            gap_problems.append(f"tx release at {rel(time_ps):.0f} ns outside the model's reset windows")
    least = None
    for index, (time_ps, level) in enumerate(edges):
        if level != 0:
            continue
        until = edges[index + 1][0] if index + 1 < len(edges) else INF
        gaps = [(at, slots) for at, slots in record.gaps if time_ps < at < until]
        header = min((f.header_ps for f in record.frames if time_ps < f.header_ps < until), default=None)
        if header is not None and (not gaps or gaps[0][0] > header):
            gap_problems.append(f"header at {rel(header):.0f} ns after the tx release at {rel(time_ps):.0f} ns "
                                "has no idle slot count")
        if len(gaps) > 1:
            gap_problems.append(f"{len(gaps)} idle slot counts after the tx release at {rel(time_ps):.0f} ns")
        if gaps:
            least = gaps[0][1] if least is None else min(least, gaps[0][1])
            if gaps[0][1] < c.GAP_SLOTS:
                gap_problems.append(f"header at {rel(gaps[0][0]):.0f} ns after {gaps[0][1]} idle slots from the tx "
                                    f"release at {rel(time_ps):.0f} ns")
    report.check("output.release_gap", not gap_problems, _list(gap_problems) or
                 f"{len(releases)} tx releases, {sum(rel(t) > 0 for t in releases)} after the zero, "
                 + (f"at least {least} idle slots before the next header" if least is not None
                    else "no header after any of them"))

    # ------------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------------
    expected_frames = {(f.epoch, f.number): f for f in model.frames}

    def frame_epoch(frame):
        time = rel(frame.header_ps)
        if time < POST_ZERO_NS:
            return -1
        epoch = 0
        for n, z in enumerate(model.zeros):
            if z + POST_ZERO_NS < time:
                epoch = n
        return epoch

    order_problems = []
    unexpected_frames = []
    seen_frames = set()
    previous = None
    for frame in record.frames:
        epoch = frame_epoch(frame)
        frame.epoch = epoch
        if frame.timestamp % c.FRAME_TICKS:
            order_problems.append(f"T=0x{frame.timestamp:x} not a frame boundary")
        key = (epoch, frame.timestamp // c.FRAME_TICKS)
        if previous is not None and previous[0] == epoch and key[1] <= previous[1]:
            order_problems.append(f"frame T=0x{frame.timestamp:x} after T=0x{previous[1] * c.FRAME_TICKS:x}")
        if previous is not None and epoch < previous[0]:
            order_problems.append(f"frame of epoch {epoch} after epoch {previous[0]}")
        previous = key
        if epoch < 0:
            continue
        if key in seen_frames:
            order_problems.append(f"frame T=0x{frame.timestamp:x} twice")
        seen_frames.add(key)
        if key not in expected_frames:
            unexpected_frames.append(f"epoch {epoch} T=0x{frame.timestamp:x} at {rel(frame.header_ps):.0f} ns")
    report.check("frames.order", not order_problems, _list(order_problems) or f"{len(record.frames)} frames")
    report.check("frames.expected", not unexpected_frames, _list(unexpected_frames))
    missing_frames = [f"epoch {f.epoch} T=0x{f.timestamp:x}" for f in model.frames
                      if f.must and (f.epoch, f.number) not in seen_frames]
    report.check("frames.present", not missing_frames, _list(missing_frames) or
                 f"{sum(f.must for f in model.frames)} required frames")

    # Every frame away from a reset keeps its period: its header leaves no
    # earlier than the release of its first bucket and no later than the
    # framer's deadline and the path to the pins allow.
    lag_low = 2 * (c.SORT_R + 1) * c.TICK_NS - 1.0
    lag_high = c.DEADLINE_TICKS * c.TICK_NS + c.FRAMER_TO_PINS_NS[1]
    lags = []
    off_period = []
    for frame in record.frames:
        expected = expected_frames.get((frame.epoch, frame.timestamp // c.FRAME_TICKS))
        if frame.epoch < 0 or expected is None or not expected.must:
            continue
        lag = rel(frame.header_ps) - model.zeros[frame.epoch] - frame.timestamp * c.TICK_NS
        lags.append(lag)
        if not lag_low <= lag <= lag_high:
            off_period.append(f"T=0x{frame.timestamp:x} header {lag:.0f} ns after its period start")
    if not lags:
        report.check("frames.period", False, "no frame away from a reset to judge")
    else:
        report.check("frames.period", not off_period, _list(off_period) or
                     f"{len(lags)} headers {min(lags):.0f} to {max(lags):.0f} ns after their period start, "
                     f"bounds {lag_low + 1.0:.0f} to {lag_high:.0f} ns")

    # ------------------------------------------------------------------------
    # Hits
    # ------------------------------------------------------------------------
    by_payload = {}
    for plan in model.plans:
        by_payload.setdefault((plan.link, plan.hit.payload), []).append(plan)
    matched = {}
    unexpected = []
    wrong_time = []
    duplicates = []
    forbidden = []
    before_zero = []
    sequence = []
    for hit in record.hits:
        if hit.frame.epoch < 0:
            before_zero.append(f"0x{hit.word:08x} at {rel(hit.time_ps):.0f} ns")
            continue
        candidates = by_payload.get((hit.link, hit.payload), [])
        choice = None
        for plan in candidates:
            if plan.corrected == hit.corrected and plan.epoch == hit.frame.epoch and id(plan) not in matched:
                choice = plan
                break
        if choice is None:
            for plan in candidates:
                if id(plan) not in matched:
                    choice = plan
                    break
        if choice is None:
            if candidates:
                duplicates.append(f"link {hit.link} payload 0x{hit.payload:06x}")
            else:
                unexpected.append(f"link {hit.link} word 0x{hit.word:08x} at {rel(hit.time_ps):.0f} ns")
            continue
        matched[id(choice)] = (choice, hit)
        if choice.corrected != hit.corrected or choice.epoch != hit.frame.epoch:
            wrong_time.append(f"link {hit.link} hit {choice.hit.uid}: sent {hit.corrected} "
                              f"(epoch {hit.frame.epoch}), expected {choice.corrected} (epoch {choice.epoch})")
        if not any(alt.seen for alt in choice.entity.alts):
            reasons = sorted({alt.name.rsplit('>', 1)[-1] for alt in choice.entity.alts})
            forbidden.append(f"link {hit.link} hit {choice.hit.uid} ({choice.hit.label or 'no label'}) "
                             f"expected {'/'.join(reasons)}")
        # A hit that the model never lets reach the sorter has no place in the order.
        if choice.order is None:
            continue
        sequence.append((choice.order, choice, hit))

    report.check("hits.before_zero", not before_zero, _list(before_zero))
    report.check("hits.known", not unexpected, _list(unexpected))
    report.check("hits.unique", not duplicates, _list(duplicates))
    report.check("hits.timestamp", not wrong_time, _list(wrong_time))
    report.check("hits.allowed", not forbidden, _list(forbidden))

    missing = []
    may_count = 0
    for plan in model.plans:
        if plan.entity.alts and all(alt.seen for alt in plan.entity.alts):
            if id(plan) not in matched:
                missing.append(f"link {plan.link} hit {plan.hit.uid} ({plan.hit.label or 'no label'}) "
                               f"corrected {plan.corrected} arrival {plan.hit.arrival_ps / 1000:.0f} ns")
        elif any(alt.seen for alt in plan.entity.alts):
            may_count += 1
    report.check("hits.required", not missing, _list(missing) or
                 f"{len(matched)} hits matched, {may_count} optional")

    # A PLL_CORE lock loss stops the line, and the decoder records the item
    # that the stop cuts. A cut lies at such a stop, one at most per stop,
    # and a cut hit is the head of a hit that was not received whole and may
    # be cut there.
    stops = [w for w in tx_windows if w.cause == "lock"]
    cut_problems = []
    used_stops = set()
    cut_plans = set()
    for cut in record.cuts:
        time = rel(cut.time_ps)
        stop = next((n for n, w in enumerate(stops) if w.assert_lo - CUT_BEFORE_NS <= time <= w.assert_hi), None)
        if stop is None:
            cut_problems.append(f"{cut.kind} cut at {time:.0f} ns, at no line stop")
            continue
        if stop in used_stops:
            cut_problems.append(f"second cut at the line stop near {time:.0f} ns")
        used_stops.add(stop)
        if cut.kind != "hit":
            continue
        shift = 8 * (4 - cut.length)
        choice = None
        for plan in model.plans:
            if plan.corrected is None or id(plan) in matched or id(plan) in cut_plans:
                continue
            word = (plan.link << 26) | ((plan.corrected & 0xF) << 22) | plan.hit.payload
            if word >> shift != cut.value:
                continue
            if any(alt.name.rsplit(">", 1)[-1] in CUT_FATES for alt in plan.entity.alts):
                choice = plan
                break
        if choice is None:
            cut_problems.append(f"cut hit 0x{cut.value:x} ({cut.length} bytes) at {time:.0f} ns matches no hit "
                                "that may be cut")
        else:
            cut_plans.add(id(choice))
    report.check("output.cuts", not cut_problems, _list(cut_problems) or
                 f"{len(record.cuts)} cuts, {len(cut_plans)} of hits, at {len(stops)} line stops")

    disorder = []
    for (first, _, hit_a), (second, plan_b, hit_b) in zip(sequence, sequence[1:]):
        if second <= first:
            disorder.append(f"link {hit_b.link} hit {plan_b.hit.uid} key {second} after {first}")
    report.check("hits.order", not disorder, _list(disorder))

    late = []
    for _, plan, hit in sequence:
        stamp = model.zeros[plan.epoch] + hit.corrected * c.TICK_NS
        if rel(hit.time_ps) - stamp > c.OUTPUT_LIMIT_NS:
            late.append(f"link {hit.link} hit {plan.hit.uid} left {rel(hit.time_ps) - stamp:.0f} ns after its time")
    report.check("hits.deadline", not late, _list(late) or "every hit within 5 us")

    # Frame trailers
    trailer_problems = []
    for frame in record.frames:
        if frame.epoch < 0 or frame.truncated or frame.trailer_ps is None:
            continue
        if frame.sent != len(frame.hits):
            trailer_problems.append(f"T=0x{frame.timestamp:x} trailer says {frame.sent} hits, "
                                    f"{len(frame.hits)} received")
        expected = expected_frames.get((frame.epoch, frame.timestamp // c.FRAME_TICKS))
        if expected and not expected.drops[0] <= frame.dropped <= expected.drops[1]:
            trailer_problems.append(f"T=0x{frame.timestamp:x} drops {frame.dropped} outside "
                                    f"{expected.drops[0]}..{expected.drops[1]}")
    report.check("frames.trailers", not trailer_problems, _list(trailer_problems))

    # ------------------------------------------------------------------------
    # Restrict hit fates to what was seen
    # ------------------------------------------------------------------------
    entities = []
    for entity in model.entities:
        if entity.kind != "hit":
            entities.append(entity)
            continue
        seen = any(id(plan) in matched for plan in model.plans if plan.entity is entity)
        cut = any(id(plan) in cut_plans for plan in model.plans if plan.entity is entity)
        alts = [alt for alt in entity.alts if alt.seen == seen and
                (not cut or alt.name.rsplit(">", 1)[-1] in CUT_FATES)]
        entities.append(replace(entity, alts=alts or entity.alts))

    # ------------------------------------------------------------------------
    # Register accesses and counters
    # ------------------------------------------------------------------------
    recorded = {access.index: access for access in record.accesses}

    # A write whose status says the outcome is unknown may have been performed.
    def performed(access):
        got = recorded.get(access.index)
        if got is not None and got.status & reg.STATUS_TIMEOUT:
            return None
        return got is not None and got.status == reg.STATUS_OK

    expectations = acc.expectations(model, entities, performed)
    problems = []
    counter_problems = []
    unchecked = []
    final_values = {}
    tx_cleared = None
    checked = 0
    for expectation in expectations:
        access = expectation.access
        got = recorded.get(access.index)
        name = f"#{access.index} {'write' if access.write else 'read'} 0x{access.address:04x}"
        if got is None:
            problems.append(f"{name} not recorded")
            continue
        if got.address != access.address or got.write != access.write:
            problems.append(f"{name} recorded as 0x{got.address:04x}")
            continue
        if not access.write and got.status == reg.STATUS_OK and access.label == "final":
            key = reg.COUNTER_AT.get(access.address)
            if key:
                final_values[key] = got.read_data
                if key == "tx.SENT" and expectation.outcomes:
                    tx_cleared = (getattr(expectation.outcomes[0], "since", None) or {}).get("tx")
        if expectation.unchecked:
            unchecked.append(f"{name} ({expectation.note})")
            continue
        checked += 1
        options = []
        for outcome in expectation.outcomes:
            low, high = outcome.low, outcome.high
            if outcome.special in ("bus_errors", "bus_errors_snapshot"):
                low, high = _bus_errors(record, zero, got, outcome)
            elif outcome.special in ("frames", "frames_snapshot"):
                window = expectation.issue if outcome.special == "frames" else outcome.at
                low, high = _frames_sent(record, zero, window, outcome.since)
            value = got.read_data & outcome.mask
            status_ok = got.status in outcome.status
            value_ok = access.write or low <= value <= high
            options.append((status_ok and value_ok, outcome, low, high))
        if any(ok for ok, *_ in options):
            continue
        summary = ", ".join(f"status {'/'.join(f'{s:02x}' for s in sorted(o.status))} "
                            f"data {lo}..{hi} mask {o.mask:x}" for _, o, lo, hi in options)
        text = f"{name} got status {got.status:02x} data {got.read_data} ({got.read_data:#x}), expected {summary}"
        if any(o.counter for _, o, _, _ in options):
            counter_problems.append(f"{options[0][1].counter}: {text}")
        else:
            problems.append(text)
    identified = [e for e in expectations if not e.access.write and reg.decode(e.access.address)[0] == "build"]
    if identified:
        try:
            values = identification.load()
            report.check("registers.build_identification", True,
                         f"BUILD_ID 0x{values['build_id']:08x}, BUILD_STATE {values['build_state']} "
                         f"expected by {len(identified)} read(s)")
        except identification.Unavailable as error:
            report.check("registers.build_identification", False, str(error))
    report.check("registers.accesses", not problems, _list(problems) or f"{checked} accesses checked")
    report.check("registers.counters", not counter_problems, _list(counter_problems, 12))
    if unchecked:
        report.skip("registers.unchecked_accesses", _list(unchecked))

    # ------------------------------------------------------------------------
    # Accounting identities
    # ------------------------------------------------------------------------
    read_links = sorted({int(k.split(".")[1]) for k in final_values if k.startswith("rx.") and k.endswith(".HITS")})
    needed = [f"sort.{n}" for n in reg.IMAGE_COUNTERS] + [f"tx.{n}" for n in ("SENT", "DEADLINE", "EPOCH", "FLUSH")]
    absent = [k for k in needed if k not in final_values]
    if absent or not read_links:
        report.check("identity.inputs", False, f"final reads missing: {_list(absent)}")
    else:
        hits_in = sum(final_values.get(f"rx.{l}.HITS", 0) for l in read_links)
        drops = sum(final_values.get(f"discard.{l}", 0) for l in read_links)
        for lane in range(c.LANES):
            for name in ("EPOCH", "EARLY", "LATE", "BUSY", "OVERFLOW", "RETIRE", "FLUSH"):
                drops += final_values.get(f"lane.{lane}.{name}", 0)
        drops += sum(final_values[f"sort.{n}"] for n in ("FILTER_A", "FILTER_B", "MERGED", "OUT_FULL", "OUT_REFUSED"))
        report.check("identity.sort", hits_in == drops,
                     f"HITS {hits_in} against sorter outcomes {drops} over links {read_links[0]}..{read_links[-1]} "
                     f"({len(read_links)} read)")
        merged = final_values["sort.MERGED"]
        tx_total = sum(final_values[f"tx.{n}"] for n in ("SENT", "DEADLINE", "EPOCH", "FLUSH"))
        report.check("identity.tx", merged == tx_total, f"MERGED {merged} against tx outcomes {tx_total}")
        unseen = sum(1 for e in entities if e.kind == "hit" and any(a.sent and not a.seen for a in e.alts))
        sent = final_values["tx.SENT"]
        # SENT counts from the last tx CLEAR, which the cases write while quiet.
        after = zero + int(tx_cleared[1] * 1000) if tx_cleared else -INF
        recorded_hits = sum(1 for h in record.hits if h.frame.epoch >= 0 and h.time_ps > after)
        report.check("identity.sent_recorded", recorded_hits <= sent <= recorded_hits + unseen,
                     f"SENT {sent}, {recorded_hits} hits recorded, {unseen} may leave unseen")
        if len(read_links) < c.LINKS:
            report.skip("identity.idle_links", f"HITS and FIFO_DISCARD of {c.LINKS - len(read_links)} idle links "
                        "not read, taken as zero")

    # ------------------------------------------------------------------------
    # Deadline drops
    # ------------------------------------------------------------------------
    # A hit dropped by the framer at its deadline was older than SWEEP_TICKS
    # in the tx copy of the time at its take. That copy lags the time, and
    # every item behind the hit in the output FIFO was taken later, so the
    # first of them to reach the pins (a later hit or the frame's trailer)
    # left at least TAKE_TO_PINS_MIN_NS after that moment. A hit is judged
    # when DEADLINE is the only fate left to it, or when the final DEADLINE
    # count, with no tx CLEAR in the case, equals the hits that may have been
    # dropped there. Sent hits are held to the deadline by hits.deadline.
    narrowed = {id(old): new for old, new in zip(model.entities, entities)}
    certain = []
    possible = []
    for plan in model.plans:
        if plan.order is None or id(plan) in matched or id(plan) in cut_plans:
            continue
        fates = {alt.name.rsplit(">", 1)[-1] for alt in narrowed[id(plan.entity)].alts}
        if "DEADLINE" in fates:
            possible.append(plan)
            if fates == {"DEADLINE"}:
                certain.append(plan)
    counted = final_values.get("tx.DEADLINE")
    drops = possible if counted == len(possible) and tx_cleared is None else certain
    ordered = sorted((order, hit.time_ps) for order, _, hit in sequence)
    order_keys = [order for order, _ in ordered]
    trailers = {(frame.epoch, frame.timestamp // c.FRAME_TICKS): frame.trailer_ps for frame in record.frames
                if frame.epoch >= 0 and frame.trailer_ps is not None}
    early_drops = []
    unjudged = 0
    margin = INF
    for plan in drops:
        behind = []
        position = bisect.bisect_right(order_keys, plan.order)
        if position < len(ordered):
            behind.append(ordered[position][1])
        trailer = trailers.get((plan.epoch, plan.corrected // c.FRAME_TICKS))
        if trailer is not None:
            behind.append(trailer)
        if not behind:
            unjudged += 1
            continue
        first = rel(min(behind))
        limit = model.zeros[plan.epoch] + (plan.corrected + c.SWEEP_TICKS + 1) * c.TICK_NS + c.TAKE_TO_PINS_MIN_NS
        margin = min(margin, first - limit)
        if first < limit:
            early_drops.append(f"link {plan.link} hit {plan.hit.uid} dropped at the deadline, but an item behind it "
                               f"left {limit - first:.0f} ns before the hit could be {c.SWEEP_TICKS + 1} ticks old")
    report.check("hits.deadline_drops", not early_drops, _list(early_drops) or
                 f"{len(drops) - unjudged} of {len(possible)} possible deadline drops judged"
                 + (f", least margin {margin:.0f} ns" if margin < INF else "")
                 + (f", {unjudged} with nothing behind them" if unjudged else ""))

    out(f"{report.passed} passed, {report.failed} failed")
    return report


def _bus_errors(record, zero, access, outcome):
    # A clear counts from the frame that wrote it, and a snapshot taken in
    # the middle of a frame may or may not include that frame.
    since = outcome.since[0] - WRITE_ISSUE_NS - 100.0 if outcome.since else -INF
    errors = 0
    possible = 0
    for other in record.setup + record.accesses:
        start = (other.start_ps - zero) / 1000.0
        if other.start_ps >= access.start_ps or start < since:
            continue
        failed = not other.status & 0x80 or other.status & 0x0F
        if outcome.special == "bus_errors_snapshot":
            if start >= outcome.at[1]:
                continue
            if start + FRAME_NS >= outcome.at[0]:
                possible += 1 if failed else 0
                continue
        if not other.status & 0x80:
            possible += 1
        elif other.status & 0x0F:
            errors += 1
    return errors, errors + possible


def _frames_sent(record, zero, window, since=None):
    lo_ps = zero + int((window[0] - 300.0) * 1000)
    hi_ps = zero + int((window[1] + 400.0) * 1000)
    after_lo = zero + int((since[1] + 300.0) * 1000) if since else -INF
    after_hi = zero + int((since[0] - 300.0) * 1000) if since else -INF
    low = sum(1 for f in record.frames if f.trailer_ps is not None and after_lo < f.trailer_ps < lo_ps)
    high = sum(1 for f in record.frames if f.header_ps < hi_ps and (f.trailer_ps is None or f.trailer_ps > after_hi))
    return max(0, low - 1), high + 1
