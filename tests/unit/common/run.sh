#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the common block unit tests
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
UNIT="$ROOT/tests/unit/common"
RTL="$ROOT/rtl/common"
BUILD="$ROOT/build/commontest/main"
SELECTED="code fifo sync gray"
LONG_READS=1000000
TRAFFIC_READS=20000
QUICK=()
DEFINES=()
EXTRA=()

# --rtl, --build, --define and --extra build against a planted-fault copy
while [ $# -gt 0 ]; do
    case "$1" in
        --planted) shift; exec python3 "$UNIT/planted.py" "$@" ;;
        --groups)  SELECTED=$2; shift 2 ;;
        --short)   LONG_READS=0; TRAFFIC_READS=5000; shift ;;
        --quick)   LONG_READS=0; TRAFFIC_READS=2000; QUICK=(+quick); shift ;;
        --rtl)     RTL=$(cd "$2" && pwd); shift 2 ;;
        --build)   BUILD=$2; shift 2 ;;
        --define)  DEFINES+=("+define+$2"); shift 2 ;;
        --extra)   EXTRA+=("$2"); shift 2 ;;
        *)         echo "usage: run.sh [--groups 'code fifo sync gray'] [--short | --quick] [--planted]" >&2
                   exit 2 ;;
    esac
done

mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)
RESULTS="$BUILD/results.txt"
: > "$RESULTS"

# Every result line goes to the terminal and to the results file
emit() {
    grep -E "^(PASS|FAIL) " "$1" | tee -a "$RESULTS"
}

# A check that cannot run is a failing check
fail() {
    echo "FAIL $1: $2" | tee -a "$RESULTS"
}

selected() {
    case " $SELECTED " in *" $1 "*) return 0 ;; esac
    return 1
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
TOOLS_OK=1
if ! verilator --version 2>/dev/null | grep -q "^Verilator 5\.046 "; then
    fail tools.verilator "Verilator 5.046 not found ($(verilator --version 2>&1 | head -1))"
    TOOLS_OK=0
fi
if ! command -v yosys >/dev/null; then
    fail tools.yosys "yosys not found"
    TOOLS_OK=0
fi
if ! command -v python3 >/dev/null; then
    fail tools.python "python3 not found"
    TOOLS_OK=0
fi
if [ $TOOLS_OK -eq 0 ]; then
    echo "0 passed, $(grep -c "^FAIL " "$RESULTS") failed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Builds, side by side
# ----------------------------------------------------------------------------
# build <name> <top> <timescale> <sources...>
build() {
    local name=$1 top=$2 timescale=$3
    shift 3
    verilator --binary --timing --timescale "$timescale" -j 4 -Wno-fatal -Wno-lint -Wno-style \
        "${DEFINES[@]}" --top-module "$top" -Mdir "$BUILD/$name" -o "$name" \
        "$UNIT/common_check_pkg.sv" "$@" > "$BUILD/$name.build.log" 2>&1
}

# Block files from the selected folder, then any planted-fault wrappers
sources() {
    local file
    for file in "$@"; do echo "$RTL/$file"; done
    for file in "${EXTRA[@]}"; do echo "$file"; done
}

declare -A BUILDS
start_build() {
    local name=$1
    shift
    build "$name" "$@" &
    BUILDS[$name]=$!
}

if selected code; then
    start_build tb_code_8b10b tb_code_8b10b 1ns/1ps \
        $(sources encoder_8b10b.sv decoder_8b10b.sv) "$UNIT/tb_code_8b10b.sv"
fi
if selected fifo; then
    for depth in 9 2 4; do
        start_build tb_async_fifo_d$depth tb_async_fifo 1ps/1ps -GDEPTH_LOG2=$depth \
            $(sources gray_pkg.sv async_fifo.sv) "$UNIT/tb_clock_pair.sv" "$UNIT/tb_async_fifo.sv"
    done
fi
if selected sync; then
    start_build tb_synchronizers tb_synchronizers 1ps/1ps \
        $(sources sync_bit.sv reset_sync.sv pulse_sync.sv) "$UNIT/tb_clock_pair.sv" "$UNIT/tb_synchronizers.sv"
fi
if selected gray; then
    start_build tb_gray tb_gray 1ns/1ps $(sources gray_pkg.sv) "$UNIT/tb_gray.sv"
fi

