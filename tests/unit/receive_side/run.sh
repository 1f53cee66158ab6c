#!/bin/bash
# ============================================================================
# run.sh
# Builds and runs the receive_side testbench for both sides
# ============================================================================
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/receive/receive_side"
mkdir -p "$build"

sources=(
  "$root/rtl/common/decoder_8b10b.sv"
  "$root/rtl/receive/link_receiver.sv"
  "$root/rtl/receive/frame_parser.sv"
  "$root/rtl/receive/hit_decoder.sv"
  "$root/rtl/receive/link_counters.sv"
  "$root/rtl/receive/receive_side.sv"
  "$root/tests/unit/link_receiver/tb_line_code_pkg.sv"
  "$here/tb_receive_side.sv"
)

passed=0
failed=0
for side in 0 1; do
  obj="$build/side_$side"
  if ! verilator --binary --timing --build-jobs 8 -Wno-fatal -Wno-lint -Wno-style -O2 -DSIDE=$side \
       --top-module tb_receive_side -Mdir "$obj" -o tb "${sources[@]}" > "$build/build_$side.log" 2>&1; then
    cat "$build/build_$side.log"
    failed=$((failed + 1)); echo "FAIL side $side does not build"
    continue
  fi
  "$obj/tb" > "$build/side_$side.log" 2>&1
  status=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/side_$side.log" | tail -n 1)
  if [ -z "$summary" ]; then
    failed=$((failed + 1)); echo "FAIL side $side ended without a summary"
    continue
  fi
  set -- $summary
  passed=$((passed + $1)); failed=$((failed + $3))
  if [ "$status" -ne 0 ] || [ "$3" -ne 0 ]; then
    [ "$3" -eq 0 ] && failed=$((failed + 1))
    echo "FAIL side $side: $summary"; grep FAIL "$build/side_$side.log" | head -20
  else
    echo "PASS side $side: $summary, $(grep "longest answer" "$build/side_$side.log" | tail -n 1)"
  fi
done

# Planted faults, each of which one assertion must report: the last group's
# copy of the visit index follows the engine's turn, and the links' time valid
# flag is inverted, so that it differs from the group's flag once a link is
# synchronized
plant() {
  local name=$1 pattern=$2 message=$3
  local planted="$build/planted_$name"
  mkdir -p "$planted"
  sed "$pattern" "$root/rtl/receive/receive_side.sv" > "$planted/receive_side.sv"
  if cmp -s "$root/rtl/receive/receive_side.sv" "$planted/receive_side.sv"; then
    failed=$((failed + 1)); echo "FAIL planted $name: the fault found no line"
  elif ! verilator --binary --timing --build-jobs 8 -Wno-fatal -Wno-lint -Wno-style -O2 -DSIDE=0 \
         --top-module tb_receive_side -Mdir "$planted/obj" -o tb \
         "${sources[@]/$root\/rtl\/receive\/receive_side.sv/$planted/receive_side.sv}" \
         > "$planted/build.log" 2>&1; then
    failed=$((failed + 1)); echo "FAIL planted $name: does not build"
  elif "$planted/obj/tb" > "$planted/run.log" 2>&1; then
    failed=$((failed + 1)); echo "FAIL planted $name: the fault passed"
  elif grep -q "$message" "$planted/run.log"; then
    passed=$((passed + 1))
    echo "PASS planted $name: $(grep -m1 -o "$message.*" "$planted/run.log")"
  else
    failed=$((failed + 1)); echo "FAIL planted $name: failed without its assertion"
    tail -n 3 "$planted/run.log"
  fi
}

plant engine_copy 's/^\( *copy_index *<= \)plan_index;/\1g == GROUPS - 1 ? engine_index : plan_index;/' \
  "engine copy 5 differs"
plant time_valid 's/^\( *else *time_valid <= \)now_valid\[G\];/\1!now_valid[G];/' \
  "synchronized while its time valid flag changes"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
