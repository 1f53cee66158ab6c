#!/bin/bash
# ============================================================================
# run.sh
# Builds and runs the histogram testbench at two counter widths
# ============================================================================
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl="${HISTOGRAM_RTL:-$root/rtl/sort}"
build="${HISTOGRAM_BUILD:-$root/build/histogram/tb}"
mkdir -p "$build"

passed=0
failed=0
# The 6-bit build reaches saturation within the traffic scenarios
for width in 32 6; do
  name="width_$width"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 -j 3 \
    --top-module tb_tot_histogram -GVALUE_WIDTH=$width -Mdir "$build/$name" -o tb \
    "$rtl/sorter_pkg.sv" "$rtl/tot_histogram.sv" "$here/tb_tot_histogram.sv" \
    > "$build/$name.build.log" 2>&1
  if [ $? -ne 0 ]; then
    cat "$build/$name.build.log"
    failed=$((failed + 1))
    echo "FAIL $name does not build"
    continue
  fi
  "$build/$name/tb" +verilator+seed+7 +verilator+error+limit+1000 > "$build/$name.log" 2>&1
  status=$?
  sed "s/^\(PASS\|FAIL\) /\1 $name./" "$build/$name.log" | grep -E "^(PASS|FAIL)|%Error"
  asserted=$(grep -c "Assertion failed\|%Error" "$build/$name.log")
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/$name.log" | tail -n 1)
  if [ -z "$summary" ]; then
    failed=$((failed + 1))
    echo "FAIL $name ended without a summary (exit $status)"
    continue
  fi
  set -- $summary
  passed=$((passed + $1))
  failed=$((failed + $3))
  if [ "$asserted" -ne 0 ]; then
    failed=$((failed + 1))
    echo "FAIL $name: $asserted assertion failures"
  elif [ $status -ne 0 ] && [ "$3" -eq 0 ]; then
    failed=$((failed + 1))
    echo "FAIL $name: exit $status with no failed check"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