# Synthesis of the default FIFO and the synchronizers
synthesize() {
    local top=$1
    shift
    yosys -q -l "$BUILD/$top.yosys.log" \
        -p "read_slang $* --top $top; synth_ecp5 -nowidelut -top $top; write_json $BUILD/$top.json" \
        > /dev/null 2>&1
}
declare -A SYNTHESES
if selected fifo; then
    synthesize async_fifo $(sources gray_pkg.sv async_fifo.sv) &
    SYNTHESES[async_fifo]=$!
fi
if selected sync; then
    for top in sync_bit reset_sync pulse_sync; do
        synthesize $top $(sources sync_bit.sv reset_sync.sv pulse_sync.sv) &
        SYNTHESES[$top]=$!
    done
    # Three copies of the last stage, and a bad input whose copies merge
    yosys -q -l "$BUILD/reset_sync_copies.yosys.log" \
        -p "read_slang -G COPIES=3 $(sources reset_sync.sv) --top reset_sync; synth_ecp5 -nowidelut -top reset_sync; write_json $BUILD/reset_sync_copies.json" \
        > /dev/null 2>&1 &
    SYNTHESES[reset_sync_copies]=$!
    synthesize merged_copies "$ROOT/tests/cases/common/merged_copies.sv" &
    SYNTHESES[merged_copies]=$!
fi

if selected code; then
    python3 "$UNIT/code_8b10b_ref.py" "$BUILD/tables" > "$BUILD/tables.log" 2>&1 \
        || fail code.reference_tables "$(tail -3 "$BUILD/tables.log")"
fi

BUILT=()
for name in "${!BUILDS[@]}"; do
    if wait "${BUILDS[$name]}"; then
        BUILT+=("$name")
    else
        fail "build.$name" "Verilator build failed, see $BUILD/$name.build.log"
    fi
done

built() {
    local name
    for name in "${BUILT[@]}"; do [ "$name" = "$1" ] && return 0; done
    return 1
}

# ----------------------------------------------------------------------------
# Simulations, side by side
# ----------------------------------------------------------------------------
declare -A RUNS
# simulate <label> <binary> <arguments...>
simulate() {
    local label=$1 binary=$2
    shift 2
    if ! built "$binary"; then
        fail "run.$label" "not built"
        return
    fi
    (cd "$BUILD" && timeout 1200 "$BUILD/$binary/$binary" "$@" > "$BUILD/$label.log" 2>&1) &
    RUNS[$label]=$!
}

if selected code; then
    simulate code tb_code_8b10b +tables="$BUILD/tables"
fi
if selected fifo; then
    # Input FIFO (100 to 83.33 MHz), the reverse, and output FIFO (83.33 to 125 MHz)
    simulate fifo_w100_r83 tb_async_fifo_d9 +label=fifo_w100_r83 +write_period=10000 \
        +read_period=12000 +drift_ppm=31 +traffic_reads=$TRAFFIC_READS "${QUICK[@]}" +verilator+seed+11
    simulate fifo_w83_r100 tb_async_fifo_d9 +label=fifo_w83_r100 +write_period=12000 \
        +read_period=10000 +drift_ppm=-23 +traffic_reads=$TRAFFIC_READS "${QUICK[@]}" +verilator+seed+12
    simulate fifo_w83_r125 tb_async_fifo_d9 +label=fifo_w83_r125 +write_period=12000 \
        +read_period=8000 +drift_ppm=17 +traffic_reads=$TRAFFIC_READS "${QUICK[@]}" +verilator+seed+13
    simulate fifo_w125_r83 tb_async_fifo_d9 +label=fifo_w125_r83 +write_period=8000 \
        +read_period=12000 +drift_ppm=-41 +traffic_reads=$TRAFFIC_READS "${QUICK[@]}" +verilator+seed+14

    # Smallest and a shallow depth, so that wrap and full come often
    simulate fifo_d4_w100_r83 tb_async_fifo_d2 +label=fifo_d4_w100_r83 +write_period=10000 \
        +read_period=12000 +drift_ppm=31 +traffic_reads=$TRAFFIC_READS "${QUICK[@]}" +verilator+seed+15
    simulate fifo_d16_w83_r125 tb_async_fifo_d4 +label=fifo_d16_w83_r125 +write_period=12000 \
        +read_period=8000 +drift_ppm=17 +traffic_reads=$TRAFFIC_READS "${QUICK[@]}" +verilator+seed+16

    # Nearly equal clocks whose phase drifts through every value and back
    if [ "$LONG_READS" -gt 0 ]; then
        simulate fifo_drift tb_async_fifo_d9 +label=fifo_drift +write_period=10000 \
            +read_period=10000 +drift_ppm=50 +wander_ppm=400 +traffic_reads=$TRAFFIC_READS "${QUICK[@]}" \
            +long_reads=$LONG_READS +verilator+seed+17
    fi
