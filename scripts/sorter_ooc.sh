#!/usr/bin/env bash
# ============================================================================
# sorter_ooc.sh
# Out-of-context runs of sorter_lane and sorter at 111 MHz
# ============================================================================
# usage: scripts/sorter_ooc.sh [png]
# Synthesizes sorter_lane and the whole sorter with both fiber filters, places
# and routes each on four seeds side by side, and prints utilization and
# Fmax. It fails when a report is missing, and when either unit meets 111 MHz
# on fewer than three of its four seeds. OUT moves the output folder.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/sort/ooc}
rm -rf "$out"
mkdir -p "$out"

files="rtl/sort/sorter_pkg.sv rtl/sort/lut_fifo.sv rtl/sort/sorter_lane.sv rtl/sort/read_sequencer.sv"
files="$files rtl/sort/merge_node.sv rtl/sort/lane_merge.sv rtl/sort/counter_bank.sv rtl/sort/fiber_filter.sv"
files="$files rtl/sort/tot_histogram.sv rtl/sort/sorter.sv"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

for unit in sorter_lane sorter read_sequencer lane_merge counter_bank; do
    yosys -q -l "$out/${unit}_synth.log" -p "read_slang $files --top $unit; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -q -o $out/${unit}_stat.txt stat" &
done
for job in $(jobs -p); do wait "$job"; done

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# A run that misses the frequency exits non-zero and still writes its report.
# The sorter seeds run first, then the lane seeds, four at a time.
for unit in sorter sorter_lane; do
    for seed in 1 2 3 4; do
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$unit.json" \
            --out-of-context --placer static --freq 111 --seed "$seed" \
            --report "$out/${unit}_$seed.json" --write "$out/${unit}_placed_$seed.json" \
            --placed-svg "$out/${unit}_placed_$seed.svg" \
            --log "$out/${unit}_$seed.log" > /dev/null 2>&1 &
    done
    wait || true
done

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

if [[ ${1:-} == png ]]; then
    python3 scripts/svg_density_png.py "$out/sorter_placed_1.svg" runs/sorter-filters-ooc.png
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

python3 - "$out" <<'EOF'
import json, re, sys
from pathlib import Path

out = Path(sys.argv[1])
seeds = {"sorter_lane": 4, "sorter": 4}
missing, failures = [], []
for unit in ("sorter_lane", "sorter", "read_sequencer", "lane_merge", "counter_bank"):
    stat = (out / f"{unit}_stat.txt").read_text()
    cells = {name: int(m.group(1)) if (m := re.search(rf"^\s+(\d+)\s+{name}\s*$", stat, re.M)) else 0
             for name in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4")}
    line = [f"{unit:15s} LUT4 {cells['LUT4']:5d} CCU2C {cells['CCU2C']:4d} FF {cells['TRELLIS_FF']:5d} "
            f"EBR {cells['DP16KD']:3d} DPR16X4 {cells['TRELLIS_DPR16X4']:3d}"]
    met = 0
    for seed in range(1, seeds.get(unit, 0) + 1):
        report = out / f"{unit}_{seed}.json"
        if not report.exists():
            missing.append(str(report))
            continue
        data = json.loads(report.read_text())
        fmax = data["fmax"]["clk"]["achieved"]
        if seed == 1:
            line.append(f"COMB {data['utilization']['TRELLIS_COMB']['used']:5d}")
        line.append(f"{fmax:6.1f}")
        met += fmax >= 111.0
    if unit in seeds and met < 3:
        failures.append(f"{unit} meets 111 MHz on {met} of {seeds[unit]} seeds")
    print("  ".join(line))
if missing:
    sys.exit("missing reports: " + ", ".join(missing))
if failures:
    sys.exit("; ".join(failures))
EOF
