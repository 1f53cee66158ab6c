#!/usr/bin/env python3
# ============================================================================
# run.py
# Whole-image Icarus runs with unknown-output check
# ============================================================================
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL_DIRS = ["common", "io", "receive", "sort", "transmit", "control", "top"]
TB = ["tb_pkg.sv", "tb_link_serializer.sv", "tb_rc_driver.sv", "tb_spi_master.sv", "tb_output_decoder.sv",
      "readout_tb.sv"]
DOMAINS = ["ref", "rx_l", "rx_r", "sort", "tx"]

# Each output port is judged from the end of the power-up reset of the
# domain that drives it. A new output must be added here.
PORT_DOMAIN = {"out_tx": "tx", "spi_miso": "ref"}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each is a (file, text, replacement) list applied to a copy of rtl/, with the
# case that runs it, a run limit in us (0 for the whole case) and the check
# that must catch it: "unknown" (an X or Z output sample or SPI bit) or
# "model" (the comparison with the reference model).
FRAMER_MODE_POWER_UP_ONLY = [
    ("transmit/output_framer.sv",
     "    if (rst) begin\n      mode           <= RELEASE;\n",
     "    if (rst) begin\n"),
    ("transmit/output_framer.sv",
     "      mode  <= mode_next;\n",
     ""),
    ("transmit/output_framer.sv",
     "  assign drop_in_frame = drop_deadline || (drop_epoch && frame == OPEN);\n",
     "  assign drop_in_frame = drop_deadline || (drop_epoch && frame == OPEN);\n\n"
     "  always_ff @(posedge clk or posedge por)\n"
     "    if (por) mode <= RELEASE;\n"
     "    else     mode <= mode_next;\n"),
]

PLANTS = {
    "disparity_no_reset": {
        "edits": [
            ("common/encoder_8b10b.sv",
             "      invalid_k         <= 1'b0;\n      running_disparity <= 1'b0;\n",
             "      invalid_k         <= 1'b0;\n"),
        ],
        "case": "bucket_one_link", "limit_us": 40, "caught_by": "unknown",
    },
    "miso_unknown_in_header": {
        "edits": [
            ("control/spi_slave.sv",
             "            end else begin\n                spi_miso  <= 1'b0;\n",
             "            end else begin\n                spi_miso  <= 1'bx;\n"),
        ],
        "case": "bucket_one_link", "limit_us": 40, "caught_by": "unknown",
    },
    # The framer mode never shows as X on out_tx. Icarus takes the else branch
    # of an if on X and the default branch of a case, so the framer sends idle
    # symbols and pops nothing, and only the missing frames give it away.
    "framer_mode_no_reset": {
        "edits": [
            ("transmit/output_framer.sv",
             "    if (rst) begin\n      mode           <= RELEASE;\n",
             "    if (rst) begin\n"),
        ],
        "case": "reset_tx", "limit_us": 0, "caught_by": "model",
    },
    "target_tag_no_reset": {
        "edits": [
            ("control/bus_target.sv",
             "            taken_tag        <= '0;\n            finished_tag     <= '0;\n",
             ""),
        ],
        "case": "reset_sort", "limit_us": 40, "caught_by": "unknown",
    },
    # The mode stays in RUN through a tx reset, so the framer skips the 16
    # idle slots after the release. Only a header that is ready before those
    # slots end shows it, as in reset_tx_gap. In reset_tx the next start
    # marker comes later.
    "framer_mode_power_up_only": {
        "edits": FRAMER_MODE_POWER_UP_ONLY,
        "case": "reset_tx", "limit_us": 0, "caught_by": "model",
    },
    "framer_mode_power_up_only_gap": {
        "edits": FRAMER_MODE_POWER_UP_ONLY,
        "case": "reset_tx_gap", "limit_us": 0, "caught_by": "model",
    },
}


def fail(message):
    print(f"FAIL four-state: {message}")
    sys.exit(1)


def sources(rtl):
    files = []
    for directory in RTL_DIRS:
        files += sorted(os.path.join(rtl, directory, f) for f in os.listdir(os.path.join(rtl, directory))
                        if f.endswith("pkg.sv"))
    for directory in RTL_DIRS:
        files += sorted(os.path.join(rtl, directory, f) for f in os.listdir(os.path.join(rtl, directory))
                        if f.endswith(".sv") and not f.endswith("pkg.sv"))
    return files


