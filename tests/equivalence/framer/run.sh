#!/usr/bin/env bash
# ============================================================================
# run.sh
# Output framer compared with its release 1.0 reference
# ============================================================================
# usage: [BUILD=dir] [REFERENCE=commit] run.sh [reference] [random] [bad] [pdr] [pdr_full] [bad_pdr]
# With no task, reference, random and bad run. The reference framer is the
# committed reference/output_framer_<commit>.sv, written by make_reference.sh.
# The reference task compares it with the commit's framer when the history
# holds that commit and reports it not checked otherwise. The pdr tasks run
# SymbiYosys on framer_equivalence.sby and take minutes each.
set -uo pipefail
cd "$(dirname "$0")"
here=$(pwd)
rtl=$here/../../../rtl

reference=${REFERENCE:-21e5a76}
work=$(realpath -m "${BUILD:-../../../build}")/equivalence/framer
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Reference framer, renamed, and a copy with a planted fault
# ----------------------------------------------------------------------------

cp "reference/output_framer_$reference.sv" "$work/output_framer_reference.sv" \
    || { echo "FAIL reference: no committed framer of $reference, write it with make_reference.sh"; exit 1; }
grep -q '^module output_framer_reference ' "$work/output_framer_reference.sv" \
    || { echo "FAIL reference: no module output_framer_reference in reference/output_framer_$reference.sv"; exit 1; }

sed 's/frame_sent    <= frame_sent + 1.b1;/frame_sent    <= frame_sent + 2'"'"'d2;/' \
    "$work/output_framer_reference.sv" > "$work/output_framer_planted.sv"
cmp -s "$work/output_framer_reference.sv" "$work/output_framer_planted.sv" \
    && { echo "FAIL bad: the planted fault found no line"; exit 1; }

passed=0
failed=0

build() {
    local name=$1 reference_file=$2
    shift 2
    verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --top-module framer_random_tb \
        -Mdir "$work/$name" -o framer_random_tb "$@" \
        framer_random_tb.sv framer_miter.sv "$rtl/transmit/output_framer.sv" "$reference_file" \
        > "$work/build_$name.log" 2>&1
}

random_run() {
    local name=$1 seed=$2 cycles=$3
    "$work/$name/framer_random_tb" +seed="$seed" +cycles="$cycles" > "$work/${name}_$seed.log" 2>&1
    grep -q '^PASS outputs equal' "$work/${name}_$seed.log"
}

for task in ${@:-reference random bad}; do
    case $task in

    # ------------------------------------------------------------------------
    # Committed reference against the history, where the history has it
    # ------------------------------------------------------------------------
    reference)
        ./make_reference.sh --check "$reference" > "$work/reference.log" 2>&1
        status=$?
        if [[ $status == 0 ]]; then
            echo "PASS reference: reference/output_framer_$reference.sv equals the framer at $reference"
            passed=$((passed + 1))
        elif [[ $status == 2 ]]; then
            echo "NOT CHECKED reference: commit $reference is not in this clone, the committed copy is used as it is"
        else
            echo "FAIL reference: $(head -1 "$work/reference.log")"
            sed -n '2,$p' "$work/reference.log" | sed 's/^/    /'
            failed=$((failed + 1))
        fi ;;

    # ------------------------------------------------------------------------
    # Random stimulus, short deskew and gap, then the image's parameters
    # ------------------------------------------------------------------------
    random)
        for shape in small full; do
            if [[ $shape == small ]]; then
                build $shape "$work/output_framer_reference.sv" -GDESKEW_SLOTS=4 -GGAP_SLOTS=2
            else
                build $shape "$work/output_framer_reference.sv" -GDESKEW_SLOTS=64 -GGAP_SLOTS=16
            fi || { echo "FAIL random $shape: build"; failed=$((failed + 1)); continue; }
            for seed in 1 2 3 4; do
                if random_run $shape $seed 500000; then
                    echo "PASS random $shape seed $seed: $(sed -n 2p "$work/${shape}_$seed.log")"
                    passed=$((passed + 1))
                else
                    echo "FAIL random $shape seed $seed"
                    sed 's/^/    /' "$work/${shape}_$seed.log" | head -8
                    failed=$((failed + 1))
                fi
            done
        done ;;

    # ------------------------------------------------------------------------
    # Bad input: a reference that counts two hits per push must be told apart
    # ------------------------------------------------------------------------
    bad)
        if ! build planted "$work/output_framer_planted.sv" -GDESKEW_SLOTS=4 -GGAP_SLOTS=2; then
            echo "FAIL bad: build"
            failed=$((failed + 1))
        elif random_run planted 1 500000; then
            echo "FAIL bad: the planted fault passed"
            failed=$((failed + 1))
        elif grep -q -E '^FAIL outputs differ|Assertion failed' "$work/planted_1.log"; then
            echo "PASS bad: planted fault found, $(grep -m1 -E '^mismatch|Assertion failed' "$work/planted_1.log")"
            passed=$((passed + 1))
        else
            echo "FAIL bad: no mismatch reported"
            failed=$((failed + 1))
        fi ;;

    # ------------------------------------------------------------------------
    # SymbiYosys: unbounded proofs with short and full deskew and gap, and
    # the proof against the planted fault
    # ------------------------------------------------------------------------
    pdr|pdr_full|bad_pdr)
        sby_task=${task#bad_}
        proof=$work/proof_$task
        mkdir -p "$proof"
        cp framer_equivalence.sby framer_miter.sv "$proof/"
        sed -i "s|^\.\./\.\./\.\./rtl/|$rtl/|" "$proof/framer_equivalence.sby"
        if [[ $task == bad_* ]]; then
            cp "$work/output_framer_planted.sv" "$proof/output_framer_reference.sv"
        else
            cp "$work/output_framer_reference.sv" "$proof/"
        fi
        (cd "$proof" && sby -f framer_equivalence.sby "$sby_task" > "$task.log" 2>&1)
        result=$(grep -m1 -E 'DONE \(' "$proof/$task.log" | sed 's/.*\] //')
        if [[ $task == bad_* ]]; then
            # The engine's FAIL is taken, because yosys-witness can stop while
            # it converts the trace, which turns the summary into ERROR
            if grep -q -E 'engine_0 \(abc pdr\) returned FAIL' "$proof/$task.log"; then
                echo "PASS $task: planted fault found, output $(grep -h -m1 -o 'asserted in frame [0-9]*' \
                    "$proof"/framer_equivalence_*/engine_0/logfile.txt)"
                passed=$((passed + 1))
            else
                echo "FAIL $task: planted fault not found, ${result:-no result}"
                failed=$((failed + 1))
            fi
        elif grep -q 'DONE (PASS' "$proof/$task.log"; then
            echo "PASS $task: $result, $(grep -m1 'Elapsed clock time' "$proof/$task.log" | sed 's/.*: //')"
            passed=$((passed + 1))
        else
            echo "FAIL $task: ${result:-no result}"
            grep -E 'Assert failed|ERROR' "$proof/$task.log" | head -5 | sed 's/^/    /'
            failed=$((failed + 1))
        fi ;;

    *)
        echo "FAIL $task: unknown task"
        failed=$((failed + 1)) ;;
    esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
