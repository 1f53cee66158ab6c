#!/usr/bin/env bash
# ============================================================================
# run_top.sh
# Generate, simulate and compare one top-level case
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."
ROOT=$(pwd)
export PYTHONPATH=$ROOT/model

usage() {
    echo "usage: tests/run_top.sh <case name or .yaml> [--icarus] [--limit-us N] [--build-only | --stimulus-only | --stimulus-ready]" >&2
    echo "       tests/run_top.sh --list ci|long [--jobs N]" >&2
    exit 2
}

[[ $# -ge 1 ]] || usage

# ----------------------------------------------------------------------------
# A list of cases, run side by side after one build
# ----------------------------------------------------------------------------
if [[ $1 == --list ]]; then
    LIST=tests/cases/top/${2:-ci}_cases.txt
    JOBS=${4:-${CHECK_CORES:-$(nproc)}}
    [[ -f $LIST ]] || usage
    NAMES=$(grep -v '^#' "$LIST" | cut -d' ' -f1 | grep .)
    TOP_BUILD=${BUILD:-$ROOT/build}/verify/top
    RESULTS=$TOP_BUILD/results
    rm -rf "$RESULTS"
    mkdir -p "$RESULTS"

    # One simulator build, made while the stimuli are written
    tests/run_top.sh "$(echo "$NAMES" | head -1)" --build-only >"$RESULTS/build.log" 2>&1 &
    BUILDER=$!
    echo "$NAMES" | xargs -P "$JOBS" -I{} sh -c 'tests/run_top.sh {} --stimulus-only >"$0/{}.log" 2>&1' "$RESULTS"
    if ! wait $BUILDER; then
        cat "$RESULTS/build.log"
        exit 1
    fi

    # Longest stimulus first, so that the last cases to start are short ones
    ORDER=$(for name in $NAMES; do
                end=$(awk '$1 == "end_ps" {print $2}' "$TOP_BUILD/$name/stimulus/config.txt" 2>/dev/null)
                echo "${end:-0} $name"
            done | sort -rn | cut -d' ' -f2)
    echo "$ORDER" | \
        xargs -P "$JOBS" -I{} sh -c 'tests/run_top.sh {} --stimulus-ready >>"$0/{}.log" 2>&1; echo $? >"$0/{}.status"' "$RESULTS"
    passed=0
    failed=0
    expected=0
    MISSES=tests/misses/top_cases.txt
    while read -r name rest; do
        [[ -z $name || $name == \#* ]] && continue
        if [[ $rest != xfail:* ]] && grep -q "^$name " "$MISSES" 2>/dev/null; then
            rest="xfail: $(grep "^$name " "$MISSES" | head -1 | cut -d' ' -f2-)"
        fi
        if [[ $(cat "$RESULTS/$name.status" 2>/dev/null) == 0 && $rest == xfail:* ]]; then
            echo "FAIL $name passes but is listed as expected to fail; update the list"
            failed=$((failed + 1))
        elif [[ $(cat "$RESULTS/$name.status" 2>/dev/null) == 0 ]]; then
            echo "PASS $name: $(tail -1 "$RESULTS/$name.log")"
            passed=$((passed + 1))
        elif [[ $rest == xfail:* ]]; then
            echo "XFAIL $name (${rest#xfail: }): $(grep -E '^[0-9]+ passed' "$RESULTS/$name.log" | tail -1)"
            expected=$((expected + 1))
        else
            echo "FAIL $name: $(grep -E '^[0-9]+ passed' "$RESULTS/$name.log" | tail -1), see $RESULTS/$name.log"
            failed=$((failed + 1))
        fi
    done <"$LIST"
    echo "simulation times, longest first:"
    grep -h "^simulation of" "$RESULTS"/*.log | sed -E 's/^simulation of ([^:]+): exit ([^,]+), ([0-9]+) s, cpu ([0-9]+) s.*/\4 \3 \1 \2/' | \
        sort -rn | awk '{printf "    %-24s %6d s cpu %6d s wall  exit %s\n", $3, $1, $2, $4}'
    echo "$expected expected failures"
    echo "$passed passed, $failed failed"
    [[ $failed -eq 0 ]]
    exit
fi

CASE=$1
shift
SIMULATOR=verilator
LIMIT_US=3000
BUILD_ONLY=0
STIMULUS=write
while [[ $# -gt 0 ]]; do
    case $1 in
        --icarus)         SIMULATOR=icarus ;;
        --limit-us)       LIMIT_US=$2; shift ;;
        --build-only)     BUILD_ONLY=1 ;;
        --stimulus-only)  STIMULUS=only ;;
        --stimulus-ready) STIMULUS=ready ;;
        *)                usage ;;
    esac
    shift
done
[[ -f $CASE ]] || CASE=tests/cases/top/$CASE.yaml
[[ -f $CASE ]] || { echo "FAIL: no case $CASE" >&2; exit 1; }
NAME=$(basename "$CASE" .yaml)

