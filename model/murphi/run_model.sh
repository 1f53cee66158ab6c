#!/bin/sh
# ============================================================================
# run_model.sh
# Build and run one rumur verifier, judge its result
# ============================================================================
#
# usage: run_model.sh NAME MODEL.m BUILD_DIR EXPECT [sed expression ...]
# EXPECT is "pass", or the assertion text a broken variant must fail on.

set -u
name=$1
model=$2
build=$3
expect=$4
shift 4

mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"
for expression in "$@"; do
    sed -i "$expression" "$source"
done

# A rewrite that matched nothing would silently check the good model again.
if [ $# -gt 0 ] && cmp -s "$model" "$source"; then
    echo "FAIL $name: variant rewrite changed nothing"
    exit 1
fi

# A broken variant runs on one thread, so that its trace is the shortest and
# the same on every run. MODEL_THREADS limits the good models on a shared host.
threads=${MODEL_THREADS:-0}
if [ "$expect" != pass ]; then
    threads=1
fi

rumur --colour off --threads $threads --output "$build/$name.c" "$source" || { echo "FAIL $name: rumur"; exit 1; }
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: gcc"; exit 1; }

start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$//')
failure=$(grep -E 'Assertion failed|Invariant .* failed|Liveness .* failed|deadlock|not hit' "$build/$name.log" | head -1 | sed 's/^[[:space:]]*//')
summary="$name: ${explored:-no state count}, ${seconds} s wall"

if [ $status -eq 124 ]; then
    echo "FAIL $summary: time-out after 300 s"
    exit 1
fi
if [ -z "$explored" ]; then
    echo "FAIL $summary: no result line in $build/$name.log"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "PASS $summary"
        exit 0
    fi
    echo "FAIL $summary: ${failure:-exit status $status}"
    exit 1
fi

if [ $status -ne 0 ] && printf '%s\n' "$failure" | grep -qF "$expect"; then
    echo "PASS $summary: fails as expected ($failure)"
    exit 0
fi
echo "FAIL $summary: expected a failure on \"$expect\", got ${failure:-exit status $status}"
exit 1
