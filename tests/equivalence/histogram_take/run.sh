#!/usr/bin/env bash
# ============================================================================
# run.sh
# Histogram take rule proved against the held writes
# ============================================================================
# usage: [BUILD=dir] run.sh [depth2] [depth3] [bad_pop] [bad_take]
# With no task, all four run. depth2 and depth3 must pass, each bad task must
# be refuted.
set -uo pipefail
cd "$(dirname "$0")"
here=$(pwd)
rtl=$here/../../../rtl/sort

work=$(realpath -m "${BUILD:-../../../build}")/equivalence/histogram_take
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# ----------------------------------------------------------------------------
# One proof on a copy of the histogram RTL, with one line replaced or none
# ----------------------------------------------------------------------------

prove() {
    local task=$1 depth=$2 original=$3 replacement=$4
    local proof=$work/$task
    mkdir -p "$proof/src"
    cp "$rtl/sorter_pkg.sv" "$rtl/tot_histogram.sv" "$proof/src/"
    if [[ -n $original ]]; then
        python3 - "$proof/src/tot_histogram.sv" "$original" "$replacement" <<'PY' || return 2
import sys
path, original, replacement = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{path}: the text to replace occurs {text.count(original)} times")
open(path, "w").write(text.replace(original, replacement))
PY
    fi
    cp histogram_take.sby histogram_take_harness.sv "$proof/"
    sed -i "s|^\.\./\.\./\.\./rtl/sort/|$proof/src/|" "$proof/histogram_take.sby"
    (cd "$proof" && TMPDIR=/tmp timeout 300 sby -f histogram_take.sby "$depth" > sby.log 2>&1)
    return 0
}

for task in ${@:-depth2 depth3 bad_pop bad_take}; do
    case $task in
    depth2|depth3)
        prove "$task" "$task" "" "" ;;
    bad_pop)
        prove bad_pop depth2 \
            "held_count >= HOLD_WIDTH'(2) && int'(held_age[1])" \
            "held_count > HOLD_WIDTH'(2) && int'(held_age[1])" ;;
    bad_take)
        prove bad_take depth2 \
            "take_read ? holding && int'(held_age[0])" \
            "take_read ? int'(held_age[0])" ;;
    *)
        echo "FAIL $task: unknown task"
        failed=$((failed + 1))
        continue ;;
    esac
    status=$?
    log=$work/$task/sby.log
    engine=$(ls "$work/$task"/histogram_take_*/engine_0/logfile.txt 2>/dev/null | head -n 1)
    if [[ $status -ne 0 ]]; then
        echo "FAIL $task: the planted text was not found"
        failed=$((failed + 1))
    elif [[ $task == bad_* ]]; then
        if grep -q -E 'engine_0 \(abc pdr\) returned FAIL' "$log"; then
            echo "PASS $task: refuted, $(grep -h -m1 -o 'asserted in frame [0-9]*' "$engine")"
            passed=$((passed + 1))
        else
            echo "FAIL $task: not refuted, $(grep -m1 -o 'DONE (.*' "$log" || echo no result)"
            failed=$((failed + 1))
        fi
    elif grep -q 'DONE (PASS' "$log"; then
        echo "PASS $task: $(grep -m1 -o 'DONE (.*' "$log"), $(grep -h -m1 -o 'Property proved.*' "$engine" | tr -s ' ')"
        passed=$((passed + 1))
    else
        echo "FAIL $task: $(grep -m1 -o 'DONE (.*' "$log" || echo no result)"
        grep -E 'Assert failed|ERROR' "$log" | head -5 | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