BUILD=${BUILD:-$ROOT/build}/verify/top
WORK=$BUILD/$NAME
mkdir -p "$WORK"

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
[[ -f rtl/top/readout_top.sv ]] || { echo "FAIL: rtl/top/readout_top.sv does not exist yet" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
if [[ $STIMULUS == ready ]]; then
    [[ -f $WORK/stimulus/config.txt ]] || { echo "FAIL: stimulus of $NAME was not written"; exit 1; }
    rm -f "$WORK/record.txt"
elif [[ $BUILD_ONLY == 0 ]]; then
    rm -rf "$WORK/stimulus" "$WORK/record.txt"
    python3 -m readout_model stimulus "$CASE" "$WORK/stimulus" || { echo "FAIL: stimulus"; exit 1; }
    [[ $STIMULUS == only ]] && exit 0
fi

# ----------------------------------------------------------------------------
# Image identification
# ----------------------------------------------------------------------------
# The simulator gets the values that synthesis would set, and its build
# keeps the file for the comparison.
if ! python3 scripts/build_id.py "$WORK/build_id.json" >"$WORK/build_id.log" 2>&1 ||
        ! IDENTIFIER=$(python3 scripts/build_id.py --read "$WORK/build_id.json" 2>>"$WORK/build_id.log"); then
    cat "$WORK/build_id.log"
    echo "FAIL: image identification, see $WORK/build_id.log"
    exit 1
fi
read -r BUILD_ID BUILD_STATE <<< "$IDENTIFIER"

# ----------------------------------------------------------------------------
# Simulator, rebuilt when a source or the identification changes
# ----------------------------------------------------------------------------
# Verilator's -O3 with -O1 for the C++ runs a case 2.4 times faster than -O2
# with the default -Os, for 1.4 times the compile time.
VERILATOR_ARGS=(--binary --timing --timescale 1ps/1ps -O3 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style
                --top-module readout_tb -GBUILD_ID=32\'d$BUILD_ID -GBUILD_STATE=2\'d$BUILD_STATE
                ${VERILATOR_FLAGS:-})
ICARUS_ARGS=(-g2012 -s readout_tb -Preadout_tb.BUILD_ID=$BUILD_ID -Preadout_tb.BUILD_STATE=$BUILD_STATE)
HASH=$( (cat "${PRIMS[@]}" "${SOURCES[@]}" "${TB[@]}"; echo "${VERILATOR_ARGS[*]} ${ICARUS_ARGS[*]}") \
    | sha1sum | cut -c1-12)
if [[ $SIMULATOR == verilator ]]; then
    OBJ=$BUILD/obj_verilator
    if [[ ! -x $OBJ/Vreadout_tb || $(cat "$OBJ/hash" 2>/dev/null) != "$HASH" ]]; then
        rm -rf "$OBJ"
        echo "building readout_tb with Verilator"
        if ! verilator "${VERILATOR_ARGS[@]}" -Mdir "$OBJ" --build-jobs "${CHECK_CORES:-$(nproc)}" \
                "${PRIMS[@]}" "${SOURCES[@]}" "${TB[@]}" >"$BUILD/verilator_build.log" 2>&1; then
            echo "FAIL: Verilator build, see $BUILD/verilator_build.log"
            exit 1
        fi
        cp "$WORK/build_id.json" "$OBJ/build_id.json"
        echo "$HASH" >"$OBJ/hash"
    fi
    RUN=("$OBJ/Vreadout_tb")
else
    OBJ=$BUILD/obj_icarus
    mkdir -p "$OBJ"
    if [[ ! -f $OBJ/readout_tb.vvp || $(cat "$OBJ/hash" 2>/dev/null) != "$HASH" ]]; then
        echo "building readout_tb with Icarus"
        if ! iverilog "${ICARUS_ARGS[@]}" -o "$OBJ/readout_tb.vvp" \
                "${PRIMS[@]}" "${SOURCES[@]}" "${TB[@]}" >"$BUILD/icarus_build.log" 2>&1; then
            echo "FAIL: Icarus build, see $BUILD/icarus_build.log"
            exit 1
        fi
        cp "$WORK/build_id.json" "$OBJ/build_id.json"
        echo "$HASH" >"$OBJ/hash"
    fi
    RUN=(vvp -n "$OBJ/readout_tb.vvp")
fi

[[ $BUILD_ONLY == 1 ]] && exit 0

# ----------------------------------------------------------------------------
# Simulation and comparison
# ----------------------------------------------------------------------------
TIMEFORMAT='%0R %0U %0S'
{ time "${RUN[@]}" +stimulus="$WORK/stimulus" +record="$WORK/record.txt" +limit_ps=$((LIMIT_US * 1000000)) \
    >"$WORK/simulation.log" 2>&1; } 2>"$WORK/time.txt"
STATUS=$?
read -r WALL USER SYSTEM <"$WORK/time.txt"
echo "simulation of $NAME: exit $STATUS, $WALL s, cpu $((USER + SYSTEM)) s, log $WORK/simulation.log"
tail -2 "$WORK/simulation.log"
READOUT_BUILD_ID_FILE=$OBJ/build_id.json python3 -m readout_model compare "$CASE" "$WORK/record.txt" \
    | tee "$WORK/compare.log"
RESULT=$?
XFAIL=$(python3 -c "import yaml,sys; print(yaml.safe_load(open(sys.argv[1])).get('expect_fail') or '')" "$CASE")
if [[ $RESULT -ne 0 && -n $XFAIL ]]; then
    echo "$NAME is expected to fail: $XFAIL"
fi
exit $RESULT
