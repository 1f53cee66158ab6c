#!/usr/bin/env bash
# ============================================================================
# run.sh
# Top-level cases on the synthesized netlist
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
export PYTHONPATH=$ROOT/model

usage() {
    echo "usage: tests/netlist/run.sh <synthesis json> <case name or .yaml>... [--limit-us N]" >&2
    exit 2
}

[[ $# -ge 2 ]] || usage
JSON=$1
shift
CASES=()
LIMIT_US=3000
while [[ $# -gt 0 ]]; do
    case $1 in
        --limit-us) LIMIT_US=$2; shift ;;
        -*)         usage ;;
        *)          CASES+=("$1") ;;
    esac
    shift
done
[[ ${#CASES[@]} -gt 0 ]] || usage
[[ -s $JSON ]] || { echo "FAIL: no synthesized netlist $JSON, run make synth" >&2; exit 1; }

# The identification that synthesis built into the netlist
export READOUT_BUILD_ID_FILE=${BUILD_ID_FILE:-$(dirname "$JSON")/build_id.json}
python3 scripts/build_id.py --read "$READOUT_BUILD_ID_FILE" >/dev/null \
    || { echo "FAIL: no identification of $JSON" >&2; exit 1; }

BUILD=${BUILD:-$ROOT/build}/netlist
mkdir -p "$BUILD"
CELLS=$(yosys-config --datdir)/ecp5

# ----------------------------------------------------------------------------
# Netlist as Verilog
# ----------------------------------------------------------------------------
# The cells of the synthesis output keep their parameters, so the Yosys
# simulation models and the primitive models of sim/prims elaborate them.
yosys -q -l "$BUILD/write_verilog.log" \
    -p "read_json $JSON; delete t:\$scopeinfo; write_verilog -noattr $BUILD/readout_top_netlist.v" \
    || { echo "FAIL: write_verilog, see $BUILD/write_verilog.log"; exit 1; }

# Every cell type must have a model, or Verilator would stop on it anyway.
# The type list also goes into the run record.
python3 -c '
import collections, json, sys
modules = json.load(open(sys.argv[1]))["modules"]
top = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
types = collections.Counter(cell["type"] for cell in top[0]["cells"].values())
for name, count in types.most_common():
    print(count, name)
' "$JSON" > "$BUILD/cell_types.txt" || { echo "FAIL: cannot read $JSON"; exit 1; }
missing=0
while read -r count type; do
    if [[ -f tests/netlist/$type.sv ]]; then
        model=tests/netlist/$type.sv
    elif [[ -f sim/prims/$type.sv ]]; then
        model=sim/prims/$type.sv
    elif grep -qE "^module $type\b" "$CELLS"/common_sim.vh "$CELLS"/ccu2c_sim.vh; then
        model="Yosys $(grep -lE "^module $type\b" "$CELLS"/common_sim.vh "$CELLS"/ccu2c_sim.vh | xargs basename)"
    elif [[ $type == '$scopeinfo' ]]; then
        continue
    else
        echo "FAIL: no simulation model for cell type $type ($count instances)"
        missing=1
        continue
    fi
    printf '%-18s %7d  %s\n' "$type" "$count" "$model"
done < "$BUILD/cell_types.txt"
[[ $missing == 0 ]] || exit 1

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
# The Yosys models are read from the files that cells_sim.v includes, because
# its own DP16KD has no behaviour and tests/netlist/DP16KD.sv replaces it.
PRIMS=($(ls sim/prims/*.sv | sort) tests/netlist/DP16KD.sv)
YOSYS_MODELS=("$CELLS/common_sim.vh" "$CELLS/ccu2c_sim.vh")
TB=(tb/tb_pkg.sv tb/tb_link_serializer.sv tb/tb_rc_driver.sv tb/tb_spi_master.sv tb/tb_output_decoder.sv
    tb/readout_tb.sv)
OBJ=$BUILD/obj_verilator
HASH=$( (cat "$BUILD/readout_top_netlist.v" "${PRIMS[@]}" "${TB[@]}" "${YOSYS_MODELS[@]}"; echo "${NETLIST_OPT:-}") \
    | sha1sum | cut -c1-12)
if [[ ! -x $OBJ/Vreadout_tb || $(cat "$OBJ/hash" 2>/dev/null) != "$HASH" ]]; then
    rm -rf "$OBJ"
    echo "building the netlist testbench with Verilator"
    START=$(date +%s)
    # NO_INCLUDES leaves out the flip-flop and I/O wrappers, which the netlist
    # does not use. The 80,000 cells give about 190 MB of C++ in 166 files,
    # which at the default -Os did not build in 35 minutes. make passes
    # NETLIST_OPT=-O0, which builds in about 10 minutes on four jobs.
    if ! verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
            -DNO_INCLUDES -DREADOUT_TOP_PARAMETERS= --top-module readout_tb -Mdir "$OBJ" --build-jobs "${NETLIST_JOBS:-4}" -I"$CELLS" \
            ${NETLIST_OPT:+-MAKEFLAGS OPT_FAST=$NETLIST_OPT -MAKEFLAGS OPT_SLOW=$NETLIST_OPT} \
            "${YOSYS_MODELS[@]}" "${PRIMS[@]}" "$BUILD/readout_top_netlist.v" "${TB[@]}" \
            >"$BUILD/verilator_build.log" 2>&1; then
        echo "FAIL: Verilator build, see $BUILD/verilator_build.log"
        exit 1
    fi
    echo "$HASH" >"$OBJ/hash"
    echo "built in $(( $(date +%s) - START )) s"
fi

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
failed=0
for CASE in "${CASES[@]}"; do
    [[ -f $CASE ]] || CASE=tests/cases/top/$CASE.yaml
    [[ -f $CASE ]] || { echo "FAIL: no case $CASE"; failed=1; continue; }
    NAME=$(basename "$CASE" .yaml)
    WORK=$BUILD/$NAME
    rm -rf "$WORK"
    mkdir -p "$WORK"
    python3 -m readout_model stimulus "$CASE" "$WORK/stimulus" >"$WORK/stimulus.log" 2>&1 \
        || { echo "FAIL $NAME: stimulus, see $WORK/stimulus.log"; failed=1; continue; }
    START=$(date +%s)
    "$OBJ/Vreadout_tb" +stimulus="$WORK/stimulus" +record="$WORK/record.txt" \
        +limit_ps=$((LIMIT_US * 1000000)) >"$WORK/simulation.log" 2>&1
    STATUS=$?
    echo "simulation of $NAME on the netlist: exit $STATUS, $(( $(date +%s) - START )) s"
    tail -2 "$WORK/simulation.log"
    python3 -m readout_model compare "$CASE" "$WORK/record.txt" >"$WORK/compare.log" 2>&1
    RESULT=$?
    SUMMARY=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$WORK/compare.log" | tail -1)
    if [[ $STATUS -eq 0 && $RESULT -eq 0 && -n $SUMMARY ]]; then
        echo "PASS $NAME: $SUMMARY"
    else
        echo "FAIL $NAME: simulation exit $STATUS, comparison ${SUMMARY:-without a summary}, see $WORK/compare.log"
        grep -E '^FAIL' "$WORK/compare.log" | head -10
        failed=1
    fi

    # The same record against another build's BUILD_ID must fail
    grep -q "^PASS registers.build_identification" "$WORK/compare.log" || continue
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["build_id"] ^= 1; json.dump(d, open(sys.argv[2], "w"))' \
        "$READOUT_BUILD_ID_FILE" "$WORK/build_id_other.json"
    READOUT_BUILD_ID_FILE=$WORK/build_id_other.json python3 -m readout_model compare "$CASE" "$WORK/record.txt" \
        >"$WORK/compare_other_build.log" 2>&1
    if [[ $? -ne 0 ]] && grep -qE '^FAIL registers.accesses: .*read 0x0009' "$WORK/compare_other_build.log"; then
        echo "PASS $NAME: fails against another BUILD_ID ($(grep -E '^[0-9]+ passed' "$WORK/compare_other_build.log"))"
    else
        echo "FAIL $NAME: passes against another BUILD_ID, see $WORK/compare_other_build.log"
        failed=1
    fi
done
exit $failed
