# ============================================================================
# ideal.py
# Record that a design meeting the model exactly would produce
# ============================================================================

from . import accesses as acc
from . import constants as c
from . import registers as reg

ZERO_PS = 200_000_000


def _choose(entity):
    if all(alt.seen for alt in entity.alts):
        return entity.alts[0]
    for alt in entity.alts:
        if not alt.seen:
            return alt
    return entity.alts[0]


def build(model):
    """Return the lines of a record in which every hit takes its first seen outcome."""
    chosen = {id(e): _choose(e) for e in model.entities}
    lines = [f"ZERO {ZERO_PS}"]

    def ps(ns):
        return ZERO_PS + int(round(ns * 1000))

    sent = {}
    for plan in model.plans:
        if chosen[id(plan.entity)].seen:
            sent.setdefault((plan.epoch, plan.corrected // c.FRAME_TICKS), []).append(plan)
    # A hit dropped at the deadline was past SWEEP_TICKS at its take, so
    # nothing behind it leaves before the earliest time that allows
    drops = sorted((plan.order, model.zeros[plan.epoch] + (plan.corrected + c.SWEEP_TICKS + 1) * c.TICK_NS
                    + c.TAKE_TO_PINS_MIN_NS + 1.0)
                   for plan in model.plans if plan.order is not None and
                   chosen[id(plan.entity)].name.rsplit(">", 1)[-1] == "DEADLINE")
    floor = -float("inf")
    taken = 0

    def after_drops(key):
        nonlocal floor, taken
        while taken < len(drops) and drops[taken][0] < key:
            floor = max(floor, drops[taken][1])
            taken += 1
        return floor

    events = []
    trailers = []
    for frame in model.frames:
        plans = sorted(sent.get((frame.epoch, frame.number), []), key=lambda p: p.order)
        if not frame.must and not plans:
            continue
        header = frame.header_ns[0]
        events.append((ps(header), f"FH {ps(header)} {frame.timestamp:x}"))
        time = header
        for plan in plans:
            time = max(time + 30.0, plan.sent_time[0], after_drops(plan.order))
            subframe = (plan.corrected - frame.timestamp) // c.SUBFRAME_TICKS
            events.append((ps(time), f"H {ps(time)} {subframe:x} {plan.word:08x}"))
        last_bucket = ((frame.number + 1) * c.FRAME_TICKS) // c.BUCKET_TICKS
        trailer = max(time + 30.0, frame.trailer_ns[0], after_drops((frame.epoch, last_bucket)))
        events.append((ps(trailer), f"FT {ps(trailer)} {len(plans):x} 0"))
        trailers.append(trailer)
    lines += [text for _, text in events]

    # tx reset edges, the power-up release first, and the idle slots before
    # the first header after each release
    edges = [(ZERO_PS - 5_000_000, 1), (ZERO_PS - 4_000_000, 0)]
    for window in model.timeline.windows("tx"):
        edges.append((ps(window.assert_lo), 1))
        if window.release_hi < float("inf"):
            edges.append((ps((window.release_lo + window.release_hi) / 2), 0))
    edges.sort()
    headers = sorted(time for time, text in events if text.startswith("FH"))
    for index, (time, level) in enumerate(edges):
        lines.append(f"TXR {time} {level}")
        until = edges[index + 1][0] if index + 1 < len(edges) else float("inf")
        header = next((h for h in headers if time < h < until), None)
        if level == 0 and header is not None:
            lines.append(f"GAP {header} {c.GAP_SLOTS}")

    errors = []
    for expectation in acc.expectations(model):
        access = expectation.access
        outcome = expectation.outcomes[0] if expectation.outcomes else None
        status = min(outcome.status) if outcome else reg.STATUS_OK
        data = 0
        if outcome and not access.write:
            since = getattr(outcome, "since", None)
            if outcome.special in ("bus_errors", "bus_errors_snapshot"):
                first = since[0] - 3908.0 if since else -1e18
                last = access.start_ps / 1000.0 if outcome.special == "bus_errors" else outcome.at[0] - 5300.0
                data = sum(1 for start in errors if first <= start < last)
            elif outcome.special in ("frames", "frames_snapshot"):
                last = expectation.issue[0] if outcome.special == "frames" else outcome.at[0]
                first = since[1] + 300.0 if since else -1e18
                data = sum(1 for t in trailers if first < t < last - 300.0)
            elif outcome.counter and access.label == "final":
                cleared = (since or {}).get(reg.counter_domain(outcome.counter))
                data = sum(inc.nmin for entity in model.entities for inc in chosen[id(entity)].incs
                           if inc.key == outcome.counter and (cleared is None or inc.lo >= cleared[1]))
            else:
                data = outcome.low
        if status & 0x0F:
            errors.append(access.start_ps / 1000.0)
        lines.append(f"A {access.index} {access.start_ps + ZERO_PS} {int(access.write)} {access.address:x} "
                     f"{access.data & 0xFFFFFFFF:x} {data:x} {status:x}")
    lines.append(f"END {ps(model.end_ns)}")
    return lines
