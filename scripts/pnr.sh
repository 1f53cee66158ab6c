#!/usr/bin/env bash
# ============================================================================
# pnr.sh
# Place, route and pack one seed of the full image
# ============================================================================
# usage: pnr.sh <speed grade> <seed> <run directory>
# FIRST_RUN=1 adds --timing-allow-fail so that a failing run still reports.
# NETLIST overrides the synthesized netlist (default build/synth/readout_top.json).
# BUILD_ID_FILE overrides its identification (default build_id.json beside it).
# FLOORPLAN=0 leaves out the regions of scripts/floorplan.py, and
# FLOORPLAN_REGIONS names the regions in place of its default set.
# ROUTER picks nextpnr's router (router1 unless set). PNR_TIMEOUT (seconds,
# 7200 unless set) stops a run that has not finished, which then fails.
set -euo pipefail

speed=$1
seed=$2
dir=$3
netlist=${NETLIST:-build/synth/readout_top.json}
lpf=constraints/readout.lpf

# The bitstream's USERCODE is the netlist's BUILD_ID. The value goes into the
# stage's command, because the file itself changes with every commit.
build_file=${BUILD_ID_FILE:-$(dirname "$netlist")/build_id.json}
identifier=$(python3 scripts/build_id.py --read "$build_file")
read -r build_id _ <<< "$identifier"

# The analytic placer at a density limit of 0.75 gave 17 to 25 % more rx_clk
# margin than the static placer on the same netlist and seeds.
options=(--85k --package CABGA381 --speed "$speed" --seed "$seed"
         --placer heap --placer-heap-beta 0.75 --threads 2 --ignore-rel-clk
         --router "${ROUTER:-router1}")
limit=${PNR_TIMEOUT:-7200}
if [[ ${FIRST_RUN:-0} == 1 ]]; then
    options+=(--timing-allow-fail)
fi

inputs=("$netlist" "$lpf" scripts/pnr.sh)
regions=
if [[ ${FLOORPLAN:-1} == 1 ]]; then
    options+=(--pre-place scripts/floorplan.py)
    inputs+=(scripts/floorplan.py)
    if [[ -n ${FLOORPLAN_REGIONS:-} ]]; then
        regions="FLOORPLAN_REGIONS='$FLOORPLAN_REGIONS'"
    fi
fi

# A run stopped by the time limit leaves its log and a 'stopped' note, and
# fails with status 124.
rm -f "$dir/stopped"
scripts/stage.sh "$dir" "${inputs[@]}" -- bash -c "
    status=0
    $regions timeout $limit nextpnr-ecp5 ${options[*]} --json $netlist --lpf $lpf \
        --report $dir/report.json --detailed-timing-report \
        --placed-svg $dir/placed.svg --textcfg $dir/readout.config \
        --write $dir/routed.json \
        --log $dir/nextpnr.log > $dir/nextpnr.stdout 2>&1 || status=\$?
    if [[ \$status == 124 ]]; then
        echo 'pnr.sh: seed $seed stopped after $limit s, unrouted' | tee $dir/stopped >&2
        exit 124
    fi
    [[ \$status == 0 ]] || exit \$status
    cp $build_file $dir/build_id.json
    ecppack --compress --usercode $build_id $dir/readout.config $dir/readout.bit
"
