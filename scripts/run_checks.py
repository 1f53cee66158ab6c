#!/usr/bin/env python3
# ============================================================================
# run_checks.py
# Runs the project's check list and totals the results
# ============================================================================
import argparse
import os
import signal
import subprocess
import sys
import threading
import time
import uuid

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def load_checks(path):
    checks = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 4)
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected 'name kind timeout after command', got: {line}")
            name, kind, timeout, after, command = fields
            if kind not in ("must-pass", "known-miss"):
                sys.exit(f"{path}:{number}: unknown kind {kind}")
            if not timeout.isdigit():
                sys.exit(f"{path}:{number}: timeout {timeout} is not a number of seconds")
            waits = [] if after == "-" else after.split(",")
            for name_before in waits:
                if name_before not in [c[0] for c in checks]:
                    sys.exit(f"{path}:{number}: {name} waits for unknown or later check {name_before}")
            checks.append((name, kind, int(timeout), waits, command))
    return checks


def cores():
    try:
        return len(os.sched_getaffinity(0))
    except AttributeError:
        return os.cpu_count() or 1


def load_average():
    return "{:.2f} {:.2f} {:.2f}".format(*os.getloadavg())


# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------
# Each check runs in its own process group, so that a timeout or an interrupt
# ends its simulators too. CPU time is taken from wait4 and holds every
# descendant that its parent waited for.
groups = set()
groups_lock = threading.Lock()


def end_group(group, grace=10.0):
    for sent in (signal.SIGTERM, signal.SIGKILL):
        try:
            os.killpg(group, sent)
        except ProcessLookupError:
            return
        deadline = time.time() + grace
        while time.time() < deadline:
            try:
                os.killpg(group, 0)
            except ProcessLookupError:
                return
            time.sleep(0.2)


def run_one(check, logs, environment):
    name, kind, timeout, waits, command = check
    log_path = os.path.join(logs, name + ".log")
    start = time.time()
    timed_out = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True, env=environment)
        with groups_lock:
            groups.add(process.pid)

        def expire():
            timed_out.set()
            end_group(process.pid)

        timer = threading.Timer(timeout, expire)
        timer.daemon = True
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
        process.returncode = os.waitstatus_to_exitcode(status)
        # Anything the check left behind in its group goes now.
        end_group(process.pid, grace=2.0)
        with groups_lock:
            groups.discard(process.pid)
    code = "timeout" if timed_out.is_set() else process.returncode
    return code, time.time() - start, usage.ru_utime + usage.ru_stime, log_path


def stop_all(signum, frame):
    with groups_lock:
        running = list(groups)
    for group in running:
        end_group(group, grace=2.0)
    sys.exit(128 + signum)


# ----------------------------------------------------------------------------
# Check list
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default=os.path.join(ROOT, "tests", "ci_checks.txt"))
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--logs", default=os.path.join(ROOT, "build", "checks"))
    parser.add_argument("--jobs", type=int, default=None, help="checks at a time, one per core by default")
    args = parser.parse_args()

    checks = load_checks(args.list)
    if args.only:
        checks = [c for c in checks if c[0] in args.only]
        checks = [(n, k, t, [a for a in w if a in args.only], c) for n, k, t, w, c in checks]
    if not checks:
        sys.exit("no checks selected")
    os.makedirs(args.logs, exist_ok=True)
    for check in checks:
        status_path = os.path.join(args.logs, check[0] + ".status")
        if os.path.exists(status_path):
            os.remove(status_path)
    signal.signal(signal.SIGTERM, stop_all)
    signal.signal(signal.SIGINT, stop_all)

    environment = dict(os.environ)
    environment.setdefault("CHECK_CORES", str(cores()))
    environment["CHECK_RUN"] = uuid.uuid4().hex
    if args.jobs is None:
        args.jobs = int(environment["CHECK_CORES"])
    print(f"checks: {len(checks)}, {args.jobs} at a time, {environment['CHECK_CORES']} cores, "
          f"load average {load_average()}", flush=True)

    passed, failed, misses, surprises = 0, [], [], []
    finished = {}
    times = []
    lock = threading.Lock()
    changed = threading.Condition(lock)
    begin = time.time()

    def report(check, code, seconds, cpu, log_path):
        nonlocal passed
        name, kind = check[0], check[1]
        ok = code == 0
        if kind == "must-pass":
            status = "PASS" if ok else "FAIL"
            if ok:
                passed += 1
            else:
                failed.append(name)
        else:
            status = "MISS" if not ok else "UNEXPECTED-PASS"
            (surprises if ok else misses).append(name)
        times.append((name, status, seconds, cpu))
        # The run marker tells a later check of this run which results are its own.
        with open(os.path.join(args.logs, name + ".status"), "w") as handle:
            handle.write(f"{code}\n{environment['CHECK_RUN']}\n")
        print(f"{status:16s} {name:24s} {seconds:7.1f} s  cpu {cpu:7.1f} s  "
              f"(exit {code}, log {os.path.relpath(log_path, ROOT)})", flush=True)
        if status in ("FAIL", "UNEXPECTED-PASS") and os.path.exists(log_path):
            with open(log_path) as log:
                tail = log.readlines()[-25:]
            sys.stdout.write("".join("    | " + line for line in tail))

    def worker(check):
        try:
            code, seconds, cpu, log_path = run_one(check, args.logs, environment)
        except Exception as error:
            code, seconds, cpu, log_path = f"runner error: {error}", 0.0, 0.0, os.path.join(args.logs, check[0] + ".log")
        with changed:
            finished[check[0]] = code
            report(check, code, seconds, cpu, log_path)
            running.discard(check[0])
            changed.notify_all()

    # Checks start in list order, so the longest ones are listed first.
    pending = list(checks)
    running = set()
    with changed:
        while pending or running:
            for check in list(pending):
                if len(running) >= args.jobs:
                    break
                waits = check[3]
                if any(w not in finished for w in waits):
                    continue
                pending.remove(check)
                broken = [w for w in waits if finished[w] != 0]
                if broken:
                    finished[check[0]] = "skipped"
                    report(check, f"not run, {broken[0]} failed", 0.0, 0.0,
                           os.path.join(args.logs, broken[0] + ".log"))
                    continue
                running.add(check[0])
                threading.Thread(target=worker, args=(check,), daemon=True).start()
            if pending or running:
                changed.wait()

    if misses:
        print("Known misses, listed in the README: " + ", ".join(misses))
    if surprises:
        print("Known misses that now pass, update the list: " + ", ".join(surprises))
    wall = time.time() - begin
    cpu_total = sum(t[3] for t in times)
    with open(os.path.join(args.logs, "times.txt"), "w") as handle:
        handle.write(f"# check  status  wall_s  cpu_s, {environment['CHECK_CORES']} cores\n")
        for name, status, seconds, cpu in times:
            handle.write(f"{name:24s} {status:16s} {seconds:8.1f} {cpu:8.1f}\n")
        handle.write(f"{'total':24s} {'':16s} {wall:8.1f} {cpu_total:8.1f}\n")
    print(f"Time: {wall:.0f} s wall, {cpu_total:.0f} s cpu, load average {load_average()}")
    total_failed = len(failed) + len(surprises)
    print(f"Checks: {passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
