#!/usr/bin/env bash
# ============================================================================
# receive_ooc.sh
# Out-of-context runs of the receive path at 133 MHz
# ============================================================================
# usage: [SPEED=7|8] [BUILD=dir] scripts/receive_ooc.sh [side] [png]
# Synthesizes the receive side with one link and each receive block alone,
# places and routes the one-link side on four seeds side by side, and prints a
# summary table with the critical path of every seed. With "side" the full
# 18-link side is then placed on four seeds. It fails when a report is missing,
# the one-link side misses 133 MHz on every seed or the full side meets it on
# fewer than three.
set -euo pipefail
cd "$(dirname "$0")/.."

speed=${SPEED:-8}
[[ $speed == 7 || $speed == 8 ]] || { echo "receive_ooc.sh: SPEED is $speed, not 7 or 8" >&2; exit 2; }
out=${BUILD:-build}/receive/ooc_speed$speed
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

rtl=rtl/receive
decoder=rtl/common/decoder_8b10b.sv
side_files="$decoder $rtl/link_receiver.sv $rtl/frame_parser.sv $rtl/hit_decoder.sv $rtl/link_counters.sv $rtl/receive_side.sv"

yosys -q -l "$out/receive_link_synth.log" -p "read_slang $side_files --top receive_side -G LINKS=1; synth_ecp5 -nowidelut -top receive_side -json $out/receive_link.json; tee -q -o $out/receive_link_stat.txt stat" &
yosys -q -l "$out/link_receiver_synth.log" -p "read_slang $decoder $rtl/link_receiver.sv --top link_receiver; synth_ecp5 -nowidelut -top link_receiver; tee -q -o $out/link_receiver_stat.txt stat" &
yosys -q -l "$out/frame_parser_synth.log" -p "read_slang $rtl/frame_parser.sv --top frame_parser; synth_ecp5 -nowidelut -top frame_parser; tee -q -o $out/frame_parser_stat.txt stat" &
yosys -q -l "$out/hit_decoder_synth.log" -p "read_slang $rtl/hit_decoder.sv --top hit_decoder; synth_ecp5 -nowidelut -top hit_decoder; tee -q -o $out/hit_decoder_stat.txt stat" &
yosys -q -l "$out/link_counters_synth.log" -p "read_slang $rtl/link_counters.sv --top link_counters -G SATURATE=11'h3EF -G FAST=11'h017; synth_ecp5 -nowidelut -top link_counters; tee -q -o $out/link_counters_stat.txt stat" &
if [[ ${1:-} == side ]]; then
    yosys -q -l "$out/receive_side_synth.log" -p "read_slang $side_files --top receive_side; synth_ecp5 -nowidelut -top receive_side -json $out/receive_side.json; tee -q -o $out/receive_side_stat.txt stat" &
fi
for job in $(jobs -p); do wait "$job"; done

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# A run that misses the frequency exits non-zero and still writes its report
for seed in 1 2 3 4; do
    nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --json "$out/receive_link.json" \
        --out-of-context --placer static --freq 133 --seed "$seed" \
        --report "$out/receive_link_$seed.json" --placed-svg "$out/receive_link_$seed.svg" \
        --log "$out/receive_link_$seed.log" > /dev/null 2>&1 &
done
wait || true
if [[ ${1:-} == side ]]; then
    for seed in 1 2 3 4; do
        nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --json "$out/receive_side.json" \
            --out-of-context --placer static --freq 133 --seed "$seed" \
            --report "$out/receive_side_$seed.json" --placed-svg "$out/receive_side_$seed.svg" \
            --log "$out/receive_side_$seed.log" > /dev/null 2>&1 &
    done
fi
wait || true

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

if [[ ${*: -1} == png ]]; then
    picture=receive_link_1
    [[ ${1:-} == side ]] && picture=receive_side_1
    python3 scripts/svg_density_png.py "$out/$picture.svg" "runs/receive-ooc$([[ $speed == 8 ]] || echo "-speed$speed").png"
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

python3 scripts/receive_ooc_summary.py "$out"
