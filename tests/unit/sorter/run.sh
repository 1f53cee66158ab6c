#!/bin/bash
# ============================================================================
# run.sh
# Builds the sorter testbench and runs it on every sorter case
# ============================================================================
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/sort/tb_sorter"
cases="$root/tests/cases/sorter"
mkdir -p "$build"

rtl=(sorter_pkg.sv lut_fifo.sv sorter_lane.sv read_sequencer.sv merge_node.sv lane_merge.sv counter_bank.sv fiber_filter.sv
     tot_histogram.sv sorter.sv)

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 \
  --top-module tb_sorter -Mdir "$build/obj" -o tb \
  "${rtl[@]/#/$root/rtl/sort/}" "$here/tb_sorter.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
selected=("$@")
all_cases=0
[ ${#selected[@]} -eq 0 ] && all_cases=1 && selected=("$cases"/*.txt)
for case in "${selected[@]}"; do
  name=$(basename "$case" .txt)
  "$build/obj/tb" +case="$case" > "$build/$name.log" 2>&1
  status=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/$name.log" | tail -n 1)
  if [ -z "$summary" ]; then
    failed=$((failed + 1))
    echo "FAIL $name ended without a summary (exit $status)"
    grep -E "Error|error|FAIL" "$build/$name.log" | head -10
    continue
  fi
  set -- $summary
  passed=$((passed + $1)); failed=$((failed + $3))
  if [ "$status" -ne 0 ] || [ "$3" -ne 0 ] || grep -q "%Error" "$build/$name.log"; then
    [ "$3" -eq 0 ] && failed=$((failed + 1))
    echo "FAIL $name: $summary"
    grep -E "FAIL|%Error" "$build/$name.log" | head -20
  else
    echo "PASS $name: $summary"
  fi
done
# Counter bank on its own, when every case was asked for
if [ $all_cases -eq 1 ]; then
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module tb_counter_bank -Mdir "$build/bank" -o tb \
    "$root/rtl/sort/sorter_pkg.sv" "$root/rtl/sort/counter_bank.sv" "$here/tb_counter_bank.sv" \
    > "$build/bank_build.log" 2>&1
  if [ $? -ne 0 ]; then
    failed=$((failed + 1)); echo "FAIL counter_bank testbench does not build"
  else
    "$build/bank/tb" > "$build/counter_bank.log" 2>&1
    status=$?
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/counter_bank.log" | tail -n 1)
    if [ -z "$summary" ]; then
      failed=$((failed + 1)); echo "FAIL counter_bank ended without a summary (exit $status)"
    else
      set -- $summary
      passed=$((passed + $1)); failed=$((failed + $3))
      if [ "$status" -ne 0 ] || [ "$3" -ne 0 ] || grep -q "%Error" "$build/counter_bank.log"; then
        [ "$3" -eq 0 ] && failed=$((failed + 1))
        echo "FAIL counter_bank: $summary"; grep -E "FAIL|%Error|read of" "$build/counter_bank.log" | head -10
      else
        echo "PASS counter_bank: $summary"
      fi
    fi
  fi
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
