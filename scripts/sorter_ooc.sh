#!/usr/bin/env bash
# ============================================================================
# sorter_ooc.sh
# Out-of-context runs of sorter_lane and sorter at 111 MHz
# ============================================================================
# usage: scripts/sorter_ooc.sh [png [file]]
# Synthesizes sorter_lane and the whole sorter with both fiber filters, places
# and routes each on four seeds, and prints utilization and Fmax. It fails
# when a report is missing, and when a placed unit meets 111 MHz on fewer than
# three of its four seeds.
#
# SPEED    speed grade, 8 or 7 (default 8)
# BUILD    build folder (default build), OUT the output folder inside it
# UNITS    units placed, from sorter and sorter_lane (default both)
# JOBS     nextpnr runs at a time, two threads each (default 2)
# SDF      1 writes the routed delays of each run as <unit>_<seed>.sdf
set -euo pipefail
cd "$(dirname "$0")/.."

speed=${SPEED:-8}
case $speed in
    7|8) ;;
    *) echo "sorter_ooc.sh: SPEED must be 7 or 8, not $speed" >&2; exit 1 ;;
esac
units=${UNITS:-sorter sorter_lane}
for unit in $units; do
    case $unit in
        sorter|sorter_lane) ;;
        *) echo "sorter_ooc.sh: unknown unit $unit" >&2; exit 1 ;;
    esac
done
jobs_max=${JOBS:-2}

out=${OUT:-${BUILD:-build}/sort/ooc_speed$speed}
rm -rf "$out"
mkdir -p "$out"

files="rtl/sort/sorter_pkg.sv rtl/sort/lut_fifo.sv rtl/sort/sorter_lane.sv rtl/sort/read_sequencer.sv"
files="$files rtl/sort/merge_node.sv rtl/sort/lane_merge.sv rtl/sort/counter_bank.sv rtl/sort/fiber_filter.sv"
files="$files rtl/sort/tot_histogram.sv rtl/sort/sorter.sv"

# Hold the number of background jobs below the limit
throttle() {
    while (( $(jobs -rp | wc -l) >= $1 )); do
        wait -n || true
    done
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

for unit in sorter sorter_lane read_sequencer lane_merge counter_bank fiber_filter tot_histogram; do
    throttle 4
    yosys -q -l "$out/${unit}_synth.log" -p "read_slang $files --top $unit; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -q -o $out/${unit}_stat.txt stat" &
done
for job in $(jobs -p); do wait "$job"; done

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# A run that misses the frequency exits non-zero and still writes its report.
for unit in $units; do
    for seed in 1 2 3 4; do
        throttle "$jobs_max"
        sdf=()
        [[ ${SDF:-0} == 1 ]] && sdf=(--sdf "$out/${unit}_$seed.sdf")
        nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --json "$out/$unit.json" \
            --out-of-context --placer static --freq 111 --seed "$seed" --threads 2 \
            --report "$out/${unit}_$seed.json" --write "$out/${unit}_placed_$seed.json" \
            --placed-svg "$out/${unit}_placed_$seed.svg" "${sdf[@]}" \
            --log "$out/${unit}_$seed.log" > /dev/null 2>&1 &
    done
done
wait || true

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

if [[ ${1:-} == png ]]; then
    python3 scripts/svg_density_png.py "$out/sorter_placed_1.svg" "${2:-runs/sorter-ooc-speed$speed.png}"
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

python3 - "$out" "$speed" $units <<'EOF'
import json, re, sys
from pathlib import Path

out, speed, placed = Path(sys.argv[1]), sys.argv[2], sys.argv[3:]
missing, failures = [], []
print(f"speed grade {speed}, target 111 MHz")
for unit in ("sorter_lane", "sorter", "read_sequencer", "lane_merge", "counter_bank", "fiber_filter", "tot_histogram"):
    stat_file = out / f"{unit}_stat.txt"
    if not stat_file.exists():
        missing.append(str(stat_file))
        continue
    stat = stat_file.read_text()
    cells = {name: int(m.group(1)) if (m := re.search(rf"^\s+(\d+)\s+{name}\s*$", stat, re.M)) else 0
             for name in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4")}
    if cells["LUT4"] == 0:
        missing.append(f"{stat_file} (no LUT4 line)")
    line = [f"{unit:15s} LUT4 {cells['LUT4']:5d} CCU2C {cells['CCU2C']:4d} FF {cells['TRELLIS_FF']:5d} "
            f"EBR {cells['DP16KD']:3d} DPR16X4 {cells['TRELLIS_DPR16X4']:3d}"]
    if unit in placed:
        met = 0
        for seed in range(1, 5):
            report = out / f"{unit}_{seed}.json"
            if not report.exists():
                missing.append(str(report))
                line.append("  none")
                continue
            data = json.loads(report.read_text())
            fmax = data["fmax"]["clk"]["achieved"]
            if seed == 1:
                line.append(f"COMB {data['utilization']['TRELLIS_COMB']['used']:5d}")
            line.append(f"{fmax:6.1f}")
            met += fmax >= 111.0
        if met < 3:
            failures.append(f"{unit} meets 111 MHz on {met} of 4 seeds at speed grade {speed}")
    print("  ".join(line))
if missing:
    sys.exit("missing: " + ", ".join(missing))
if failures:
    sys.exit("; ".join(failures))
EOF
