#!/usr/bin/env python3
# ============================================================================
# coverage.py
# Line coverage of rtl/ from unit and top-level tests
# ============================================================================
import argparse
import datetime
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Every Verilator build made by a test goes through this wrapper. It adds line
# coverage and replaces the built binary by a script that gives each run its
# own data file, because the tests run binaries side by side from one folder.
SHIM = r"""#!/usr/bin/env bash
set -u
real=__REAL__
build=0
mdir=obj_dir
output=
top=
previous=
for arg in "$@"; do
    case $arg in --binary|--build) build=1 ;; esac
    case $previous in
        -Mdir) mdir=$arg ;;
        -o) output=$arg ;;
        --top-module|--top) top=$arg ;;
    esac
    previous=$arg
done
[[ $build == 1 ]] || exec "$real" "$@"

# Verilator 5.046 with line coverage can place a forked coroutine in another
# function than its sync variable (tb_control), so a failed build is tried
# once more without function splitting.
if ! "$real" "$@" --coverage-line --build-jobs __JOBS__ &&
   ! "$real" "$@" --coverage-line --build-jobs __JOBS__ --output-split-cfuncs 0; then
    echo "$mdir" >> "__DATA__/failed_builds.txt"
    exit 1
fi
[[ -n $output ]] || output=V$top
[[ $output == /* ]] || output=$mdir/$output
if [[ ! -x $output || ( -z $top && $output == "$mdir/V" ) ]]; then
    echo "coverage wrapper: cannot find the built binary ($output)" >&2
    exit 1
fi
mv -f "$output" "$output.instrumented"
name=$(basename "$output")
cat > "$output" <<EOF
#!/usr/bin/env bash
data=\$(mktemp --suffix=.dat "__DATA__/$name.XXXXXXXX")
exec "$(cd "$(dirname "$output")" && pwd)/$name.instrumented" "\$@" +verilator+coverage+file+"\$data"
EOF
chmod +x "$output"
echo "__BUILT__ $output" >> "__DATA__/builds.txt"
"""


