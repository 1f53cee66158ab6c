#!/usr/bin/env bash
# ============================================================================
# histogram_ooc.sh
# Out-of-context runs of tot_histogram at 111 MHz
# ============================================================================
# usage: scripts/histogram_ooc.sh [png]
# Synthesizes tot_histogram, places and routes it on four seeds side by side,
# and prints utilization and Fmax. It fails when a report is missing, when
# fewer than three seeds meet 111 MHz, and when it takes more than 8 block
# RAMs.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/histogram/ooc
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

files="rtl/sort/sorter_pkg.sv rtl/sort/tot_histogram.sv"

yosys -q -l "$out/synth.log" -p "read_slang $files --top tot_histogram; synth_ecp5 -nowidelut -top tot_histogram -json $out/tot_histogram.json; tee -q -o $out/stat.txt stat"

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# Three seeds run side by side, then the fourth. A run that misses the
# frequency exits non-zero and still writes its report.
place() {
    nice -n 5 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/tot_histogram.json" \
        --out-of-context --placer static --freq 111 --seed "$1" \
        --report "$out/report_$1.json" --placed-svg "$out/placed_$1.svg" \
        --log "$out/nextpnr_$1.log" > /dev/null 2>&1 || true
}
place 1 & place 2 & place 3 &
wait
place 4

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

if [[ ${1:-} == png ]]; then
    python3 scripts/svg_density_png.py "$out/placed_1.svg" runs/histogram-ooc.png
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

python3 - "$out" <<'PY'
import json, re, sys
from pathlib import Path

out = Path(sys.argv[1])
stat = (out / "stat.txt").read_text()
cells = {}
for name in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"):
    match = re.search(rf"^\s+(\d+)\s+{name}\s*$", stat, re.M)
    cells[name] = int(match.group(1)) if match else 0
print(f"tot_histogram LUT4 {cells['LUT4']} CCU2C {cells['CCU2C']} FF {cells['TRELLIS_FF']} "
      f"EBR {cells['DP16KD']} DPR16X4 {cells['TRELLIS_DPR16X4']}")

missing, failures, met = [], [], 0
for seed in range(1, 5):
    report = out / f"report_{seed}.json"
    if not report.exists():
        missing.append(str(report))
        continue
    data = json.loads(report.read_text())
    fmax = data["fmax"]["clk"]["achieved"]
    comb = data["utilization"]["TRELLIS_COMB"]["used"]
    ff = data["utilization"]["TRELLIS_FF"]["used"]
    ramw = data["utilization"]["TRELLIS_RAMW"]["used"]
    ebr = data["utilization"]["DP16KD"]["used"]
    print(f"seed {seed}  TRELLIS_COMB {comb:5d}  TRELLIS_FF {ff:5d}  TRELLIS_RAMW {ramw:3d}  "
          f"DP16KD {ebr}  Fmax {fmax:6.1f} MHz")
    met += fmax >= 111.0
    if ebr > 8:
        failures.append(f"seed {seed} uses {ebr} block RAMs, above 8")
if missing:
    sys.exit("missing reports: " + ", ".join(missing))
if met < 3:
    failures.append(f"tot_histogram meets 111 MHz on {met} of 4 seeds, not 3")
if failures:
    sys.exit("; ".join(failures))
PY
