#!/usr/bin/env bash
# ============================================================================
# transmit_ooc.sh
# Out-of-context runs of transmit and its framer at 166 MHz
# ============================================================================
# usage: [JOBS=n] [SPEED=8|7] [BUILD=dir] scripts/transmit_ooc.sh [png]
# Synthesizes transmit and output_framer, places and routes each on four
# seeds, JOBS runs side by side (default 2, two threads each), and prints
# utilization and Fmax. It fails when a report is missing, and when transmit
# misses 166 MHz on more than one seed.
set -euo pipefail
cd "$(dirname "$0")/.."

speed=${SPEED:-8}
case $speed in
    7|8) ;;
    *) echo "transmit_ooc.sh: SPEED must be 7 or 8, not '$speed'" >&2; exit 2 ;;
esac

out=${BUILD:-build}/transmit/ooc_speed$speed
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

transmit_files="rtl/common/encoder_8b10b.sv rtl/common/reset_sync.sv rtl/transmit/lane_gearbox.sv rtl/transmit/output_framer.sv rtl/transmit/transmit.sv"

yosys -q -l "$out/transmit_synth.log" -p "read_slang $transmit_files --top transmit; synth_ecp5 -nowidelut -top transmit -json $out/transmit.json; tee -q -o $out/transmit_stat.txt stat" &
yosys -q -l "$out/output_framer_synth.log" -p "read_slang rtl/transmit/output_framer.sv --top output_framer; synth_ecp5 -nowidelut -top output_framer -json $out/output_framer.json; tee -q -o $out/output_framer_stat.txt stat" &
for job in $(jobs -p); do wait "$job"; done

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# A run that misses the frequency exits non-zero and still writes its report
for unit in transmit output_framer; do
    for seed in 1 2 3 4; do
        echo "$unit $seed"
    done
done | xargs -P "${JOBS:-2}" -L 1 sh -c \
    'nextpnr-ecp5 --85k --package CABGA381 --speed "$1" --json "$0/$2.json" \
        --out-of-context --placer static --freq 166 --seed "$3" --threads 2 \
        --report "$0/$2_$3.json" --write "$0/$2_placed_$3.json" \
        --placed-svg "$0/$2_placed_$3.svg" \
        --log "$0/$2_$3.log" > /dev/null 2>&1 || true' "$out" "$speed"

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

if [[ ${1:-} == png ]]; then
    python3 scripts/placement_png.py "$out/transmit_placed_1.json" "$out/transmit_1.png" "framer." "lanes["
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

python3 - "$out" <<'EOF'
import json, re, sys
from pathlib import Path

out = Path(sys.argv[1])
missing, transmit_met = [], 0
for unit in ("transmit", "output_framer"):
    stat = (out / f"{unit}_stat.txt").read_text()
    cells = {name: int(m.group(1)) if (m := re.search(rf"^\s+(\d+)\s+{name}\s*$", stat, re.M)) else 0
             for name in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4")}
    line = [f"{unit:14s} LUT4 {cells['LUT4']:5d} CCU2C {cells['CCU2C']:4d} FF {cells['TRELLIS_FF']:5d} "
            f"EBR {cells['DP16KD']} DPR16X4 {cells['TRELLIS_DPR16X4']}"]
    for seed in range(1, 5):
        report = out / f"{unit}_{seed}.json"
        if not report.exists():
            missing.append(str(report))
            continue
        data = json.loads(report.read_text())
        fmax = data["fmax"]["clk"]["achieved"]
        if seed == 1:
            line.append(f"COMB {data['utilization']['TRELLIS_COMB']['used']:5d}")
        line.append(f"{fmax:6.1f}")
        if unit == "transmit":
            transmit_met += fmax >= 166.0
    print("  ".join(line))
if missing:
    sys.exit("missing reports: " + ", ".join(missing))
if transmit_met < 3:
    sys.exit(f"transmit meets 166 MHz on {transmit_met} of 4 seeds, 3 required")
EOF