def output_ports(top_file):
    text = open(top_file).read()
    header = re.search(r"module\s+readout_top\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        fail(f"no port list of readout_top in {top_file}")
    ports = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]+\])?\s*(\w+)", line)
        if not match:
            fail(f"cannot parse the port line '{line}' of readout_top")
        if match.group(1) != "input":
            ports.append(match.group(2))
    for port in ports:
        if port not in PORT_DOMAIN:
            fail(f"output {port} of readout_top has no domain in PORT_DOMAIN")
    for name in DOMAINS:
        if not re.search(rf"\brst_{name}\b", text):
            fail(f"readout_top has no domain reset rst_{name}, update DOMAINS")
    return ports


# ----------------------------------------------------------------------------
# Monitor
# ----------------------------------------------------------------------------
# Lines of the log that the verdict reads:
#   four-state armed <port> <ps>
#   four-state reset <domain> <level> <ps> <samples> <unknown>
#   four-state frame <start ps> <end ps> <judged> <sck rises> <unknown bits>
#   four-state summary <samples> <unknown>
def monitor(ports):
    dut = "readout_tb.dut"
    lines = [
        "`timescale 1ps/1ps",
        "module four_state_monitor;",
        "  longint samples = 0;",
        "  longint unknown = 0;",
        "",
    ]

    # power-up release of each domain
    for domain in DOMAINS:
        lines += [
            f"  bit up_{domain} = 0;",
            "",
            f"  always @({dut}.rst_{domain})",
            f"    if (!up_{domain} && {dut}.rst_{domain} === 1'b0) begin",
            f"      up_{domain} = 1;",
            f"      $display(\"four-state reset {domain} 0 %0d %0d %0d\", $time, samples, unknown);",
            f"    end else if (up_{domain})",
            f"      $display(\"four-state reset {domain} %b %0d %0d %0d\", {dut}.rst_{domain}, $time, samples,"
            " unknown);",
            "",
        ]

    # output samples
    for port in ports:
        domain = PORT_DOMAIN[port]
        lines += [
            f"  bit armed_{port} = 0;",
            "",
            f"  task automatic check_{port}(input string where);",
            f"    if (!armed_{port}) return;",
            "    samples++;",
            f"    if ($isunknown({dut}.{port})) begin",
            "      unknown++;",
            "      if (unknown <= 20)",
            f"        $display(\"four-state: %0t ps {port} = %b (%s)\", $time, {dut}.{port}, where);",
            "    end",
            "  endtask",
            "",
            "  always @(posedge readout_tb.ref_clk) begin",
            f"    if (!armed_{port} && up_{domain}) begin",
            f"      armed_{port} = 1;",
            f"      $display(\"four-state armed {port} %0d\", $time);",
            "    end",
            f"    check_{port}(\"ref_clk sample\");",
            "  end",
            "",
            f"  always @({dut}.{port}) check_{port}(\"output change\");",
            "",
        ]

    # SPI frames, taken as the master takes MISO
    lines += [
        "  bit     frame_open = 0;",
        "  bit     frame_judged;",
        "  longint frame_start;",
        "  int     frame_bits;",
        "  int     frame_unknown;",
        "",
        "  always @(negedge readout_tb.spi_cs_n) begin",
        "    frame_open    = 1;",
        "    frame_start   = $time;",
        "    frame_judged  = armed_spi_miso;",
        "    frame_bits    = 0;",
        "    frame_unknown = 0;",
        "  end",
        "",
        "  always @(posedge readout_tb.spi_sck)",
        "    if (frame_open) begin",
        "      frame_bits++;",
        f"      if ($isunknown({dut}.spi_miso)) frame_unknown++;",
        "    end",
        "",
        "  always @(posedge readout_tb.spi_cs_n)",
        "    if (frame_open) begin",
        "      frame_open = 0;",
        "      $display(\"four-state frame %0d %0d %0d %0d %0d\", frame_start, $time, frame_judged, frame_bits,",
        "               frame_unknown);",
        "    end",
        "",
        "  always #10_000_000 begin",
        "    $display(\"four-state: at %0t ps, %0d samples, %0d unknown\", $time, samples, unknown);",
        "    $fflush;",
        "  end",
        "",
        "  final",
        "    $display(\"four-state summary %0d %0d\", samples, unknown);",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def build_image(work, rtl, plant):
    os.makedirs(work, exist_ok=True)
    if plant:
        shutil.rmtree(os.path.join(work, "rtl"), ignore_errors=True)
        shutil.copytree(rtl, os.path.join(work, "rtl"))
        rtl = os.path.join(work, "rtl")
        for file, text, replacement in PLANTS[plant]["edits"]:
            path = os.path.join(rtl, file)
            content = open(path).read()
            if content.count(text) != 1:
                fail(f"plant {plant} does not apply to {file}")
            open(path, "w").write(content.replace(text, replacement))

    ports = output_ports(os.path.join(rtl, "top", "readout_top.sv"))
    with open(os.path.join(work, "four_state_monitor.sv"), "w") as handle:
        handle.write(monitor(ports))
    prims = sorted(os.path.join(ROOT, "sim", "prims", f) for f in os.listdir(os.path.join(ROOT, "sim", "prims"))
                   if f.endswith(".sv"))
    # SYNTHESIS drops the assertion blocks, which the Verilator runs check and
    # which use selects that Icarus cannot elaborate.
    image = os.path.join(work, "image.vvp")
    build = ["iverilog", "-g2012", "-DSYNTHESIS", "-o", image, "-s", "readout_tb", "-s", "four_state_monitor"] + \
        prims + sources(rtl) + [os.path.join(ROOT, "tb", f) for f in TB] + \
        [os.path.join(work, "four_state_monitor.sv")]
    log_path = os.path.join(work, "icarus_build.log")
    with open(log_path, "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            errors = [line for line in open(log_path) if "error" in line or "sorry" in line]
            sites = sorted({re.match(r"\S+?:\d+", line).group(0) for line in errors if re.match(r"\S+?:\d+", line)})
            print("\n".join(f"    {site}" for site in sites[:20]))
            fail(f"Icarus cannot build the image ({len(errors)} error or sorry lines at {len(sites)} sites), "
                 f"see {log_path}")
    return image, ports


# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------
def soft_resets(case):
    """Soft reset windows of the case, in ns after the zero edge."""
    sys.path.insert(0, os.path.join(ROOT, "model"))
    from readout_model import scenario as scenario_module
    from readout_model.model import Model
    model = Model(scenario_module.load(case))
    return {domain: [w for w in windows if w.cause == "soft"] for domain, windows in model.resets.items()}


def run_case(case, image, ports, work, limit_us, timeout):
    name = os.path.splitext(os.path.basename(case))[0]
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    stimulus = os.path.join(work, "stimulus")
    result = {"name": name, "problems": [], "lines": []}
    if subprocess.run([sys.executable, "-m", "readout_model", "stimulus", case, stimulus], env=env,
                      stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode != 0:
        result["problems"].append("stimulus generation failed")
        return result

    # simulation
    record = os.path.join(work, "record.txt")
    log_path = os.path.join(work, "simulation.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(["vvp", "-n", image, f"+stimulus={stimulus}", f"+record={record}",
                                   f"+limit_ps={limit_us * 1000000}"],
                                  stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    result["seconds"] = time.time() - start
    return judge(case, ports, work, code, result)


def judge(case, ports, work, code, result):
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    record = os.path.join(work, "record.txt")
    log_path = os.path.join(work, "simulation.log")
    text = open(log_path).read()

    # comparison with the model
    compare = subprocess.run([sys.executable, "-m", "readout_model", "compare", case, record], env=env,
                             capture_output=True, text=True)
    with open(os.path.join(work, "compare.log"), "w") as handle:
        handle.write(compare.stdout + compare.stderr)
    summary = re.findall(r"^\d+ passed, \d+ failed.*$", compare.stdout, re.M)
    failed_checks = re.findall(r"^FAIL (\S+?):", compare.stdout, re.M)
    result["compare"] = summary[-1] if summary else "no summary"
    result["compare_failed"] = failed_checks

    # monitor lines
    zero = re.search(r"^ZERO (\d+)", open(record).read(), re.M) if os.path.exists(record) else None
    zero_ps = int(zero.group(1)) if zero else None
    armed = {m.group(1): int(m.group(2)) for m in re.finditer(r"^four-state armed (\w+) (\d+)$", text, re.M)}
    events = [(m.group(1), m.group(2), int(m.group(3)), int(m.group(4)), int(m.group(5)))
              for m in re.finditer(r"^four-state reset (\w+) (\S+) (\d+) (\d+) (\d+)$", text, re.M)]
    frames = [tuple(int(v) for v in m.groups())
              for m in re.finditer(r"^four-state frame (\d+) (\d+) (\d+) (\d+) (\d+)$", text, re.M)]
    final = re.search(r"^four-state summary (\d+) (\d+)$", text, re.M)
    result["armed"] = armed
    result["samples"] = int(final.group(1)) if final else 0
    result["unknown"] = int(final.group(2)) if final else 0
    judged = [f for f in frames if f[2]]
    result["frames_judged"] = len(judged)
    result["frames_before"] = len(frames) - len(judged)
    result["frames_unknown"] = sum(1 for f in judged if f[4])
    result["lines"] += [line for line in text.splitlines()
                        if line.startswith("four-state: ") and "samples," not in line][:20]

    # soft resets seen against those of the case, each judged up to the next
    # assertion of any domain reset
    def at_us(ps):
        return f"{(ps - zero_ps) / 1e6:.2f} us" if zero_ps is not None else f"{ps} ps"

    expected = soft_resets(case)
    powered = set()
    releases = []
    assertions = []
    for domain, level, at, samples, unknown in events:
        if domain not in powered:
            powered.add(domain)
        elif level == "1":
            assertions.append((at, samples, unknown))
        else:
            releases.append((at, domain, samples, unknown))
    notes = [(at, f"rst_{domain} asserted at {at_us(at)}") for domain, level, at, _, _ in events
             if level == "1" and domain in powered]
    for at, domain, samples, unknown in releases:
        until = min((a for a in assertions if a[0] > at), default=(None, result["samples"], result["unknown"]))
        after = [f for f in judged if f[0] >= at and (until[0] is None or f[0] < until[0])]
        notes.append((at, f"rst_{domain} released at {at_us(at)}, then {until[1] - samples} samples and "
                          f"{len(after)} SPI frames judged up to the next reset, {until[2] - unknown} and "
                          f"{sum(1 for f in after if f[4])} unknown"))
        if not after:
            result["problems"].append(f"no SPI frame judged after the release of rst_{domain} at {at_us(at)}")
    result["lines"] += [text for _, text in sorted(notes)]
    for domain, windows in expected.items():
        seen = sum(1 for r in releases if r[1] == domain and zero_ps is not None and r[0] > zero_ps)
        if domain != "ref" and seen < len(windows):
            result["problems"].append(f"{len(windows)} soft resets of {domain} after the zero, {seen} released")
    if zero_ps is None:
        result["problems"].append("no zero edge in the record")

    # verdict
    if code != 0:
        result["problems"].append(f"vvp exit {code}")
    if "readout_tb: done at" not in text:
        result["problems"].append("the run did not reach the end of the case")
    if "run limit reached" in text:
        result["problems"].append("the run limit was reached")
    if not final:
        result["problems"].append("no monitor summary")
    for port in ports:
        if port not in armed:
            result["problems"].append(f"{port} never armed, its domain never left reset")
    if final and result["samples"] == 0:
        result["problems"].append("the outputs were never sampled")
    if result["unknown"]:
        result["problems"].append(f"{result['unknown']} unknown output values after reset")
    if result["frames_judged"] == 0:
        result["problems"].append("no SPI frame judged")
    if result["frames_unknown"]:
        result["problems"].append(f"{result['frames_unknown']} SPI frames with unknown MISO bits")
    if compare.returncode != 0:
        result["problems"].append(f"model comparison {result['compare']} ({', '.join(failed_checks)})")
    return result


def report(result, label, verdict=""):
    print(f"case {label}: {result.get('seconds', 0):.0f} s")
    for line in result["lines"]:
        print("    " + line)
    armed = ", ".join(f"{port} at {at} ps" for port, at in sorted(result["armed"].items()))
    print(f"    armed: {armed or 'never'}")
    print(f"    {result['samples']} samples, {result['unknown']} unknown; {result['frames_judged']} SPI frames judged, "
          f"{result['frames_unknown']} with unknown bits, {result['frames_before']} started before arming")
    print(f"    comparison with the model: {result['compare']}")
    if result["problems"]:
        print(f"{verdict}FAIL four-state {label}: " + ", ".join(result["problems"]))
    else:
        print(f"{verdict}PASS four-state {label}: {result['samples']} samples and {result['frames_judged']} SPI "
              f"frames after reset, none unknown, model comparison passed")


def case_path(case):
    path = case if os.path.exists(case) else os.path.join(ROOT, "tests", "cases", "top", case + ".yaml")
    if not os.path.exists(path):
        fail(f"no case {case}")
    return os.path.abspath(path)


# ----------------------------------------------------------------------------
# Self-test: every planted fault must fail its run on the named check
# ----------------------------------------------------------------------------
def self_test(args, build_root):
    def one(plant):
        spec = PLANTS[plant]
        work = os.path.join(build_root, "plant." + plant)
        image, ports = build_image(work, os.path.abspath(args.rtl), plant)
        limit = spec["limit_us"] or args.limit_us
        result = run_case(case_path(spec["case"]), image, ports, os.path.join(work, spec["case"]), limit,
                          args.timeout)
        return plant, result

    plants = args.plants or sorted(PLANTS)
    missed = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for plant, result in pool.map(one, plants):
            spec = PLANTS[plant]
            report(result, f"{spec['case']} with plant {plant}", "    run: ")
            caught = {"unknown": bool(result["unknown"] or result["frames_unknown"]),
                      "model": any(name not in ("record.complete",) for name in result["compare_failed"])
                      and "the run limit was reached" not in result["problems"]}
            if caught[spec["caught_by"]]:
                print(f"PASS plant.{plant}: caught by the {spec['caught_by']} check")
            else:
                print(f"FAIL plant.{plant}: not caught by the {spec['caught_by']} check")
                missed.append(plant)
    print(f"four-state self-test: {len(plants) - len(missed)} of {len(plants)} planted faults caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="top-level cases, names or .yaml files")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="run on a copy of rtl/ with a planted fault")
    parser.add_argument("--self-test", action="store_true", help="run the planted faults, each must be caught")
    parser.add_argument("--plants", nargs="*", choices=sorted(PLANTS), help="planted faults of the self-test")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="design folder, rtl/ by default")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("FOUR_STATE_JOBS", "4")))
    parser.add_argument("--limit-us", type=int, default=3000)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--build", default=os.path.join(os.environ.get("BUILD", os.path.join(ROOT, "build")),
                                                       "four_state"))
    args = parser.parse_args()
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    build_root = os.path.abspath(args.build)
    if args.self_test:
        return self_test(args, build_root)
    if not args.cases:
        fail("no case given")

    cases = [case_path(case) for case in args.cases]
    work = os.path.join(build_root, "plant." + args.plant if args.plant else "image")
    image, ports = build_image(work, os.path.abspath(args.rtl), args.plant)
    start = time.time()

    def one(case):
        name = os.path.splitext(os.path.basename(case))[0]
        return run_case(case, image, ports, os.path.join(work, name), args.limit_us, args.timeout)

    failed = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for result in pool.map(one, cases):
            label = result["name"] + (f" with plant {args.plant}" if args.plant else "")
            report(result, label)
            if result["problems"]:
                failed.append(result["name"])
    wall = time.time() - start
    print(f"four-state: {len(cases)} cases, {len(cases) - len(failed)} passed, {len(failed)} failed, "
          f"{wall:.0f} s wall with {args.jobs} jobs")
    if failed:
        fail(", ".join(failed))
    print(f"PASS four-state: {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
