#!/usr/bin/env bash
# ============================================================================
# run.sh
# Receive register copies proved equal to their sources
# ============================================================================
# usage: [BUILD=dir] run.sh [side] [time] [parser] [bad_side] [bad_time] [bad_parser] [bad_ready]
# With no task, all seven run. side, time and parser must pass, each bad task
# must be refuted.
set -uo pipefail
cd "$(dirname "$0")"
here=$(pwd)
rtl=$here/../../../rtl

work=$(realpath -m "${BUILD:-../../../build}")/equivalence/receive_copies
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# ----------------------------------------------------------------------------
# One proof on a copy of the RTL, with one line replaced or none
# ----------------------------------------------------------------------------

prove() {
    local task=$1 sby_task=$2 file=$3 original=$4 replacement=$5
    local proof=$work/$task
    mkdir -p "$proof/src"
    cp "$rtl"/common/decoder_8b10b.sv "$rtl"/receive/*.sv "$rtl"/control/time_receiver.sv "$proof/src/"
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
    cp receive_copies.sby ./*_harness.sv "$proof/"
    sed -i "s|^\.\./\.\./\.\./rtl/[a-z]*/|$proof/src/|" "$proof/receive_copies.sby"
    (cd "$proof" && TMPDIR=/tmp timeout 600 sby -f receive_copies.sby "$sby_task" > sby.log 2>&1)
    return 0
}

result_of() {
    local line
    line=$(grep -m1 -E 'DONE \(' "$work/$1/sby.log" 2>/dev/null | sed 's/.*\] //')
    echo "${line:-no result}"
}

for task in ${@:-side time parser bad_side bad_time bad_parser bad_ready}; do
    case $task in
    side|time|parser)
        prove "$task" "$task" "" "" "" ;;
    bad_side)
        prove bad_side side receive_side.sv \
            "copy_index      <= plan_index;" \
            "copy_index      <= g == GROUPS - 1 ? engine_index : plan_index;" ;;
    bad_time)
        prove bad_time time time_receiver.sv \
            "value <= binary[WIDTH-1:0];" \
            "value <= copy == COPIES - 1 ? chunk_prefix[WIDTH-1:0] : binary[WIDTH-1:0];" ;;
    bad_parser)
        prove bad_parser parser frame_parser.sv \
            "hit_last <= hit_byte == 3'd3;" \
            "hit_last <= hit_byte == 3'd2;" ;;
    bad_ready)
        prove bad_ready parser frame_parser.sv \
            "hit_ready <= link_up_q && in_frame && field == HITS && !too_long;" \
            "hit_ready <= in_frame && field == HITS && !too_long;" ;;
    *)
        echo "FAIL $task: unknown task"
        failed=$((failed + 1))
        continue ;;
    esac
    status=$?
    log=$work/$task/sby.log
    engine_log=$(ls "$work/$task"/receive_copies_*/engine_0/logfile.txt 2>/dev/null | head -1)
    if [[ $status -ne 0 ]]; then
        echo "FAIL $task: the planted line was not found"
        failed=$((failed + 1))
    elif [[ $task == bad_* ]]; then
        # The engine's FAIL is taken, because yosys-witness can stop while
        # it converts the trace, which turns the summary into ERROR
        if grep -q -E 'engine_0 \(abc pdr\) returned FAIL' "$log"; then
            echo "PASS $task: refuted, $(grep -h -m1 -o 'asserted in frame [0-9]*' "$engine_log")"
            passed=$((passed + 1))
        else
            echo "FAIL $task: not refuted, $(result_of "$task")"
            failed=$((failed + 1))
        fi
    elif grep -q 'DONE (PASS' "$log" && [[ $(grep -c '\$assert' "$work/$task"/receive_copies_*/model/design_prep.il) -gt 0 ]]; then
        echo "PASS $task: $(result_of "$task"), $(grep -h -m1 -o 'Property proved.*' "$engine_log" | tr -s ' ')"
        passed=$((passed + 1))
    else
        echo "FAIL $task: $(result_of "$task")"
        grep -E 'Assert failed|ERROR' "$log" | head -5 | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
