#!/usr/bin/env bash
# ============================================================================
# bus_crossings_ooc.sh
# Routes the register bus on five clocks and checks its crossings
# ============================================================================
# usage: scripts/bus_crossings_ooc.sh [seed]
# The bus master and four bus targets are placed out of context with the
# image's clock names, and check_crossings.py classifies every crossing of the
# routed result. It fails when a step fails or the check finds a fault.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/control/bus_crossings
seed=${1:-1}
rm -rf "$out"
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "read_slang rtl/common/reset_sync.sv rtl/control/bus_master.sv \
    rtl/control/bus_target.sv tests/unit/control/bus_crossings.sv --top bus_crossings; \
    synth_ecp5 -nowidelut -top bus_crossings -json $out/bus_crossings.json; tee -q -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/bus_crossings.json" \
    --out-of-context --placer static --freq 166 --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
    --placed-svg "$out/placed.svg" --log "$out/nextpnr.log" > /dev/null 2>&1

grep "Max frequency" "$out/nextpnr.log" | tail -5
python3 scripts/check_crossings.py "$out/report.json" "$out/routed.json"
