#!/usr/bin/env bash
# ============================================================================
# control_ooc.sh
# Out-of-context runs of the control units at 166 MHz
# ============================================================================
# usage: [SPEED=8] [BUILD=build] [JOBS=4] scripts/control_ooc.sh [png]
# Synthesizes control, bus_target and a 48-bit time_receiver, places and
# routes each on four seeds at speed grade SPEED, JOBS runs side by side, and
# prints a summary table. It fails when a report is missing or a unit meets
# 166 MHz on fewer than three of the four seeds.
set -euo pipefail
cd "$(dirname "$0")/.."

speed=${SPEED:-8}
out=${BUILD:-build}/control/ooc_speed$speed
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

common=rtl/common
rtl=rtl/control
control_files="$common/sync_bit.sv $rtl/run_control.sv $rtl/spi_slave.sv $rtl/bus_master.sv $rtl/global_registers.sv $rtl/control.sv"

# The identification takes values with both bit levels in every byte, as a
# build would, so its read sources are not folded away as zeros.
yosys -q -l "$out/control_synth.log" -p "read_slang $control_files --top control -G BUILD_ID=32'hA5C30F96 -G BUILD_STATE=2'd2; synth_ecp5 -nowidelut -top control -json $out/control.json; tee -q -o $out/control_stat.txt stat" &
yosys -q -l "$out/run_control_synth.log" -p "read_slang $rtl/run_control.sv --top run_control; synth_ecp5 -nowidelut -top run_control -json $out/run_control.json; tee -q -o $out/run_control_stat.txt stat" &
yosys -q -l "$out/bus_target_synth.log" -p "read_slang $rtl/bus_target.sv --top bus_target; synth_ecp5 -nowidelut -top bus_target -json $out/bus_target.json; tee -q -o $out/bus_target_stat.txt stat" &
yosys -q -l "$out/time_receiver_synth.log" -p "read_slang $rtl/time_receiver.sv --top time_receiver -G WIDTH=48; synth_ecp5 -nowidelut -top time_receiver -json $out/time_receiver.json; tee -q -o $out/time_receiver_stat.txt stat" &
for job in $(jobs -p); do wait "$job"; done

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# A run that misses the frequency exits non-zero and still writes its report
for unit in control bus_target time_receiver; do
    for seed in 1 2 3 4; do
        echo "$unit $seed"
    done
done | xargs -P "${JOBS:-4}" -L 1 sh -c \
    'nextpnr-ecp5 --85k --package CABGA381 --speed "$1" --json "$0/$2.json" \
        --out-of-context --placer static --freq 166 --seed "$3" \
        --report "$0/$2_$3.json" --write "$0/$2_placed_$3.json" \
        --log "$0/$2_$3.log" > /dev/null 2>&1 || true' "$out" "$speed"

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

if [[ ${1:-} == png ]]; then
    python3 scripts/placement_png.py "$out/control_placed_1.json" "runs/control-ooc-speed$speed.png" \
        "spi_slave." "bus_master." "run_control." "global_registers."
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

python3 scripts/control_ooc_summary.py "$out"
