#!/usr/bin/env python3
# ============================================================================
# faults.py
# Plants fiber filter faults and checks that every check catches one
# ============================================================================
"""Usage: faults.py [NAME ...]

Each fault is one text replacement in a copy of rtl/sort/fiber_filter.sv. The
copy is built with the filter testbench for the named module and run; the
fault counts as caught only when the run fails. An unchanged copy is built
and run first and must pass. A replacement that does not match exactly once,
a build that fails and a fault that no check catches are each a failure.
When every fault is run, every check of the unchanged run of module A must
also fail on at least one fault, or that check is reported as a failure; the
scenarios in which a check never failed are listed.
"""
import concurrent.futures
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "filter" / "faults"
RTL = ["sorter_pkg.sv", "lut_fifo.sv", "fiber_filter.sv"]
TARGET = "fiber_filter.sv"

# name, original text, faulty text, module (first fiber link)
FAULTS = [
    ("window-one-as-two",
     "next[x]       = (width == 2'd2) ? (!tick_new || x == 1) : (width == 2'd1 && !tick_new && x == 1);",
     "next[x]       = (width != 2'd0) ? (!tick_new || x == 1) : 1'b0;", 14),
    ("window-zero-as-one",
     "same[x]       = width != 2'd0 || tick_new == 1'(x);",
     "same[x]       = 1'b1;", 14),
    ("no-asic-boundary",
     "s0_odd_pair  <= 7'((8'(in_channel) + 8'd1) >> 1);",
     "s0_odd_pair  <= (in_channel[4:0] == 5'd31) ? 7'd100 + 7'(in_channel[6:5]) : 7'((8'(in_channel) + 8'd1) >> 1);",
     14),
    ("no-asic-boundary-module-b",
     "s0_odd_pair  <= 7'((8'(in_channel) + 8'd1) >> 1);",
     "s0_odd_pair  <= (in_channel[4:0] == 5'd31) ? 7'd100 + 7'(in_channel[6:5]) : 7'((8'(in_channel) + 8'd1) >> 1);",
     32),
    ("same-channel-only",
     "(entry_even_pair[i] == s0_even_pair || entry_odd_pair[i] == s0_odd_pair)",
     "(entry_even_pair[i] == s0_even_pair && entry_odd_pair[i] == s0_odd_pair)", 14),
    ("next-bucket-as-far",
     "(step_distance == bucket_t'(1)) ? 2'd1 : 2'd2;",
     "(step_distance == bucket_t'(1)) ? 2'd2 : 2'd2;", 14),
    ("release-after-one-bucket",
     "return !distance[BUCKET_WIDTH-1] && distance[BUCKET_WIDTH-2:1] != '0;",
     "return !distance[BUCKET_WIDTH-1] && distance[BUCKET_WIDTH-2:0] != '0;", 14),
    ("release-after-three-buckets",
     "return !distance[BUCKET_WIDTH-1] && distance[BUCKET_WIDTH-2:1] != '0;",
     "return !distance[BUCKET_WIDTH-1] && distance[BUCKET_WIDTH-2:1] > 8'd1;", 14),
    ("frontier-not-delayed",
     ":                 frontier_q;",
     ":                 frontier;", 14),
    ("idle-lane-stalls",
     ": in_busy_valid ? in_busy_bucket\n                         :                 frontier_q;",
     ": in_busy_bucket;", 14),
    ("busy-skips-store",
     "end else if (stored) begin",
     "end else if (1'b0) begin", 14),
    ("busy-skips-read-ahead",
     "end else if (ahead_valid) begin",
     "end else if (1'b0) begin", 14),
    ("busy-from-second-read-ahead",
     "      out_busy_bucket <= head_bucket;",
     "      out_busy_bucket <= head_tag[1][BUCKET_WIDTH-1:0];", 14),
    ("busy-skips-second-output",
     "end else if (out_count == 2'd2) begin",
     "end else if (1'b0) begin", 14),
    ("enable-ignored",
     "assign discard          = ready && head_fiber && enable && !kept;",
     "assign discard          = ready && head_fiber && !kept;", 14),
    ("pop-empty-stream",
     "assign in_pop = in_valid && accepting;",
     "assign in_pop = accepting;", 14),
    ("held-limit-too-small",
     "localparam int HELD_LIMIT = 120;",
     "localparam int HELD_LIMIT = 60;", 14),
    ("window-too-short",
     "localparam int ENTRIES    = 32;",
     "localparam int ENTRIES    = 16;", 14),
    ("flag-fifo-ignored",
     "assign kept             = flag_valid ? flag_head : (shifted ? second_keep : oldest_keep);",
     "assign kept             = shifted ? second_keep : oldest_keep;", 14),
    ("registered-keep-stale",
     "(shifted ? second_keep : oldest_keep)",
     "oldest_keep", 14),
    ("flag-reload-not-awaited",
     "(behind_valid || fall)",
     "(fall)", 14),
    ("late-keep-lost",
     "matched_q <= insert;",
     "matched_q <= 1'b0;", 14),
    ("output-buffer-order",
     "if (out_pop || out_count == 2'd0)",
     "if (out_pop || out_count != 2'd2)", 14),
    ("pixel-link-judged",
     "return link >= 6'(FIRST_LINK) && link <= 6'(FIRST_LINK + 3);",
     "return link >= 6'(FIRST_LINK - 1) && link <= 6'(FIRST_LINK + 3);", 14),
    ("stale-window-after-flush",
     "match[i] = resident[i] && reach[i]",
     "match[i] = reach[i]", 14),
    ("store-survives-flush",
     "read_pointer  <= '0;\n      flight        <= 1'b0;",
     "read_pointer  <= read_pointer;\n      flight        <= 1'b0;", 14),
    ("output-survives-flush",
     "      out_count <= '0;",
     "      out_count <= out_count;", 14),
    ("drop-pulses-merged",
     "drop <= discard;",
     "drop <= discard && !drop;", 14),
    ("flush-counted-as-filter",
     "if (rst)\n      drop <= 1'b0;",
     "if (rst)\n      drop <= 1'b1;", 14),
    ("idle-ignores-lane-busy",
     "out_busy_valid  <= upstream_valid;",
     "out_busy_valid  <= s0_valid;", 14),
]


