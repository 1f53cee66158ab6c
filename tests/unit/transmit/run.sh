#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds the transmit testbench and runs every case
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

BUILD=build/transmit/unit
CASES=tests/cases/transmit
RTL="rtl/common/gray_pkg.sv rtl/common/encoder_8b10b.sv rtl/common/reset_sync.sv
     rtl/common/async_fifo.sv rtl/transmit/lane_gearbox.sv rtl/transmit/output_framer.sv
     rtl/transmit/transmit.sv tests/unit/transmit/transmit_tb.sv"
mkdir -p $BUILD

# ----------------------------------------------------------------------------
# Builds: the design as specified, and one with a deskew slot every 80 slots
# ----------------------------------------------------------------------------
for deskew in 64 80; do
    verilator --binary --timing --timescale 1ns/1ps -j 0 \
        --top-module transmit_tb -GDESKEW_SLOTS=$deskew -Mdir $BUILD/deskew$deskew \
        -o transmit_tb $RTL > $BUILD/build_deskew$deskew.log 2>&1 \
        || { cat $BUILD/build_deskew$deskew.log; echo "0 passed, 1 failed"; exit 1; }
done

passed=0
failed=0

# ----------------------------------------------------------------------------
# Cases that must pass
# ----------------------------------------------------------------------------
for name in frames deadline epoch reset capacity burst burst_reset overload; do
    log=$BUILD/$name.log
    if $BUILD/deskew64/transmit_tb +case=$CASES/$name.txt > $log 2>&1; then
        echo "PASS case $name: $(grep -E '^[0-9]+ passed' $log)"
        passed=$((passed + 1))
    else
        echo "FAIL case $name: $(grep -E '^[0-9]+ passed' $log || echo 'no total')"
        grep '^FAIL' $log | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

# ----------------------------------------------------------------------------
# Bad inputs: each must fail the named check
# ----------------------------------------------------------------------------
bad() {
    local name=$1 check=$2 build=$3
    shift 3
    local log=$BUILD/bad_$name.log
    if $BUILD/$build/transmit_tb "$@" > $log 2>&1; then
        echo "FAIL bad input $name: testbench passed, '$check' should have failed"
        failed=$((failed + 1))
    elif grep -q "^FAIL $check" $log; then
        echo "PASS bad input $name: '$check' failed as it must"
        passed=$((passed + 1))
    else
        echo "FAIL bad input $name: '$check' did not fail"
        grep '^FAIL' $log | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

bad expectation   "frames as expected"     deskew64 +case=$CASES/bad_expectation.txt
bad counter       "counter deadline"       deskew64 +case=$CASES/bad_counter.txt
bad register      "bus read"               deskew64 +case=$CASES/bad_counter.txt
bad silence       "bus silent"             deskew64 +case=$CASES/bad_counter.txt
bad deskew        "deskew slot every 64"   deskew80 +case=$CASES/burst.txt
bad line          "lane 1 line code"       deskew64 +case=$CASES/frames.txt +flip_cycle=2100
bad latency       "read to last nibble"    deskew64 +case=$CASES/burst.txt +latency_limit=8
bad gap           "idle slots after reset" deskew64 +case=$CASES/reset.txt +gap_slots=24
bad spacing       "frame spacing"          deskew64 +case=$CASES/overload.txt +spacing_until=6334

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
