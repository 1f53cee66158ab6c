#!/usr/bin/env python3
# ============================================================================
# summarize.py
# Checks and figures of one full-length top-level case
# ============================================================================

import argparse
import os
import re
import sys

import yaml

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
from readout_model import compare as compare_module  # noqa: E402
from readout_model import constants as c  # noqa: E402
from readout_model import record as record_module  # noqa: E402
from readout_model import registers as reg  # noqa: E402
from readout_model import scenario as scenario_module  # noqa: E402
from readout_model.model import Model  # noqa: E402

LINE_BYTES_PER_US = 150.0
DESKEW_PERIOD = 64
STREAM_FIELDS = ("slots", "idle_slots", "fill", "header", "subheader", "hit", "trailer")
DROP_COUNTERS = ([f"rx.{link}.{name}" for link in range(c.LINKS)
                  for name in ("HIT_ERRORS", "PRE_RESET", "LATE", "EARLY", "LOST", "HITS")] +
                 [f"discard.{link}" for link in range(c.LINKS)] +
                 [f"lane.{lane}.{name}" for lane in range(c.LANES) for name in reg.LANE_COUNTERS] +
                 [f"sort.{name}" for name in reg.IMAGE_COUNTERS] +
                 [f"tx.{name}" for name in ("SENT", "DEADLINE", "EPOCH", "FLUSH")])


class Failure(Exception):
    pass