def run(command, log, timeout=900):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write("\ntime-out\n")
            return -1


def build_and_run(work, module):
    build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-O2", "-j", "2", "--top-module", "tb_fiber_filter", f"-GFIRST_LINK={module}",
             "-Mdir", str(work / "obj"), "-o", "tb"] + [str(work / "rtl" / s) for s in RTL] + \
            [str(HERE / "tb_fiber_filter.sv")]
    if run(build, work / "build.log") != 0:
        return None, "does not build"
    code = run([str(work / "obj" / "tb"), "+verilator+error+limit+1000000"], work / "run.log")
    body = (work / "run.log").read_text()
    failed = [m.group(1) for m in re.finditer(r"^FAIL (\S+)", body, re.M)]
    passed = [m.group(1) for m in re.finditer(r"^PASS (\S+)", body, re.M)]
    errors = [line for line in body.splitlines() if "Assertion failed" in line and "testbench failed" not in line]
    summary = re.search(r"^\d+ passed, \d+ failed$", body, re.M)
    return (code, passed, failed, errors, summary is not None), None


def copy_rtl(work, fault):
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    for source in RTL:
        shutil.copy(ROOT / "rtl" / "sort" / source, work / "rtl" / source)
    if fault is None:
        return None
    _, original, faulty, _ = fault
    target = work / "rtl" / TARGET
    text = target.read_text()
    if text.count(original) != 1:
        return f"the original text is not found exactly once in {TARGET}"
    target.write_text(text.replace(original, faulty))
    return None


def plant(fault):
    name, _, _, module = fault
    work = BUILD / name
    problem = copy_rtl(work, fault)
    if problem:
        return name, module, None, f"FAIL {name}: {problem}"
    result, problem = build_and_run(work, module)
    if problem:
        return name, module, None, f"FAIL {name}: the faulty copy {problem}"
    code, _, failed, errors, summary = result
    if failed or errors or code != 0 or not summary:
        caught_by = ", ".join(failed[:6]) + (f" and {len(failed) - 6} more" if len(failed) > 6 else "")
        extra = f"; {len(errors)} assertion errors" if errors else ""
        extra += "" if summary else "; no summary"
        return name, module, failed, f"PASS {name} (module {module}): caught by {caught_by or 'its exit'}{extra}"
    return name, module, failed, f"FAIL {name} (module {module}): no check failed"


def main():
    selected = [f for f in FAULTS if len(sys.argv) == 1 or f[0] in sys.argv[1:]]
    lines = []

    # Unchanged copies first: both modules must pass
    clean = {}
    for module in sorted({f[3] for f in selected}):
        work = BUILD / f"unchanged-{module}"
        copy_rtl(work, None)
        result, problem = build_and_run(work, module)
        if problem or result[2] or result[3] or result[0] != 0 or not result[4]:
            print(f"FAIL unchanged copy of module {module} does not pass")
            print("0 passed, 1 failed")
            return 1
        clean[module] = result[1]
        lines.append(f"PASS unchanged copy of module {module}: {len(result[1])} checks pass")

    with concurrent.futures.ThreadPoolExecutor(max_workers=8) as pool:
        results = list(pool.map(plant, selected))
    lines += [line for _, _, _, line in results]

    # Every check of module A's unchanged run must fail on some fault. A
    # check is the part of a name after its scenario; instances that no
    # fault reaches are listed.
    if len(selected) == len(FAULTS):
        checks = clean[14]
        caught = set()
        for _, fault_module, failed, _ in results:
            if fault_module == 14 and failed:
                caught.update(failed)
        kinds = sorted({name.split(".", 1)[1] for name in checks})
        caught_kinds = {name.split(".", 1)[1] for name in caught}
        for kind in kinds:
            instances = [name for name in checks if name.split(".", 1)[1] == kind]
            hit = [name for name in instances if name in caught]
            missed = [name for name in instances if name not in caught]
            note = f", never failed: {' '.join(missed)}" if missed else ""
            state = "PASS" if kind in caught_kinds else "FAIL"
            lines.append(f"{state} check {kind}: fails on a planted fault in {len(hit)} of "
                         f"{len(instances)} scenarios{note}")

    for line in lines:
        print(line)
    failures = sum(line.startswith("FAIL") for line in lines)
    print(f"{len(lines) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
