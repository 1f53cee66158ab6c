#!/usr/bin/env python3
# ============================================================================
# run.py
# Whole-image Icarus run with unknown-output check
# ============================================================================
import argparse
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
DOMAIN_RESETS = ["rst_ref", "rst_rx_l", "rst_rx_r", "rst_sort", "rst_tx"]

# Planted faults, each a (file, text, replacement) list applied to a copy of
# rtl/. The check must fail on every one of them.
PLANTS = {
    "disparity_no_reset": [
        ("common/encoder_8b10b.sv",
         "      invalid_k         <= 1'b0;\n      running_disparity <= 1'b0;\n",
         "      invalid_k         <= 1'b0;\n"),
    ],
    "miso_unknown_in_header": [
        ("control/spi_slave.sv",
         "            end else begin\n                spi_miso  <= 1'b0;\n",
         "            end else begin\n                spi_miso  <= 1'bx;\n"),
    ],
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
    header = re.search(r"module\s+readout_top\s*\((.*?)\);", text, re.S)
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
    for name in DOMAIN_RESETS:
        if not re.search(rf"\b{name}\b", text):
            fail(f"readout_top has no domain reset {name}, update DOMAIN_RESETS")
    return ports


def monitor(ports):
    released = " && ".join(f"readout_tb.dut.{name} === 1'b0" for name in DOMAIN_RESETS)
    lines = [
        "`timescale 1ps/1ps",
        "module four_state_monitor;",
        "  bit     armed = 0;",
        "  longint armed_at = 0;",
        "  longint samples = 0;",
        "  longint unknown = 0;",
        "",
        "  task automatic check(input string where);",
        "    samples++;",
    ]
    for port in ports:
        lines += [
            f"    if ($isunknown(readout_tb.dut.{port})) begin",
            "      unknown++;",
            "      if (unknown <= 20)",
            f"        $display(\"four-state: %0t ps {port} = %b (%s)\", $time, readout_tb.dut.{port}, where);",
            "    end",
        ]
    lines += [
        "  endtask",
        "",
        "  always @(posedge readout_tb.ref_clk)",
        f"    if (!armed && {released}) begin",
        "      armed    = 1;",
        "      armed_at = $time;",
        "      $display(\"four-state: every domain reset released at %0t ps\", $time);",
        "    end else if (armed)",
        "      check(\"ref_clk sample\");",
        "",
        f"  always @({' or '.join(f'readout_tb.dut.{port}' for port in ports)})",
        "    if (armed) check(\"output change\");",
        "",
        "  always #10_000_000 begin",
        "    $display(\"four-state: at %0t ps, %0d samples, %0d unknown\", $time, samples, unknown);",
        "    $fflush;",
        "  end",
        "",
        "  final",
        f"    $display(\"four-state summary: ports {' '.join(ports)}, armed %0d at %0t ps, %0d samples, %0d unknown\",",
        "             armed, armed_at, samples, unknown);",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="run on a copy of rtl/ with a planted fault")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="design folder, rtl/ by default")
    parser.add_argument("--limit-us", type=int, default=3000)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--build", default=os.path.join(os.environ.get("BUILD", os.path.join(ROOT, "build")),
                                                       "four_state"))
    args = parser.parse_args()
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not found")

    case = args.case if os.path.exists(args.case) else os.path.join(ROOT, "tests", "cases", "top",
                                                                    args.case + ".yaml")
    if not os.path.exists(case):
        fail(f"no case {args.case}")
    name = os.path.splitext(os.path.basename(case))[0]
    work = os.path.join(os.path.abspath(args.build), name + ("." + args.plant if args.plant else ""))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Design copy for a planted fault
    rtl = os.path.abspath(args.rtl)
    if args.plant:
        shutil.copytree(rtl, os.path.join(work, "rtl"))
        rtl = os.path.join(work, "rtl")
        for file, text, replacement in PLANTS[args.plant]:
            path = os.path.join(rtl, file)
            content = open(path).read()
            if content.count(text) != 1:
                fail(f"plant {args.plant} does not apply to {file}")
            open(path, "w").write(content.replace(text, replacement))

    # Monitor and build
    ports = output_ports(os.path.join(rtl, "top", "readout_top.sv"))
    with open(os.path.join(work, "four_state_monitor.sv"), "w") as handle:
        handle.write(monitor(ports))
    prims = sorted(os.path.join(ROOT, "sim", "prims", f) for f in os.listdir(os.path.join(ROOT, "sim", "prims"))
                   if f.endswith(".sv"))
    # SYNTHESIS drops the assertion blocks, which the Verilator runs check and
    # which use selects that Icarus cannot elaborate.
    build = ["iverilog", "-g2012", "-DSYNTHESIS", "-o", os.path.join(work, "image.vvp"), "-s", "readout_tb",
             "-s", "four_state_monitor"] + prims + sources(rtl) + \
            [os.path.join(ROOT, "tb", f) for f in TB] + [os.path.join(work, "four_state_monitor.sv")]
    with open(os.path.join(work, "icarus_build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            errors = [line for line in open(os.path.join(work, "icarus_build.log")) if "error" in line or "sorry" in line]
            sites = sorted({re.match(r"\S+?:\d+", line).group(0) for line in errors if re.match(r"\S+?:\d+", line)})
            print("\n".join(f"    {site}" for site in sites[:20]))
            fail(f"Icarus cannot build the image ({len(errors)} error or sorry lines at {len(sites)} sites), "
                 f"see {work}/icarus_build.log")

    # Stimulus and run
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    stimulus = os.path.join(work, "stimulus")
    if subprocess.run([sys.executable, "-m", "readout_model", "stimulus", case, stimulus], env=env,
                      stdout=subprocess.DEVNULL).returncode != 0:
        fail("stimulus generation failed")
    record = os.path.join(work, "record.txt")
    start = time.time()
    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(["vvp", "-n", os.path.join(work, "image.vvp"), f"+stimulus={stimulus}",
                                   f"+record={record}", f"+limit_ps={args.limit_us * 1000000}"],
                                  stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.time() - start
    text = open(log_path).read()
    compare = subprocess.run([sys.executable, "-m", "readout_model", "compare", case, record], env=env,
                             capture_output=True, text=True)
    summary = re.findall(r"^\d+ passed, \d+ failed.*$", compare.stdout, re.M)
    with open(os.path.join(work, "compare.log"), "w") as handle:
        handle.write(compare.stdout + compare.stderr)

    # Verdict
    print(f"case {name}{' with plant ' + args.plant if args.plant else ''}: vvp exit {code}, {seconds:.0f} s")
    for line in text.splitlines():
        if line.startswith("four-state: ") and "samples," not in line or line.startswith("four-state summary"):
            print("    " + line)
    print(f"    comparison with the model: {summary[-1] if summary else 'no summary'}")
    final = re.search(r"four-state summary: ports (.*), armed (\d) at (\d+) ps, (\d+) samples, (\d+) unknown", text)
    problems = []
    if code != 0:
        problems.append(f"vvp exit {code}")
    if "readout_tb: done at" not in text:
        problems.append("the run did not reach the end of the case")
    if "run limit reached" in text:
        problems.append("the run limit was reached")
    if not final:
        problems.append("no monitor summary")
    elif final.group(2) != "1":
        problems.append("the domain resets were never all released")
    elif int(final.group(4)) == 0:
        problems.append("the outputs were never sampled")
    elif int(final.group(5)) != 0:
        problems.append(f"{final.group(5)} unknown output values after reset")
    if problems:
        fail(", ".join(problems) + f", see {log_path}")
    print(f"PASS four-state: {name}, {final.group(4)} samples of {final.group(1)} after reset, none unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