fi
if selected sync; then
    simulate sync tb_synchronizers +verilator+seed+21
fi
if selected gray; then
    simulate gray tb_gray +verilator+seed+31
fi

for label in "${!RUNS[@]}"; do
    wait "${RUNS[$label]}"
    echo $? > "$BUILD/$label.exit"
done

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
for label in code fifo_w100_r83 fifo_w83_r100 fifo_w83_r125 fifo_w125_r83 fifo_d4_w100_r83 \
             fifo_d16_w83_r125 fifo_drift sync gray; do
    [ -n "${RUNS[$label]:-}" ] || continue
    log="$BUILD/$label.log"
    emit "$log"
    if [ "$(cat "$BUILD/$label.exit")" = 124 ]; then
        fail "run.$label" "timed out"
    elif ! grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$log"; then
        fail "run.$label" "no summary line, see $log"
    elif grep -qE "^[0-9]+ passed, 0 failed$" "$log" && [ "$(cat "$BUILD/$label.exit")" != 0 ]; then
        fail "run.$label" "exit code $(cat "$BUILD/$label.exit") after a clean summary"
    fi
done

for top in async_fifo sync_bit reset_sync pulse_sync reset_sync_copies merged_copies; do
    [ -n "${SYNTHESES[$top]:-}" ] || continue
    if ! wait "${SYNTHESES[$top]}"; then
        fail "synth.$top" "Yosys failed, see $BUILD/$top.yosys.log"
        continue
    fi
    case $top in
        async_fifo) arguments=(--label fifo.netlist --block-rams 1 --sync sync_write_gray_first sync_write_gray
                               sync_release_gray_first sync_release_gray sync_hold_request_first
                               sync_hold_request sync_hold_ack_first sync_hold_ack) ;;
        sync_bit)   arguments=(--label sync_bit.netlist --sync sync_stages) ;;
        reset_sync) arguments=(--label reset_sync.netlist --sync sync_reset_stages) ;;
        pulse_sync) arguments=(--label pulse_sync.netlist --sync sync_toggle.sync_stages) ;;
        reset_sync_copies) arguments=(--label reset_sync_copies.netlist --sync sync_reset_stages
                                      --copies sync_reset_stages_last=3) ;;
        merged_copies)
            # The copy check must fail on copies that synthesis merged. This
            # tests the check itself, not the blocks, so it is a note when it
            # holds and a failure when it does not.
            if python3 "$UNIT/check_netlist.py" "$BUILD/merged_copies.json" --top merged_copies \
                    --label merged_copies --copies copies=3 > "$BUILD/merged_copies.netlist.log" 2>&1; then
                fail "netlist.copies_bad_input" "merged copies passed, see $BUILD/merged_copies.netlist.log"
            elif grep -q "^FAIL merged_copies.copies.copies: .* bits on 1 nets" "$BUILD/merged_copies.netlist.log"; then
                echo "NOTE netlist.copies_bad_input: merged copies caught ($(grep -c '^FAIL' "$BUILD/merged_copies.netlist.log") failing check)" | tee -a "$RESULTS"
            else
                fail "netlist.copies_bad_input" "no result, see $BUILD/merged_copies.netlist.log"
            fi
            continue ;;
    esac
    [ "$top" = reset_sync_copies ] && top_name=reset_sync || top_name=$top
    python3 "$UNIT/check_netlist.py" "$BUILD/$top.json" --top $top_name "${arguments[@]}" > "$BUILD/$top.netlist.log" 2>&1
    emit "$BUILD/$top.netlist.log"
    grep -qE "^(PASS|FAIL) " "$BUILD/$top.netlist.log" || fail "netlist.$top" "no result, see $BUILD/$top.netlist.log"
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
PASSED=$(grep -c "^PASS " "$RESULTS")
FAILED=$(grep -c "^FAIL " "$RESULTS")
echo "$PASSED passed, $FAILED failed"
[ "$FAILED" -eq 0 ]