def run(command, cwd, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, shell=True, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - start


def builds(data):
    path = os.path.join(data, "builds.txt")
    return sum(1 for _ in open(path)) if os.path.exists(path) else 0


def unit_checks(path):
    checks = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, kind, timeout, after, command = line.split(None, 4)
            if re.search(r"tests/unit/\S+/run\.sh", command):
                checks.append((name, int(timeout), command.strip()))
    return checks


def read_info(path, tree):
    """Highest count per (file, line) for files under rtl/ of the tree."""
    lines = {}
    current = None
    with open(path) as handle:
        for raw in handle:
            raw = raw.strip()
            if raw.startswith("SF:"):
                name = raw[3:]
                if name.startswith(tree + "/"):
                    name = name[len(tree) + 1:]
                current = name if name.startswith("rtl/") else None
            elif raw.startswith("DA:") and current:
                line, count = raw[3:].split(",")[:2]
                key = (current, int(line))
                lines[key] = max(lines.get(key, 0), int(count))
            elif raw == "end_of_record":
                current = None
    return lines


def ranges(numbers):
    text = []
    numbers = sorted(numbers)
    start = previous = None
    for number in numbers:
        if previous is not None and number == previous + 1:
            previous = number
            continue
        if start is not None:
            text.append(str(start) if start == previous else f"{start}-{previous}")
        start = previous = number
    if start is not None:
        text.append(str(start) if start == previous else f"{start}-{previous}")
    return ", ".join(text)


def read_exclusions(path):
    """Lines of the listed functions, all or those with return, with the reason."""
    excluded = {}
    if not os.path.exists(path):
        return excluded
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 3)
            if len(fields) != 4 or fields[2] not in ("return", "all"):
                sys.exit(f"{path}:{number}: expected 'file function return|all reason', got: {line}")
            file, function, scope, reason = fields
            try:
                text = open(os.path.join(ROOT, file)).read().splitlines()
            except OSError:
                sys.exit(f"{path}:{number}: no file {file}")
            first = next((n for n, t in enumerate(text, 1) if re.search(rf"\bfunction\b.*\b{function}\s*\(", t)),
                         None)
            if first is None:
                sys.exit(f"{path}:{number}: no function {function} in {file}")
            last = next(n for n, t in enumerate(text, 1) if n > first and re.search(r"\bendfunction\b", t))
            for line_number in range(first, last + 1):
                if scope == "all" or re.search(r"\breturn\b", text[line_number - 1]):
                    excluded[(file, line_number)] = reason
    return excluded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "coverage"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--report", default=None, help="markdown report, default <build>/report.md")
    parser.add_argument("--exclusions", default=os.path.join(ROOT, "scripts", "coverage_exclusions.txt"))
    parser.add_argument("--skip-top", action="store_true", help="unit tests only, for a quick look")
    parser.add_argument("--only", nargs="*", default=None, help="unit checks to run, by name")
    parser.add_argument("--timeout-scale", type=float, default=1.0,
                        help="multiplies the CI time-outs of the unit checks, for a loaded host")
    parser.add_argument("--report-only", action="store_true", help="merge the data of the last run again")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    tree = os.path.join(build, "tree")
    data = os.path.join(build, "data")
    logs = os.path.join(build, "logs")
    report_path = args.report or os.path.join(build, "report.md")
    failures = []
    runs = []

    if not args.report_only:
        real = shutil.which("verilator")
        if not real or not shutil.which("verilator_coverage"):
            sys.exit("coverage: verilator or verilator_coverage not found")

        # Tree copy
        # The tests write into their checkout's build folder, so they run in a
        # copy whose build folder holds only instrumented binaries.
        for folder in (tree, data, logs, os.path.join(build, "bin"), os.path.join(build, "work")):
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
        files = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                               cwd=ROOT, check=True, capture_output=True).stdout.decode().split("\0")
        for name in filter(None, files):
            source = os.path.join(ROOT, name)
            if name == "build" or not os.path.isfile(source):
                continue
            os.makedirs(os.path.dirname(os.path.join(tree, name)), exist_ok=True)
            shutil.copy2(source, os.path.join(tree, name))
        os.symlink(os.path.join(build, "work"), os.path.join(tree, "build"))

        shim = os.path.join(build, "bin", "verilator")
        with open(shim, "w") as handle:
            handle.write(SHIM.replace("__REAL__", real).replace("__DATA__", data)
                         .replace("__JOBS__", str(args.jobs)).replace("__BUILT__", "built"))
        os.chmod(shim, 0o755)
        os.environ["PATH"] = os.path.dirname(shim) + os.pathsep + os.environ["PATH"]
        os.environ.pop("BUILD", None)

        # Unit testbenches
        for name, timeout, command in unit_checks(os.path.join(tree, "tests", "ci_checks.txt")):
            if args.only is not None and name not in args.only:
                continue
            before = len(glob.glob(os.path.join(data, "*.dat")))
            built = builds(data)
            code, seconds = run(command, tree, os.path.join(logs, name + ".log"), timeout * args.timeout_scale)
            produced = len(glob.glob(os.path.join(data, "*.dat"))) - before
            runs.append((name, code, seconds, builds(data) - built, produced))
            print(f"{name:24s} exit {code}, {seconds:6.0f} s, {produced} data files", flush=True)

        # Top-level short cases
        if not args.skip_top:
            before = len(glob.glob(os.path.join(data, "*.dat")))
            built = builds(data)
            command = f"tests/run_top.sh --list ci --jobs {args.jobs}"
            code, seconds = run(command, tree, os.path.join(logs, "top-cases.log"), 4 * 3600)
            produced = len(glob.glob(os.path.join(data, "*.dat"))) - before
            runs.append(("top-cases", code, seconds, builds(data) - built, produced))
            print(f"{'top-cases':24s} exit {code}, {seconds:6.0f} s, {produced} data files", flush=True)

        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True).stdout.strip() or "unknown"
        if subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "rtl", "tests", "tb", "sim"],
                          cwd=ROOT, capture_output=True, text=True).stdout.strip():
            commit += " with local changes"
        with open(os.path.join(build, "commit.txt"), "w") as handle:
            handle.write(commit + "\n")
        with open(os.path.join(build, "runs.txt"), "w") as handle:
            for name, code, seconds, built, produced in runs:
                handle.write(f"{name} {code} {seconds:.0f} {built} {produced}\n")
    else:
        with open(os.path.join(build, "runs.txt")) as handle:
            for line in handle:
                name, code, seconds, built, produced = line.split()
                runs.append((name, code if code == "timeout" else int(code), float(seconds), int(built),
                             int(produced)))

    failed_builds = os.path.join(data, "failed_builds.txt")
    if os.path.exists(failed_builds):
        for line in open(failed_builds):
            failures.append(f"coverage build failed in {line.strip()}")

    # A run whose testbenches were built but wrote nothing did not run
    for name, code, seconds, built, produced in runs:
        if built and not produced:
            failures.append(f"{name} built {built} testbenches but wrote no coverage data (exit {code}), "
                            f"see {logs}/{name}.log")

    # Merge
    dat_files = sorted(glob.glob(os.path.join(data, "*.dat")))
    if not dat_files:
        sys.exit("coverage: FAIL no coverage data was written")
    merged = os.path.join(build, "merged.dat")
    info = os.path.join(build, "merged.info")
    subprocess.run(["verilator_coverage", "--write", merged] + dat_files, check=True,
                   stdout=subprocess.DEVNULL)
    subprocess.run(["verilator_coverage", "--write-info", info, merged], check=True, stdout=subprocess.DEVNULL)

    # Top-level testbench alone, for comparison
    top_files = [f for f in dat_files if os.path.basename(f).startswith("Vreadout_tb.")]
    top_counts = {}
    if top_files:
        subprocess.run(["verilator_coverage", "--write-info", os.path.join(build, "top.info")] + top_files,
                       check=True, stdout=subprocess.DEVNULL)
        top_counts = read_info(os.path.join(build, "top.info"), tree)

    # Per-file totals
    counts = read_info(info, tree)
    excluded = read_exclusions(args.exclusions)
    rtl_files = sorted(os.path.relpath(p, ROOT) for p in glob.glob(os.path.join(ROOT, "rtl", "*", "*.sv")))
    table = []
    total_found = total_hit = total_top_hit = 0
    for name in rtl_files:
        points = {line: count for (file, line), count in counts.items() if file == name}
        missed = [line for line, count in points.items() if count == 0 and (name, line) not in excluded]
        skipped = [line for line, count in points.items() if count == 0 and (name, line) in excluded]
        found = len(points) - len(skipped)
        hit = found - len(missed)
        if not points:
            # Verilator instruments procedural blocks only, so instances,
            # continuous assignments and package functions carry no points.
            text = open(os.path.join(ROOT, name)).read()
            if not re.search(r"\b(always|always_ff|always_comb|always_latch|initial|final)\b", text):
                table.append((name, 0, 0, None, "", 0, None))
                continue
            failures.append(f"{name} has procedural blocks but no coverage points, so no test built it")
        total_found += found
        total_hit += hit
        top_hit = sum(1 for line, count in points.items()
                      if (name, line) not in excluded and top_counts.get((name, line), 0) > 0)
        total_top_hit += top_hit
        table.append((name, found, hit, 100.0 * hit / found if found else 0.0, ranges(missed), len(skipped),
                      100.0 * top_hit / found if found else 0.0))
    total = 100.0 * total_hit / total_found if total_found else 0.0
    if total < args.minimum:
        failures.append(f"total line coverage {total:.1f} % is below {args.minimum:g} %")

    # Report
    commit = open(os.path.join(build, "commit.txt")).read().strip()
    out = []
    out.append("# Line Coverage of rtl/")
    out.append("")
    out.append(f"Generated by `python3 scripts/coverage.py` (`make coverage`) from the runs at commit {commit}, "
               f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC. Do not edit by hand.")
    out.append("")
    out.append(f"Total: {total_hit} of {total_found} lines, {total:.1f} % against {args.minimum:g} %. "
               f"The top-level testbench alone reaches {total_top_hit} lines, "
               f"{100.0 * total_top_hit / total_found if total_found else 0.0:.1f} %.")
    out.append("")
    out.append("The runs that wrote the data are given in the following table.")
    out.append("")
    out.append("| Run | Exit | Time (s) | Verilator builds | Data files |")
    out.append("|-----|------|----------|------------------|------------|")
    for name, code, seconds, built, produced in runs:
        out.append(f"| {name} | {code} | {seconds:.0f} | {built} | {produced} |")
    out.append("")
    out.append("Lines are counted as `verilator_coverage --write-info` reports them (`DA` records), "
               "a line being covered when any instance in any run reached it. Verilator places line "
               "points in procedural blocks only, so instances, continuous assignments and package "
               "functions are not counted, and a file made of them alone has no line points.")
    out.append("The per-file figures are given in the following table.")
    out.append("")
    out.append("| File | Lines | Covered | % | Below 90 % | Excluded | % by top cases alone |")
    out.append("|------|-------|---------|---|------------|----------|----------------------|")
    for name, found, hit, percent, missed, skipped, top in table:
        if percent is None:
            kind = "package" if name.endswith("pkg.sv") else "structural"
            out.append(f"| {name} | 0 | 0 | no line points ({kind}) | | | |")
            continue
        below = "yes" if percent < args.minimum else ""
        out.append(f"| {name} | {found} | {hit} | {percent:.1f} | {below} | {skipped or ''} | {top:.1f} |")
    out.append("")
    out.append("Lines never reached, by file:")
    out.append("")
    for name, found, hit, percent, missed, skipped, top in sorted(table, key=lambda row: (row[3] or 101)):
        if missed:
            out.append(f"- {name}: {missed}")
    if failures:
        out.append("")
        out.append("Failures:")
        out.append("")
        for failure in failures:
            out.append(f"- {failure}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(out) + "\n")

    print(f"report {report_path}")
    for name, found, hit, percent, missed, skipped, top in table:
        if percent is not None:
            print(f"{name:36s} {hit:5d} / {found:5d}  {percent:5.1f} %   top alone {top:5.1f} %")
    print(f"{'total':36s} {total_hit:5d} / {total_found:5d}  {total:5.1f} %   top alone "
          f"{100.0 * total_top_hit / total_found if total_found else 0.0:5.1f} %")
    for failure in failures:
        print(f"FAIL {failure}")
    print("coverage: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
