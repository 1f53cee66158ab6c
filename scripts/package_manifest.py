#!/usr/bin/env python3
# ============================================================================
# package_manifest.py
# Manifest of a bitstream package from its run's reports
# ============================================================================
# usage: package_manifest.py --run <run directory> --speed <7|8> --seed <n>
#                            [--input <flow input>]... <package directory>
# The run directory holds report.json, routed.json and build_id.json as
# scripts/pnr.sh writes them. The package directory holds readout.bit,
# readout.svf, timing.txt (check_timing.py of the run) and ecpunpack.log
# (ecpunpack --verbose of readout.bit). manifest.txt is written there. Each
# --input (constraints, placement script) is listed with its SHA-256, because
# BUILD_ID covers the RTL alone.
import argparse
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from build_id import STATES, BuildIdError, read as read_build_id  # noqa: E402
from check_timing import read_settings  # noqa: E402
from clock_plan import CLOCKS, FREQUENCY_TOLERANCE, clock_of_net  # noqa: E402

DEVICE = {"arch.type": "lfe5u_85f", "arch.package": "CABGA381"}
PACKAGE_FILES = ("readout.bit", "readout.svf")
TIMING_ROW = re.compile(r"^\s+(\w+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(met|MISSED)\s*$")
USERCODE_LINE = re.compile(r"set USERCODE to 0x([0-9a-fA-F]{1,8})\b")


