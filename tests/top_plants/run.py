#!/usr/bin/env python3
# ============================================================================
# run.py
# Planted faults that a top-level case must catch
# ============================================================================
import argparse
import concurrent.futures
import importlib.util
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def four_state_edits(name):
    spec = importlib.util.spec_from_file_location("four_state_run", os.path.join(ROOT, "tests", "four_state", "run.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return [("rtl/" + path, old, new) for path, old, new in getattr(module, name)]


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each is a (file, text, replacement) list applied to a copy of the checkout,
# with the case that runs it and the comparison check that must fail. The
# copy is built and run by tests/run_top.sh like the checkout itself.
PLANTS = {
    # The framer drops every hit 40 ticks before its deadline and sends
    # younger ones in its place.
    "deadline_early": {
        "edits": [("rtl/transmit/output_framer.sv",
                   "- 11'(DEADLINE_TICKS - 1) +", "- 11'(DEADLINE_TICKS - 41) +")],
        "case": "burst_one_lane", "caught_by": "hits.deadline_drops",
    },
    # The framer mode is cleared by power-up only, so a header follows a tx
    # release without the 16 idle slots.
    "framer_mode_power_up_only": {
        "edits": four_state_edits("FRAMER_MODE_POWER_UP_ONLY"),
        "case": "reset_tx_gap", "caught_by": "output.release_gap",
    },
}


def copy_checkout(tree):
    listed = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split("\n")
    shutil.rmtree(tree, ignore_errors=True)
    for path in listed:
        source = os.path.join(ROOT, path)
        if not path or not os.path.isfile(source):
            continue
        os.makedirs(os.path.dirname(os.path.join(tree, path)), exist_ok=True)
        shutil.copy2(source, os.path.join(tree, path))


def plant(name, build):
    spec = PLANTS[name]
    work = os.path.join(build, name)
    tree = os.path.join(work, "tree")
    copy_checkout(tree)
    for path, old, new in spec["edits"]:
        target = os.path.join(tree, path)
        text = open(target).read()
        if text.count(old) != 1:
            return name, [f"the edit of {path} matches {text.count(old)} times, not once"], ""
        open(target, "w").write(text.replace(old, new))
    environment = dict(os.environ, BUILD=os.path.join(work, "build"))
    environment.setdefault("CHECK_CORES", "4")
    result = subprocess.run(["tests/run_top.sh", spec["case"]], cwd=tree, env=environment,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    open(os.path.join(work, "run.log"), "w").write(output)
    failed = re.findall(r"^FAIL ([\w.]+)", output, re.M)
    problems = []
    if not re.search(r"^PASS record.complete", output, re.M):
        problems.append("the case did not reach its end")
    if spec["caught_by"] not in failed:
        problems.append(f"{spec['caught_by']} passed")
    detail = next((line for line in output.splitlines() if line.startswith(f"FAIL {spec['caught_by']}")), "")
    return name, problems, detail[:300] + (f" (also failed: {', '.join(sorted(set(failed) - {spec['caught_by']}))})"
                                           if set(failed) - {spec["caught_by"]} else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plants", nargs="*", help="planted faults, all by default")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build", default=os.path.join(os.environ.get("BUILD", os.path.join(ROOT, "build")),
                                                       "top_plants"))
    args = parser.parse_args()
    names = args.plants or sorted(PLANTS)
    unknown = [name for name in names if name not in PLANTS]
    if unknown:
        sys.exit(f"top_plants: no planted fault {', '.join(unknown)}")
    build = os.path.abspath(args.build)
    missed = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, problems, detail in pool.map(lambda n: plant(n, build), names):
            spec = PLANTS[name]
            if problems:
                print(f"FAIL plant.{name}: {spec['case']} not caught, " + ", ".join(problems))
                missed.append(name)
            else:
                print(f"PASS plant.{name}: {spec['case']} caught by {spec['caught_by']}")
                print(f"    {detail}")
    print(f"top-level planted faults: {len(names) - len(missed)} of {len(names)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
