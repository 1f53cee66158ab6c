#!/bin/sh
# ============================================================================
# run.sh
# Build and run the control unit testbenches
# ============================================================================

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD="$ROOT/build/control/unit"
UNIT="$ROOT/tests/unit/control"
COMMON="$ROOT/rtl/common"
RTL="$ROOT/rtl/control"
SEED=${SEED:-1}

mkdir -p "$BUILD"

build() {
    name=$1
    shift
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$name" -Mdir "$BUILD/$name" -o "$name" \
        "$UNIT/tb_control_pkg.sv" "$@" >"$BUILD/$name.build.log" 2>&1 \
        || { cat "$BUILD/$name.build.log"; echo "FAIL build $name"; exit 1; }
}

# A run passes when the testbench exits 0 and prints its summary line
run() {
    label=$1
    shift
    "$@" >"$BUILD/$label.log" 2>&1
    code=$?
    grep -E "^(FAIL|[0-9]+ passed)" "$BUILD/$label.log" | tail -25
    if [ $code -eq 0 ] && grep -q "^[0-9]* passed, 0 failed" "$BUILD/$label.log"; then
        echo "RUN PASS $label"
        return 0
    fi
    echo "RUN FAIL $label"
    return 1
}

# A negative control passes when the testbench reports failures
run_negative() {
    label=$1
    shift
    "$@" >"$BUILD/$label.log" 2>&1
    code=$?
    count=$(grep -c "^FAIL" "$BUILD/$label.log")
    if [ $code -ne 0 ] && [ "$count" -gt 0 ]; then
        echo "RUN PASS $label (caught, $count failing checks)"
        return 0
    fi
    echo "RUN FAIL $label (bad input not caught)"
    return 1
}

build tb_run_control \
    "$RTL/run_control.sv" "$UNIT/tb_run_control.sv"

build tb_time_receiver \
    "$RTL/run_control.sv" "$RTL/time_receiver.sv" \
    "$UNIT/tb_rc_driver.sv" "$UNIT/tb_time_receiver.sv"

# Planted divergence: the last output copy takes the stage-1 prefix instead
# of the binary time, which the copy assertion must report
sed 's/^\( *value <= \)binary\[WIDTH-1:0\];/\1copy == COPIES - 1 ? chunk_prefix[WIDTH-1:0] : binary[WIDTH-1:0];/' \
    "$RTL/time_receiver.sv" > "$BUILD/time_receiver_planted.sv"
if cmp -s "$RTL/time_receiver.sv" "$BUILD/time_receiver_planted.sv"; then
    echo "FAIL planted time copy: the fault found no line"
    exit 1
fi
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_time_receiver -Mdir "$BUILD/tb_time_receiver_planted" -o tb_time_receiver \
    "$UNIT/tb_control_pkg.sv" "$RTL/run_control.sv" "$BUILD/time_receiver_planted.sv" \
    "$UNIT/tb_rc_driver.sv" "$UNIT/tb_time_receiver.sv" >"$BUILD/tb_time_receiver_planted.build.log" 2>&1 \
    || { cat "$BUILD/tb_time_receiver_planted.build.log"; echo "FAIL build tb_time_receiver_planted"; exit 1; }

build tb_control \
    "$COMMON/sync_bit.sv" "$COMMON/reset_sync.sv" \
    "$RTL/run_control.sv" "$RTL/spi_slave.sv" "$RTL/bus_master.sv" \
    "$RTL/global_registers.sv" "$RTL/control.sv" "$RTL/bus_target.sv" \
    "$UNIT/tb_rc_driver.sv" "$UNIT/tb_register_block.sv" "$UNIT/tb_control.sv" \
    "$ROOT/tb/tb_register_bus_check.sv"

# Four-state run in Icarus
iverilog -g2012 -o "$BUILD/tb_control_reset.vvp" -s tb_control_reset \
    "$COMMON/sync_bit.sv" "$RTL/run_control.sv" "$RTL/spi_slave.sv" "$RTL/bus_master.sv" \
    "$RTL/global_registers.sv" "$RTL/control.sv" "$UNIT/tb_control_reset.sv" \
    >"$BUILD/tb_control_reset.build.log" 2>&1 \
    || { cat "$BUILD/tb_control_reset.build.log"; echo "FAIL build tb_control_reset"; exit 1; }

status=0
run run_control "$BUILD/tb_run_control/tb_run_control" +seed=$SEED || status=1
run_negative run_control_latency_33 "$BUILD/tb_run_control/tb_run_control" +seed=$SEED +edge_shift=-1 || status=1
run_negative run_control_latency_31 "$BUILD/tb_run_control/tb_run_control" +seed=$SEED +edge_shift=1 || status=1
run_negative run_control_flag_stuck "$BUILD/tb_run_control/tb_run_control" +seed=$SEED +plant_flag_stuck || status=1
run time_receiver "$BUILD/tb_time_receiver/tb_time_receiver" +seed=$SEED || status=1
run_negative time_receiver_ignore_hold "$BUILD/tb_time_receiver/tb_time_receiver" +seed=$SEED +ignore_hold || status=1
if "$BUILD/tb_time_receiver_planted/tb_time_receiver" +seed=$SEED >"$BUILD/time_receiver_planted.log" 2>&1; then
    echo "RUN FAIL time_receiver_planted_copy (diverging copy passed)"
    status=1
elif grep -q "output copy 5 differs" "$BUILD/time_receiver_planted.log"; then
    echo "RUN PASS time_receiver_planted_copy (caught, $(grep -m1 -o 'time_receiver output copy.*' "$BUILD/time_receiver_planted.log"))"
else
    echo "RUN FAIL time_receiver_planted_copy (failed without the copy assertion)"
    status=1
fi
run control "$BUILD/tb_control/tb_control" +seed=$SEED || status=1
run_negative control_plant_tag_reset "$BUILD/tb_control/tb_control" +seed=$SEED +plant_tag_reset || status=1
run_negative control_plant_target_reset "$BUILD/tb_control/tb_control" +seed=$SEED +plant_target_reset || status=1
run_negative control_plant_address_late "$BUILD/tb_control/tb_control" +seed=$SEED +plant_address_late || status=1
run control_reset vvp -N "$BUILD/tb_control_reset.vvp" || status=1
run_negative control_reset_no_por vvp -N "$BUILD/tb_control_reset.vvp" +no_por || status=1
run_negative ooc_summary_slow python3 "$ROOT/scripts/control_ooc_summary.py" "$ROOT/tests/cases/control/ooc_slow" || status=1
run_negative ooc_summary_two_seeds python3 "$ROOT/scripts/control_ooc_summary.py" "$ROOT/tests/cases/control/ooc_two_seeds" || status=1
exit $status
