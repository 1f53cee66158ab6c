#!/usr/bin/env bash
# ============================================================================
# run.sh
# Full-length top-level cases and their summary
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
export PYTHONPATH=$ROOT/model

usage() {
    echo "usage: tests/long/run.sh [--jobs N] [--summary-only] [case ...]" >&2
    exit 2
}

JOBS=4
SUMMARY_ONLY=0
CASES=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --jobs)         JOBS=$2; shift ;;
        --summary-only) SUMMARY_ONLY=1 ;;
        --one)          ONE=$2; shift ;;
        -*)             usage ;;
        *)              CASES+=("$1") ;;
    esac
    shift
done
[[ ${#CASES[@]} -gt 0 ]] || CASES=($(grep -v '^#' tests/cases/top/long_cases.txt | cut -d' ' -f1))
[[ ${#CASES[@]} -gt 0 ]] || { echo "FAIL: no long cases" >&2; exit 1; }

OUT=${BUILD:-$ROOT/build}/long
OBJ=$OUT/obj_verilator
LIMIT_US=${LIMIT_US:-8000}
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# One case: stimulus and simulation
# ----------------------------------------------------------------------------
if [[ -n ${ONE:-} ]]; then
    WORK=$OUT/$ONE
    rm -rf "$WORK"
    mkdir -p "$WORK"
    python3 -m readout_model stimulus "tests/cases/top/$ONE.yaml" "$WORK/stimulus" >"$WORK/stimulus.log" 2>&1 ||
        { echo "FAIL: stimulus of $ONE, see $WORK/stimulus.log"; exit 1; }
    STATE=$(git rev-parse --short HEAD)
    [[ -z $(git status --porcelain -- rtl sim tb model tests/cases/top) ]] || STATE="$STATE with local changes"
    echo "$STATE" >"$WORK/commit"
    START=$(date +%s)
    nice -n 5 "$OBJ/Vreadout_tb" +stimulus="$WORK/stimulus" +record="$WORK/record.txt" +stream="$WORK/stream.txt" \
        +limit_ps=$((LIMIT_US * 1000000)) >"$WORK/simulation.log" 2>&1
    STATUS=$?
    echo "$STATUS" >"$WORK/exit_status"
    echo "$(( $(date +%s) - START ))" >"$WORK/wall_seconds"
    echo "simulation of $ONE: exit $STATUS, $(cat "$WORK/wall_seconds") s"
    exit $STATUS
fi

# ----------------------------------------------------------------------------
# Sources, in the order the Makefile uses
# ----------------------------------------------------------------------------
RTL_DIRS="rtl/common rtl/io rtl/receive rtl/sort rtl/transmit rtl/control rtl/top"
SOURCES=()
for dir in $RTL_DIRS; do
    for file in $(ls "$dir"/*pkg.sv 2>/dev/null | sort); do SOURCES+=("$file"); done
done
for dir in $RTL_DIRS; do
    for file in $(ls "$dir"/*.sv 2>/dev/null | grep -v 'pkg\.sv$' | sort); do SOURCES+=("$file"); done
done
PRIMS=($(ls sim/prims/*.sv | sort))
TB=(tb/tb_pkg.sv tb/tb_link_serializer.sv tb/tb_rc_driver.sv tb/tb_spi_master.sv tb/tb_output_decoder.sv
    tb/tb_register_bus_check.sv
    tb/readout_tb.sv)

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
# Verilator's own -O3 and -O2 for the C++ in place of the default -Os. No
# trace and no coverage are built in.
FLAGS=(-O3 -CFLAGS -O2)
HASH=$( (cat "${PRIMS[@]}" "${SOURCES[@]}" "${TB[@]}"; echo "${FLAGS[*]}") | sha1sum | cut -c1-12)
if [[ $SUMMARY_ONLY == 0 && ( ! -x $OBJ/Vreadout_tb || $(cat "$OBJ/hash" 2>/dev/null) != "$HASH" ) ]]; then
    rm -rf "$OBJ"
    echo "building readout_tb with Verilator ${FLAGS[*]}"
    if ! verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module readout_tb -Mdir "$OBJ" --build-jobs "$JOBS" "${FLAGS[@]}" \
            "${PRIMS[@]}" "${SOURCES[@]}" "${TB[@]}" >"$OUT/verilator_build.log" 2>&1; then
        echo "FAIL: Verilator build, see $OUT/verilator_build.log"
        exit 1
    fi
    echo "$HASH" >"$OBJ/hash"
fi

# ----------------------------------------------------------------------------
# Simulations, side by side
# ----------------------------------------------------------------------------
if [[ $SUMMARY_ONLY == 0 ]]; then
    printf '%s\n' "${CASES[@]}" | xargs -P "$JOBS" -I{} tests/long/run.sh --one {}
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
SUMMARY=$OUT/summary.md
COMMIT=$(git rev-parse --short HEAD)
[[ -z $(git status --porcelain -- rtl sim tb model tests/cases/top tests/long) ]] || COMMIT="$COMMIT with local changes"
{
    echo "# Full-length runs"
    echo
    echo "Summary at commit $COMMIT, Verilator ${FLAGS[*]}, command tests/long/run.sh ${CASES[*]}"
    echo
} >"$SUMMARY"
printf '%s\n' "${CASES[@]}" | xargs -P "$JOBS" -I{} sh -c \
    'rm -f "$0/{}/summary.md"; python3 tests/long/summarize.py "tests/cases/top/{}.yaml" --record "$0/{}/record.txt" \
         --stream "$0/{}/stream.txt" --compare-log "$0/{}/compare.log" --out "$0/{}/summary.md" >/dev/null' "$OUT"
failed=0
for name in "${CASES[@]}"; do
    WORK=$OUT/$name
    STATUS=$(cat "$WORK/exit_status" 2>/dev/null || echo "not recorded")
    if ! grep -q "^$name: PASS" "$WORK/summary.md" 2>/dev/null || [[ $STATUS != 0 ]]; then
        failed=$((failed + 1))
    fi
    if [[ -s $WORK/summary.md ]]; then
        cat "$WORK/summary.md" >>"$SUMMARY"
    else
        printf '## %s\n\nFAIL: no summary written\n\n%s: FAIL, no summary\n' "$name" "$name" >>"$SUMMARY"
    fi
    [[ $STATUS == 0 ]] || echo "$name: FAIL, simulation exit status $STATUS" >>"$SUMMARY"
    printf '\nSimulated at commit %s.' "$(cat "$WORK/commit" 2>/dev/null || echo unknown)" >>"$SUMMARY"
    SPEED=$(grep -o 'walltime [0-9.]* s; speed [0-9.]* [a-z]*/s' "$WORK/simulation.log" 2>/dev/null)
    CPU=$(grep -o 'cpu [0-9.]* s' "$WORK/simulation.log" 2>/dev/null)
    printf ' Simulation: %s\n\n' "${SPEED:-no Verilator report}${CPU:+; $CPU}" >>"$SUMMARY"
done
echo "Long cases: $((${#CASES[@]} - failed)) passed, $failed failed" >>"$SUMMARY"

# ----------------------------------------------------------------------------
# Bad inputs, each of which the summary must fail
# ----------------------------------------------------------------------------
BASE=${CASES[0]}
for name in "${CASES[@]}"; do [[ $name == early_after_young ]] && BASE=$name; done
BAD=$OUT/bad_inputs
rm -rf "$BAD"
mkdir -p "$BAD"
if [[ -s $OUT/$BASE/record.txt && -s $OUT/$BASE/stream.txt ]]; then
    for kind in stream_unparsed stream_missing record_cut final_read_missing; do
        mkdir -p "$BAD/$kind"
        cp "$OUT/$BASE/record.txt" "$OUT/$BASE/stream.txt" "$BAD/$kind/"
    done
    sed -i '0,/^S /s/^S \([0-9]*\) /S \1 x /' "$BAD/stream_unparsed/stream.txt"
    rm "$BAD/stream_missing/stream.txt"
    sed -i '/^END /d' "$BAD/record_cut/record.txt"
    LAST=$(grep -n '^A ' "$BAD/final_read_missing/record.txt" | tail -1 | cut -d: -f1)
    sed -i "${LAST}d" "$BAD/final_read_missing/record.txt"
    for kind in stream_unparsed stream_missing record_cut final_read_missing; do
        if python3 tests/long/summarize.py "tests/cases/top/$BASE.yaml" --record "$BAD/$kind/record.txt" \
                --stream "$BAD/$kind/stream.txt" --compare-log "$BAD/$kind/compare.log" \
                --out "$BAD/$kind/summary.md" >/dev/null; then
            echo "bad_input_$kind: FAIL, the summary of $BASE passed" >>"$SUMMARY"
            failed=$((failed + 1))
        else
            echo "bad_input_$kind: PASS, the summary of $BASE failed: $(grep -m1 -E '^FAIL|\| FAIL \|' "$BAD/$kind/summary.md" | cut -c1-120)" >>"$SUMMARY"
        fi
    done
else
    echo "bad_input_checks: FAIL, no record of $BASE to corrupt" >>"$SUMMARY"
    failed=$((failed + 1))
fi
sed -nE 's/^([a-z_0-9]+(\/[A-Za-z_0-9.]+)?): (PASS|FAIL), (.*)/\3 \1: \4/p' "$SUMMARY"
echo "summary in $SUMMARY"
[[ $failed -eq 0 ]]