class ManifestError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ManifestError(f"cannot read {what} {path}: {error.strerror}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ManifestError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Reports of the run
# ----------------------------------------------------------------------------
def clocks_of_report(report, path):
    fmax = report.get("fmax")
    if not fmax:
        raise ManifestError(f"{path} has no fmax section")
    found = {}
    for net, values in fmax.items():
        clock = clock_of_net(net)
        if clock is None:
            raise ManifestError(f"{path}: unknown clock net '{net}'")
        try:
            found[clock] = (net, float(values["achieved"]), float(values["constraint"]))
        except (KeyError, TypeError, ValueError):
            raise ManifestError(f"{path}: clock net '{net}' has no achieved and constraint figures")
    rows, misses = [], []
    for clock, (frequency, _) in CLOCKS.items():
        if clock not in found:
            raise ManifestError(f"{path}: plan clock {clock} is missing")
        net, achieved, constraint = found[clock]
        if abs(constraint - frequency) > FREQUENCY_TOLERANCE:
            raise ManifestError(f"{path}: {clock} constrained to {constraint:.2f} MHz, "
                                f"the plan's target is {frequency:.2f} MHz")
        if not achieved > frequency:
            misses.append(f"{clock} reaches {achieved:.2f} MHz against its target of {frequency:.2f} MHz")
        rows.append((clock, net, achieved, frequency))
    return rows, misses


def utilization_of_report(report, path):
    utilization = report.get("utilization")
    if not utilization:
        raise ManifestError(f"{path} has no utilization section")
    rows = []
    for cell, values in sorted(utilization.items()):
        try:
            used, available = int(values["used"]), int(values["available"])
        except (KeyError, TypeError, ValueError):
            raise ManifestError(f"{path}: cell type {cell} has no used and available counts")
        if used:
            rows.append((cell, used, available))
    return rows


def timing_verdict(path, run, rows):
    """The timing check's verdict on the run, checked against the report."""
    lines = read_text(path, "timing check output").splitlines()
    heads = [n for n, line in enumerate(lines) if line.startswith("== ")]
    mine = [n for n in heads if os.path.realpath(lines[n][3:].strip()) == os.path.realpath(run)]
    if not mine:
        raise ManifestError(f"{path} does not report run {run}")
    start = mine[0]
    end = min([n for n in heads if n > start] + [len(lines)])
    section = lines[start + 1:end]
    verdicts = [line.strip() for line in section if line.strip().startswith("Run: ")]
    if len(verdicts) != 1:
        raise ManifestError(f"{path} gives no verdict line for {run}")
    logged = {}
    for line in section:
        match = TIMING_ROW.match(line)
        if match:
            logged[match.group(1)] = float(match.group(3))
    for clock, _, achieved, _ in rows:
        if clock not in logged:
            raise ManifestError(f"{path} has no row for {clock}")
        if abs(logged[clock] - achieved) > FREQUENCY_TOLERANCE:
            raise ManifestError(f"{path} gives {clock} {logged[clock]:.2f} MHz, report.json {achieved:.2f} MHz, "
                                "so they are from different runs")
    return verdicts[0][len("Run: "):]


def usercode_of_log(path):
    found = USERCODE_LINE.findall(read_text(path, "ecpunpack log"))
    if len(found) != 1:
        raise ManifestError(f"{path} shows {len(found)} USERCODE command(s), expected one")
    return int(found[0], 16)


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def build(args):
    run, package = args.run, args.package
    report_path = os.path.join(run, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ManifestError(f"cannot read nextpnr report {report_path}: {error.strerror}")
    except ValueError as error:
        raise ManifestError(f"cannot parse nextpnr report {report_path}: {error}")
    clock_rows, misses = clocks_of_report(report, report_path)
    utilization = utilization_of_report(report, report_path)

    routed = os.path.join(run, "routed.json")
    try:
        settings = read_settings(routed)
    except (OSError, ValueError) as error:
        raise ManifestError(f"cannot read the settings of {routed}: {error}")
    for key, value in dict(DEVICE, **{"arch.speed": str(args.speed)}).items():
        if str(settings.get(key, "")).strip() != value:
            raise ManifestError(f"{routed} records {key} '{settings.get(key)}', expected '{value}'")
    named = re.search(r"speed(\d+)_seed(\d+)$", os.path.basename(os.path.normpath(run)))
    if named and (named.group(1), named.group(2)) != (str(args.speed), str(args.seed)):
        raise ManifestError(f"run directory {run} is not that of speed grade {args.speed} seed {args.seed}")

    identification_path = os.path.join(run, "build_id.json")
    try:
        build_id, state = read_build_id(identification_path)
    except BuildIdError as error:
        raise ManifestError(str(error))
    identification = json.loads(read_text(identification_path, "build identification"))
    if state == 0:
        raise ManifestError(f"{identification_path}: BUILD_STATE 0, the image's origin is unknown")

    verdict = timing_verdict(os.path.join(package, "timing.txt"), run, clock_rows)
    if misses:
        raise ManifestError("clock target missed: " + "; ".join(misses))
    if verdict != "meets every clock and hold":
        raise ManifestError(f"timing check: {verdict}")

    usercode = usercode_of_log(os.path.join(package, "ecpunpack.log"))
    if usercode != build_id:
        raise ManifestError(f"readout.bit carries USERCODE 0x{usercode:08x}, BUILD_ID is 0x{build_id:08x}")

    files = []
    for name in PACKAGE_FILES:
        path = os.path.join(package, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise ManifestError(f"package file {path} is missing or empty")
        files.append((name, sha256(path)))
    sources = [(os.path.join(run, name), sha256(os.path.join(run, name)))
               for name in ("report.json", "build_id.json")]
    sources.append((os.path.join(package, "timing.txt"), sha256(os.path.join(package, "timing.txt"))))
    inputs = [(path, sha256(path)) for path in args.input]

    version = identification["version"]
    lines = [
        "Readout image package",
        "",
        f"Release       {version >> 16}.{version & 0xFFFF} (VERSION 0x{version:08x})",
        f"Commit        {identification['commit'] or 'none'}",
        f"BUILD_ID      0x{build_id:08x}",
        f"BUILD_STATE   {state} ({STATES[state]})",
        f"rtl tree      {identification['rtl_tree']}",
        f"USERCODE      0x{usercode:08x} (ecpunpack of readout.bit)",
        f"Device        LFE5U-85F, CABGA381, speed grade {args.speed}",
        f"Seed          {args.seed}",
        f"Timing check  {verdict}",
        "",
        "Clock      Net                        Achieved (MHz)  Target (MHz)  Margin (%)",
    ]
    for clock, net, achieved, target in clock_rows:
        lines.append(f"{clock:10s} {net:26s} {achieved:14.2f} {target:13.2f} {100 * (achieved / target - 1):11.1f}")
    lines += ["", "Cell             Used  Available  Percent"]
    for cell, used, available in utilization:
        lines.append(f"{cell:15s} {used:6d} {available:10d} {100 * used / available:8.1f}")
    lines += ["", "SHA-256                                                           File"]
    lines += [f"{digest}  {name}" for name, digest in files]
    lines += ["", "SHA-256                                                           Report"]
    lines += [f"{digest}  {path}" for path, digest in sources]
    if inputs:
        lines += ["", "SHA-256                                                           Flow input"]
        lines += [f"{digest}  {path}" for path, digest in inputs]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write manifest.txt of a bitstream package.")
    parser.add_argument("--run", required=True, help="place-and-route run directory")
    parser.add_argument("--speed", required=True, type=int, choices=(7, 8))
    parser.add_argument("--seed", required=True, type=int)
    parser.add_argument("--input", action="append", default=[], help="flow input to list with its SHA-256")
    parser.add_argument("package", help="package directory")
    args = parser.parse_args()

    output = os.path.join(args.package, "manifest.txt")
    if os.path.exists(output):
        os.remove(output)
    try:
        lines = build(args)
    except ManifestError as error:
        print(f"package_manifest: ERROR {error}", file=sys.stderr)
        return 1
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
