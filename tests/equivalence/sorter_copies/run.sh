#!/usr/bin/env bash
# ============================================================================
# run.sh
# Sorter register copies proved equal to their sources
# ============================================================================
# usage: [BUILD=dir] run.sh [prove] [redundant] [lane] [bad_frontier] [bad_flush] [bad_flag] [bad_lane]
# With no task, all seven run. prove, redundant and lane must pass, each bad
# task must be refuted. The lane tasks prove the lane's own copies on the
# lane alone.
set -uo pipefail
cd "$(dirname "$0")"
here=$(pwd)
rtl=$here/../../../rtl/sort

work=$(realpath -m "${BUILD:-../../../build}")/equivalence/sorter_copies
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# ----------------------------------------------------------------------------
# One proof on a copy of the sort RTL, with one line replaced or none
# ----------------------------------------------------------------------------

prove() {
    local task=$1 file=$2 original=$3 replacement=$4 script=${5:-sorter_copies}
    local proof=$work/$task
    mkdir -p "$proof/src"
    cp "$rtl"/*.sv "$proof/src/"
    if [[ -n $file ]]; then
        python3 - "$proof/src/$file" "$original" "$replacement" <<'PY' || return 2
import sys
path, original, replacement = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{path}: the line to replace occurs {text.count(original)} times")
open(path, "w").write(text.replace(original, replacement))
PY
    fi
    cp "$script.sby" sorter_copies_harness.sv "$proof/"
    sed -i "s|^\.\./\.\./\.\./rtl/sort/|$proof/src/|" "$proof/$script.sby"
    (cd "$proof" && TMPDIR=/tmp timeout 600 sby -f "$script.sby" > sby.log 2>&1)
    return 0
}

result_of() {
    local line
    line=$(grep -m1 -E 'DONE \(' "$work/$1/sby.log" 2>/dev/null | sed 's/.*\] //')
    echo "${line:-no result}"
}

for task in ${@:-prove redundant lane bad_frontier bad_flush bad_flag bad_lane}; do
    case $task in
    prove)
        prove prove "" "" "" ;;
    redundant)
        prove redundant sorter.sv \
            "histogram_flush <= discard_pending || !released || !now_valid || epoch_change;" \
            "histogram_flush <= discard_pending || !now_valid || epoch_change;" ;;
    lane)
        prove lane "" "" "" lane_copies ;;
    bad_frontier)
        prove bad_frontier read_sequencer.sv \
            "value <= to_next ? {value[9:3] + 1'b1, 3'b000} : value + 1'b1;" \
            "value <= value + 1'b1;" ;;
    bad_flush)
        prove bad_flush sorter.sv \
            "histogram_flush <= discard_pending || !released || !now_valid || epoch_change;" \
            "histogram_flush <= discard_pending || !released || !now_valid;" ;;
    bad_flag)
        prove bad_flag read_sequencer.sv \
            "assign own_stay[k]   = own_here[k] || (set_group[k] && set_index[k][2:0] == position);" \
            "assign own_stay[k]   = own_here[k];" ;;
    bad_lane)
        prove bad_lane sorter_lane.sv \
            "s1_bucket_inverse <= ~bucket_of(granted_hit);" \
            "s1_bucket_inverse <= bucket_of(granted_hit);" lane_copies ;;
    *)
        echo "FAIL $task: unknown task"
        failed=$((failed + 1))
        continue ;;
    esac
    status=$?
    log=$work/$task/sby.log
    if [[ $status -ne 0 ]]; then
        echo "FAIL $task: the planted line was not found"
        failed=$((failed + 1))
    elif [[ $task == bad_* ]]; then
        # The engine's FAIL is taken, because yosys-witness can stop while
        # it converts the trace, which turns the summary into ERROR
        if grep -q -E 'engine_0 \(abc pdr\) returned FAIL' "$log"; then
            echo "PASS $task: refuted, $(grep -h -m1 -o 'asserted in frame [0-9]*' \
                "$work/$task"/*/engine_0/logfile.txt)"
            passed=$((passed + 1))
        else
            echo "FAIL $task: not refuted, $(result_of "$task")"
            failed=$((failed + 1))
        fi
    elif grep -q 'DONE (PASS' "$log"; then
        echo "PASS $task: $(result_of "$task"), $(grep -h -m1 -o 'Property proved.*' \
            "$work/$task"/*/engine_0/logfile.txt | tr -s ' ')"
        passed=$((passed + 1))
    else
        echo "FAIL $task: $(result_of "$task")"
        grep -E 'Assert failed|ERROR' "$log" | head -5 | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