class Summary:
    def __init__(self, name):
        self.name = name
        self.rows = []
        self.failed = 0

    def check(self, key, item, ok, value, target=""):
        if any(row[4] == key for row in self.rows):
            raise Failure(f"check {key} given twice")
        self.rows.append((item, value, target, "pass" if ok else "FAIL", key))
        self.failed += not ok

    def figure(self, item, value):
        self.rows.append((item, value, "", "", ""))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_stream(path):
    if not os.path.isfile(path):
        raise Failure(f"no stream file {path}")
    samples = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] != "S" or len(fields) != 2 + len(STREAM_FIELDS):
                raise Failure(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            try:
                values = [int(v) for v in fields[1:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            samples.append((values[0], dict(zip(STREAM_FIELDS, values[1:]))))
    if not samples:
        raise Failure(f"{path} holds no frame header")
    return samples


def read_targets(path, name):
    with open(path) as handle:
        targets = yaml.safe_load(handle) or {}
    if name not in targets:
        raise Failure(f"{path} has no targets for {name}")
    return targets[name]


def final_counters(model, record):
    """Values of the final counter reads, keyed like the model's counters."""
    recorded = {access.index: access for access in record.accesses}
    values = {}
    missing = []
    for access in model.accesses:
        if access.label != "final" or access.write:
            continue
        key = reg.COUNTER_AT.get(access.address)
        got = recorded.get(access.index)
        if got is None or got.status != reg.STATUS_OK:
            missing.append(key or f"0x{access.address:04x}")
            continue
        values[key] = got.read_data
    return values, missing


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def summarize(args, summary):
    name = summary.name
    targets = read_targets(args.targets, name)
    if not os.path.isfile(args.record):
        raise Failure(f"no record {args.record}")

    model = Model(scenario_module.load(args.case))
    record = record_module.parse(args.record)
    with open(args.compare_log, "w") as log:
        result = compare_module.compare(model, record, out=lambda text: print(text, file=log))
    summary.check("model_comparison", "comparison with the model", result.failed == 0 and result.passed > 0,
                  f"{result.passed} passed, {result.failed} failed", "0 failed")
    if record.zero_ps is None or record.end_ps is None:
        raise Failure("record has no ZERO or END line, the simulation did not finish")
    if record.unparsed:
        raise Failure(f"record line {record.unparsed[0][0]} unparsed")
    zero = record.zero_ps
    samples = read_stream(args.stream)

    # Simulated time
    summary.figure("simulated time", f"{record.end_ps / 1e6:.1f} us, zero at {zero / 1e6:.1f} us")

    # Window bounded by frame headers
    start_us, end_us = targets["window_us"]
    inside = [(t, s) for t, s in samples if start_us <= (t - zero) / 1e6 <= end_us]
    if len(inside) < 2:
        raise Failure(f"fewer than two frame headers between {start_us} and {end_us} us")
    (first_ps, first), (last_ps, last) = inside[0], inside[-1]
    span_us = (last_ps - first_ps) / 1e6
    used = {key: last[key] - first[key] for key in STREAM_FIELDS}
    summary.figure("measurement window", f"{(first_ps - zero) / 1e6:.3f} to {(last_ps - zero) / 1e6:.3f} us "
                   f"({span_us:.3f} us, {len(inside) - 1} frame periods)")

    # Frame spacing
    gaps = [(b[0] - a[0]) / 1e6 for a, b in zip(inside, inside[1:])]
    low, high = targets["frame_spacing_us"]
    summary.check("frame_header_spacing", "frame header spacing", low <= min(gaps) and max(gaps) <= high,
                  f"{min(gaps):.3f} to {max(gaps):.3f} us, mean {sum(gaps) / len(gaps):.4f} us",
                  f"{low} to {high} us")
    frames = [f for f in record.frames if f.header_ps >= first_ps][:len(inside)]
    skipped = [f"0x{b.timestamp:x} after 0x{a.timestamp:x}" for a, b in zip(frames, frames[1:])
               if b.timestamp - a.timestamp != c.FRAME_TICKS]
    summary.check("frame_periods", "frame periods in order", len(frames) == len(inside) and not skipped,
                  f"{len(frames)} frames" + (f", {', '.join(skipped[:3])}" if skipped else ""),
                  "one per period")
    lags = [(f.header_ps - zero) / 1e6 - f.timestamp * c.TICK_NS / 1000.0 for f in frames]
    summary.figure("frame header after its period start", f"{min(lags):.3f} to {max(lags):.3f} us")

    # Output rate, cross-checked against the symbol counts
    window_hits = [h for h in record.hits if first_ps <= h.frame.header_ps < last_ps]
    if used["hit"] != 4 * len(window_hits):
        raise Failure(f"stream counts {used['hit']} hit bytes, record {len(window_hits)} hits in the window")
    output_rate = len(window_hits) / span_us
    if "output_rate" in targets:
        low, high = targets["output_rate"]
        summary.check("output_rate", "output rate", low <= output_rate <= high, f"{output_rate:.2f} Mhit/s",
                      f"{low} to {high} Mhit/s")
    else:
        summary.figure("output rate", f"{output_rate:.2f} Mhit/s")

    # Input rate at the pins
    arrivals = [p.hit.arrival_ps / 1e3 for p in model.plans if p.hit.deliver and p.hit.arrival_ps is not None]
    window_ns = ((first_ps - zero) / 1e3, (last_ps - zero) / 1e3)
    input_rate = sum(1 for t in arrivals if window_ns[0] <= t < window_ns[1]) / span_us
    if "input_rate" in targets:
        low, high = targets["input_rate"]
        summary.check("input_rate", "input rate", low <= input_rate <= high, f"{input_rate:.2f} Mhit/s",
                      f"{low} to {high} Mhit/s")
    else:
        summary.figure("input rate", f"{input_rate:.2f} Mhit/s")

    # Protocol efficiency: the share of the line left for hits by the framing
    # items of the overhead table, with one deskew slot per 64 slots
    line = 3.0 * used["slots"]
    framing = used["header"] + used["subheader"] + used["trailer"] + used["fill"] + line / DESKEW_PERIOD
    efficiency = 1.0 - framing / line if line else 0.0
    line_share = used["hit"] / line if line else 0.0
    summary.figure("symbols in the window", f"{used['slots']} slots, {used['idle_slots']} idle; hit "
                   f"{used['hit']}, header {used['header']}, subheader {used['subheader']}, "
                   f"trailer {used['trailer']}, fill {used['fill']}")
    if "efficiency_min" in targets:
        summary.check("efficiency", "protocol efficiency", efficiency >= targets["efficiency_min"],
                      f"{100 * efficiency:.1f} %", f">= {100 * targets['efficiency_min']:.0f} %")
    else:
        summary.figure("protocol efficiency", f"{100 * efficiency:.1f} %")
    if "line_share_min" in targets:
        summary.check("line_share", "hit share of the line", line_share >= targets["line_share_min"],
                      f"{100 * line_share:.1f} %", f">= {100 * targets['line_share_min']:.0f} %")
    else:
        summary.figure("hit share of the line", f"{100 * line_share:.1f} %")
    if abs(used["slots"] * 3 / LINE_BYTES_PER_US - span_us) > 0.1:
        raise Failure(f"{used['slots']} slots do not fill {span_us:.3f} us")

    # Latency of every sent hit
    by_payload = {}
    for plan in model.plans:
        by_payload.setdefault((plan.link, plan.hit.payload), []).append(plan)
    worst_stamp = (0.0, None)
    worst_pins = (0.0, None)
    unmatched = 0
    for hit in record.hits:
        if hit.frame.epoch < 0:
            continue
        plans = by_payload.get((hit.link, hit.payload))
        if not plans:
            unmatched += 1
            continue
        plan = plans[0]
        out_ns = (hit.time_ps - zero) / 1e3
        stamp_ns = model.zeros[hit.frame.epoch] + hit.corrected * c.TICK_NS
        worst_stamp = max(worst_stamp, (out_ns - stamp_ns, f"link {hit.link} hit {plan.hit.uid}"))
        worst_pins = max(worst_pins, (out_ns - plan.hit.arrival_ps / 1e3, f"link {hit.link} hit {plan.hit.uid}"))
    if not record.hits or unmatched:
        raise Failure(f"{len(record.hits)} hits recorded, {unmatched} not in the scenario")
    summary.check("deadline", "largest latency from the corrected timestamp",
                  worst_stamp[0] <= 1000.0 * targets["deadline_us"],
                  f"{worst_stamp[0] / 1000:.3f} us ({worst_stamp[1]})", f"<= {targets['deadline_us']} us")
    summary.figure("largest latency from the pins", f"{worst_pins[0] / 1000:.3f} us ({worst_pins[1]})")

    # Counters
    values, failed_reads = final_counters(model, record)
    unread = [key for key in DROP_COUNTERS if key not in values]
    summary.check("final_reads", "final counter reads", not unread and not failed_reads, f"{len(values)} read",
                  "every drop counter" + (f", not read {', '.join((failed_reads + unread)[:4])}"
                                          if unread or failed_reads else ""))
    totals = {}
    nonzero = {}
    for key, value in values.items():
        parts = key.split(".")
        if parts[0] in ("rx", "discard"):
            label = f"rx {parts[2]}" if parts[0] == "rx" else "sort FIFO_DISCARD"
            if value and parts[-1] not in ("HITS", "FRAMES"):
                nonzero.setdefault(label, []).append(f"link {parts[1]} {value}")
        elif parts[0] == "lane":
            label = f"sort lane {parts[2]}"
            if value:
                nonzero.setdefault(label, []).append(f"lane {parts[1]} {value}")
        else:
            label = " ".join(parts)
        totals[label] = totals.get(label, 0) + value
    for label in sorted(totals):
        detail = f" ({', '.join(nonzero[label])})" if label in nonzero and label != "sort lane WRITES" else ""
        summary.figure(f"counter {label}", f"{totals[label]}{detail}")
    # Accounting identities, as the comparison found them
    found = set()
    with open(args.compare_log) as log:
        for line in log:
            match = re.match(r"(PASS|FAIL|NOT CHECKED) (identity\.\w+)(?:: (.*))?$", line.rstrip())
            if not match:
                continue
            verdict, item, detail = match.groups()
            found.add(item)
            if verdict == "NOT CHECKED":
                summary.figure(item, f"not checked: {detail}")
            else:
                summary.check(item, item, verdict == "PASS", detail or "", "equal")
    for item in ("identity.sort", "identity.tx"):
        if item not in found:
            summary.check(item, item, False, "not evaluated", "equal")


def write(summary, path, error=None):
    lines = [f"## {summary.name}", ""]
    if error:
        lines.append(f"FAIL: {error}")
        lines.append("")
    lines.append("| Item | Value | Target | Result | Check |")
    lines.append("|------|-------|--------|--------|-------|")
    for item, value, target, verdict, key in summary.rows:
        lines.append(f"| {item} | {value} | {target} | {verdict} | {key} |")
    failed = summary.failed + (1 if error else 0)
    lines.append("")

    # Verdict lines
    # A failing case gets one line per check, so that a known miss can be
    # listed as one check and every other check of the case still counts.
    if not failed:
        checks = sum(1 for row in summary.rows if row[4])
        lines.append(f"{summary.name}: PASS, 0 failed of {checks} checks")
    else:
        for item, value, target, verdict, key in summary.rows:
            if key:
                target_text = f"; target {target}" if target else ""
                lines.append(f"{summary.name}/{key}: {verdict.upper()}, {value}{target_text}")
        if error:
            lines.append(f"{summary.name}: FAIL, {error}")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    print(text)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Checks and figures of one full-length case")
    parser.add_argument("case")
    parser.add_argument("--record", required=True)
    parser.add_argument("--stream", required=True)
    parser.add_argument("--targets", default=os.path.join(ROOT, "tests", "long", "targets.yaml"))
    parser.add_argument("--compare-log", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    summary = Summary(os.path.splitext(os.path.basename(args.case))[0])
    error = None
    try:
        summarize(args, summary)
    except (Failure, OSError, KeyError, ValueError, scenario_module.ScenarioError) as problem:
        error = str(problem)
    return 1 if write(summary, args.out, error) else 0


if __name__ == "__main__":
    sys.exit(main())
