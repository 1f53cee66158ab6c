#!/usr/bin/env python3
# ============================================================================
# check_timing.py
# Release timing check of place-and-route runs
# ============================================================================
# usage: check_timing.py <run directory>...
# The first directory is the committed seed. Each holds report.json, nextpnr.log
# and routed.json as scripts/pnr.sh writes them, or the 'stopped' note of a run
# that its time limit ended, which counts as a missed seed.
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_plan import CLOCKS, FREQUENCY_TOLERANCE, clock_of_net  # noqa: E402

FMAX_LINE = re.compile(r"(Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': "
                       r"([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
SETTINGS_HEAD = 1 << 20

RELIES_ON = """\
Relies on:
  Fmax       report.json "fmax", from nextpnr's analysis after routing; the log's
             'Max frequency for clock' lines after 'Routing complete.' must agree.
  Hold       nextpnr-ecp5 0.11.1 checks hold after routing on paths inside one
             clock net and edge (routed clock skew and flip-flop hold time
             included) and prints 'Hold/min time violation' lines only when it
             finds some. It does not check paths between unrelated clocks,
             which every pair of plan clocks is; check_crossings.py bounds
             those. Its term for related clocks has the wrong sign
             (runs/nextpnr-hold-check.md), so a 'Clock to clock delay' line
             fails this check.
  Options    --timing-allow-fail from the settings in routed.json (nextpnr
             --write) and from warning-level FAIL and hold lines in the log.
             --lpf-allow-unconstrained leaves no setting; it is seen only as an
             'unconstrained in LPF' warning and changes nothing while every
             port is constrained."""


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    with open(path) as handle:
        head = handle.read(SETTINGS_HEAD)
    match = re.search(r'"settings":\s*(\{[^{}]*\})', head)
    if not match:
        raise ValueError("no settings block at the start of the file")
    return json.loads(match.group(1))


def setting_is_set(value):
    text = str(value).strip()
    if text and set(text) <= {"0", "1"}:
        return int(text, 2) != 0
    return text.lower() not in ("", "0", "false")


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
def check_run(directory):
    faults, misses, notes, rows = [], [], [], []

    # A run that pnr.sh stopped at its time limit is a missed seed
    stopped = os.path.join(directory, "stopped")
    if os.path.exists(stopped) and not os.path.exists(os.path.join(directory, "report.json")):
        with open(stopped) as handle:
            text = handle.read().strip()
        return {"faults": [], "misses": [f"not routed: {text or 'stopped by the time limit'}"],
                "notes": [], "rows": []}

    try:
        with open(os.path.join(directory, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return {"faults": [f"cannot read report.json: {error}"], "misses": [], "notes": [], "rows": []}
    try:
        with open(os.path.join(directory, "nextpnr.log")) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return {"faults": [f"cannot read nextpnr.log: {error}"], "misses": [], "notes": [], "rows": []}

    fmax = report.get("fmax")
    if not report.get("utilization"):
        faults.append("report.json has no utilization section")
    if not fmax:
        faults.append("report.json has no fmax section")
        fmax = {}

    # Final timing section
    routed = [index for index, line in enumerate(lines) if "Routing complete." in line]
    final = lines[routed[-1] + 1:] if routed else []
    logged = {}
    for line in final:
        match = FMAX_LINE.match(line)
        if match:
            logged[match.group(2)] = (match.group(1), float(match.group(3)), float(match.group(5)))
    if not routed:
        faults.append("log has no 'Routing complete.' line")
    elif not logged:
        faults.append("log lacks the final timing section (no 'Max frequency' line after routing)")

    # Clocks
    found = {}
    for net, values in sorted(fmax.items()):
        clock = clock_of_net(net)
        if clock is None:
            faults.append(f"unknown clock net '{net}' in the report")
            continue
        if clock in found:
            faults.append(f"{clock} appears as both '{found[clock][0]}' and '{net}'")
            continue
        found[clock] = (net, float(values["achieved"]), float(values["constraint"]))
    for clock, (frequency, _) in CLOCKS.items():
        if clock not in found:
            faults.append(f"plan clock {clock} is missing from the report")
            continue
        net, achieved, target = found[clock]
        met = achieved > target
        rows.append((clock, net, achieved, target, met))
        if abs(target - frequency) > FREQUENCY_TOLERANCE:
            faults.append(f"{clock} target {target:.2f} MHz differs from the plan's {frequency:.2f} MHz")
        if net not in logged:
            faults.append(f"{clock} ('{net}') has no 'Max frequency' line after routing")
        elif abs(logged[net][1] - achieved) > FREQUENCY_TOLERANCE:
            faults.append(f"{clock}: log gives {logged[net][1]:.2f} MHz, report {achieved:.2f} MHz")
        if not met:
            misses.append(f"{clock} reaches {achieved:.2f} MHz against {target:.2f} MHz")

    # Hold and errors
    hold = [line.strip() for line in lines if "Hold/min time violation" in line]
    if hold:
        misses.append(f"{len(hold)} hold/min time violation line(s), first: {hold[0]}")
    else:
        notes.append("no 'Hold/min time violation' line")
    for line in lines:
        if line.startswith("ERROR") and "Max frequency for clock" not in line \
                and "Hold/min time violation" not in line:
            faults.append("nextpnr: " + line.strip())
    related = [line.strip() for line in final if "Clock to clock delay" in line]
    if related:
        faults.append(f"nextpnr relates two clocks ({related[0]}), which the plan never does")

    # Options
    for line in lines:
        if re.match(r"Warning: (Max frequency for clock|Hold/min time violation)", line):
            faults.append("log shows --timing-allow-fail: " + line.strip())
            break
    for line in lines:
        if "unconstrained in LPF" in line:
            faults.append("log shows --lpf-allow-unconstrained: " + line.strip())
            break
    try:
        settings = read_settings(os.path.join(directory, "routed.json"))
    except (OSError, ValueError) as error:
        faults.append(f"cannot read the settings in routed.json ({error}), "
                      "so --timing-allow-fail cannot be ruled out")
    else:
        if setting_is_set(settings.get("timing/allowFail", "0")):
            faults.append("routed.json records timing/allowFail (--timing-allow-fail)")
        else:
            notes.append("routed.json records no timing/allowFail")

    return {"faults": faults, "misses": misses, "notes": notes, "rows": rows}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    directories = sys.argv[1:]
    if not directories or any(d.startswith("-") for d in directories):
        sys.exit("usage: check_timing.py <run directory>...  (the committed seed first)")

    results = []
    for directory in directories:
        result = check_run(directory)
        results.append(result)
        print(f"== {directory}")
        print(f"   {'Clock':10s} {'Net':26s} {'Achieved':>9s} {'Target':>9s}  Result")
        for clock, net, achieved, target, met in result["rows"]:
            print(f"   {clock:10s} {net:26s} {achieved:9.2f} {target:9.2f}  {'met' if met else 'MISSED'}")
        for note in result["notes"]:
            print(f"   note  {note}")
        for miss in result["misses"]:
            print(f"   MISS  {miss}")
        for fault in result["faults"]:
            print(f"   FAULT {fault}")
        result["met"] = not result["misses"] and not result["faults"] and len(result["rows"]) == len(CLOCKS)
        print(f"   Run: {'meets every clock and hold' if result['met'] else 'does not meet timing'}")

    print()
    print(RELIES_ON)
    print()
    met = [r["met"] for r in results]
    faulty = sum(1 for r in results if r["faults"])
    others = met[1:]
    print(f"Runs meeting every clock and hold: {sum(met)} of {len(met)} "
          f"(committed seed {'met' if met[0] else 'missed'}, others {sum(others)} of {len(others)})")
    print(f"Runs with faults: {faulty}")

    # One run cannot show the release rule, so it is judged on its own
    if not others:
        print("Release rule (committed seed and at least one other): not judged, one run given")
        return 0 if met[0] and not faulty else 1

    rule = met[0] and any(others)
    print(f"Release rule (committed seed and at least one other): {'met' if rule else 'NOT MET'}")
    return 0 if rule and not faulty else 1


if __name__ == "__main__":
    sys.exit(main())
