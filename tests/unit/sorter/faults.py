#!/usr/bin/env python3
# ============================================================================
# faults.py
# Plants sorter faults and checks that the testbenches catch each
# ============================================================================
"""Usage: faults.py [NAME ...]

Each fault is one text replacement in a copy of rtl/sort. The copy is built
with the sorter or lane testbench and run on the named cases; the fault counts
as caught only when the run fails. A replacement that does not match, a build
that fails and a fault that the run misses are each reported as a failure.
"""
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "sort" / "faults"
CASES = ROOT / "tests" / "cases" / "sorter"
RTL = ["sorter_pkg.sv", "lut_fifo.sv", "sorter_lane.sv", "read_sequencer.sv", "merge_node.sv",
       "lane_merge.sv", "counter_bank.sv", "fiber_filter.sv", "tot_histogram.sv", "sorter.sv"]

# name, file, original text, faulty text, testbench, cases
FAULTS = [
    ("no-s4-forward", "sorter_lane.sv",
     "s2_from_s4       <= s3_pass && s3_ring == s1_ring;", "s2_from_s4       <= 1'b0;",
     "sorter", ["model_s3_forward_only"]),
    ("no-s3-forward", "sorter_lane.sv",
     "s2_from_s3       <= s2_pass && s2_ring == s1_ring;", "s2_from_s3       <= 1'b0;",
     "sorter", ["model_no_forward", "same_bucket_links"]),
    ("no-s4-forward-lane", "sorter_lane.sv",
     "s2_from_s4       <= s3_pass && s3_ring == s1_ring;", "s2_from_s4       <= 1'b0;",
     "lane", []),
    ("count-wraps", "sorter_lane.sv",
     "return (count >= COUNT_WIDTH'(SLOTS)) ? COUNT_WIDTH'(SLOTS) : count + 1'b1;",
     "return count + 1'b1;",
     "sorter", ["nine_in_bucket"]),
    ("ored-occupancy", "read_sequencer.sv",
     "passed <= own_here & {LANES{pass_occupied}};", "passed <= {LANES{pass_occupied}};",
     "sorter", ["stale_count"]),
    ("busy-as-stated", "sorter_lane.sv",
     "else if (s1_busy_distance <= 0)", "else if (s1_busy_distance >= 0)",
     "sorter", ["model_busy_rule"]),
    ("late-retire", "read_sequencer.sv",
     "active_age_next[j] = age_of(now_bucket_next, active_bucket) >= RETIRE_AGE - j;",
     "active_age_next[j] = age_of(now_bucket_next, active_bucket) >= RETIRE_AGE + 9 - j;",
     "sorter", ["burst_all", "stale_merge", "model_queue_lag"]),
    ("merge-ignores-b", "merge_node.sv",
     "assign take_a   = room && a_valid && !(b_oldest_valid && (b_valid ? b_head_older : b_busy_older));",
     "assign take_a   = room && a_valid;",
     "sorter", ["same_bucket_links", "design_load"]),
    ("stale-busy-ignored", "merge_node.sv",
     "assign a_oldest_valid = a_valid || a_busy_valid;", "assign a_oldest_valid = a_valid;",
     "sorter", ["same_bucket_links", "merge_lane_order", "design_load"]),
    ("no-flush-count", "sorter.sv",
     "flush_count[k] = datapath_reset ? held[k] : 14'd0;", "flush_count[k] = 14'd0;",
     "sorter", ["epoch_flush"]),
    ("stale-snapshot-read", "counter_bank.sv",
     "assign snap_read = op_bus && op_bus_snapshot", "assign snap_read = op_bus_snapshot",
     "sorter", ["snapshot_in_run"]),
    ("read-margin-two", "sorter_pkg.sv",
     "localparam int READ_AGE   = 178;", "localparam int READ_AGE   = 176;",
     "sorter", ["model_read_margin", "design_load"]),
    ("read-age-late", "sorter_pkg.sv",
     "localparam int READ_AGE   = 178;", "localparam int READ_AGE   = 179;",
     "sorter", ["lane_straddle_read", "lane_straddle_read_lane0"]),
    ("filter-window-fixed", "sorter.sv",
     ".window          (fiber_window),", ".window          (2'd2),",
     "sorter", ["fiber_filter"]),
    ("filter-enable-fixed", "sorter.sv",
     ".enable          (fiber_filter_enable),", ".enable          (1'b1),",
     "sorter", ["fiber_filter"]),
    ("filter-drop-uncounted", "sorter.sv",
     "assign global_event = {filter_drop,", "assign global_event = {2'b00,",
     "sorter", ["fiber_filter"]),
    ("filter-links-shifted", "sorter.sv",
     ".FIRST_LINK (K * LINKS + 5)", ".FIRST_LINK (K * LINKS + 4)",
     "sorter", ["fiber_filter"]),
    ("filter-early-release", "fiber_filter.sv",
     "return !distance[BUCKET_WIDTH-1] && distance[BUCKET_WIDTH-2:1] != '0;",
     "return !distance[BUCKET_WIDTH-1] && distance != '0;",
     "sorter", ["fiber_filter"]),
    ("undecoded-write-answered", "sorter.sv",
     "            fiber_filter_enable <= bus_write_data[0];\n          end\n          default: ;",
     "            fiber_filter_enable <= bus_write_data[0];\n          end\n          default: register_done <= 1'b1;",
     "sorter", ["stale_count"]),
    ("queue-room-wrong-level", "read_sequencer.sv",
     "assign at_two_below  = level == (QUEUE_LOG2+1)'(QUEUE_DEPTH - 2);",
     "assign at_two_below  = level == (QUEUE_LOG2+1)'(1);",
     "sorter", ["design_load", "burst_all"]),
    ("stale-drop-disabled", "lane_merge.sv",
     "assign stream_pop[k] = node_pop[k] || stale[k];", "assign stream_pop[k] = node_pop[k];",
     "sorter", ["stale_merge"]),
    ("stale-limit-late", "lane_merge.sv",
     "stale_limit <= now_bucket_next - bucket_t'(RETIRE_AGE);",
     "stale_limit <= now_bucket_next - bucket_t'(RETIRE_AGE + 32);",
     "sorter", ["stale_merge"]),
    ("histogram-tap-unflushed", "tot_histogram.sv",
     "assign tap_valid = tap_taken && !write_flush;", "assign tap_valid = tap_taken;",
     "sorter", ["flush_histogram"]),
    ("merge-age-late", "sorter_pkg.sv",
     "localparam int READ_AGE   = 178;", "localparam int READ_AGE   = 180;",
     "sorter", ["straddle_merge_age"]),
    ("out-reserve-large", "lane_merge.sv",
     "localparam int OUT_RESERVE = 16;", "localparam int OUT_RESERVE = 480;",
     "sorter", ["output_fifo_window"]),
    ("fifo-valid-late", "lut_fifo.sv",
     "head_valid <= push || (head_valid && !(pop && level == (DEPTH_LOG2+1)'(1)));",
     "head_valid <= push || (head_valid && !(pop && level == (DEPTH_LOG2+1)'(2)));",
     "sorter", ["lane_latency"]),
    ("group-end-age-off", "read_sequencer.sv",
     "avail_end <= 11'(restart_bucket[2:0]) - 11'sd7;", "avail_end <= 11'(restart_bucket[2:0]) - 11'sd6;",
     "sorter", ["design_load"]),
    ("bucket-copy-uninverted", "sorter_lane.sv",
     "s1_bucket_inverse <= ~bucket_of(granted_hit);", "s1_bucket_inverse <= bucket_of(granted_hit);",
     "lane", []),
]


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def plant(name, file, original, faulty, bench, cases):
    work = BUILD / name
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    for source in RTL:
        shutil.copy(ROOT / "rtl" / "sort" / source, work / "rtl" / source)
    target = work / "rtl" / file
    text = target.read_text()
    if text.count(original) != 1:
        return f"FAIL {name}: the original text is not found exactly once in {file}"
    target.write_text(text.replace(original, faulty))

    top = "tb_sorter" if bench == "sorter" else "tb_sorter_lane"
    bench_file = ROOT / "tests" / "unit" / ("sorter" if bench == "sorter" else "sorter_lane") / f"{top}.sv"
    sources = [str(work / "rtl" / s) for s in RTL] if bench == "sorter" else \
              [str(work / "rtl" / "sorter_pkg.sv"), str(work / "rtl" / "sorter_lane.sv")]
    build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-O2", "--top-module", top, "-Mdir", str(work / "obj"), "-o", "tb"] + sources + [str(bench_file)]
    if run(build, work / "build.log") != 0:
        return f"FAIL {name}: the faulty copy does not build"

    runs = [[str(work / "obj" / "tb"), f"+case={CASES / case}.txt"] for case in cases] or \
           [[str(work / "obj" / "tb")]]
    for index, command in enumerate(runs):
        log = work / f"run{index}.log"
        code = run(command, log)
        body = log.read_text()
        caught = code != 0 or "%Error" in body or any(
            line.startswith("FAIL ") for line in body.splitlines())
        if caught:
            first = next((line for line in body.splitlines()
                          if line.startswith("FAIL ") or "%Error" in line), f"exit {code}")
            return f"PASS {name}: caught by {' '.join(command[1:]) or bench}: {first.strip()[:110]}"
    return f"FAIL {name}: no run failed"


def main():
    selected = [f for f in FAULTS if len(sys.argv) == 1 or f[0] in sys.argv[1:]]
    results = [plant(*fault) for fault in selected]
    for line in results:
        print(line)
    failed = sum(line.startswith("FAIL") for line in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
