#!/usr/bin/env bash
# ============================================================================
# run.sh
# DP16KD model against RTL memories
# ============================================================================
set -u -o pipefail
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
MODEL=${1:-$ROOT/tests/netlist/DP16KD.sv}
BUILD=${BUILD:-$ROOT/build}/netlist/block_ram
CELLS=$(yosys-config --datdir)/ecp5
rm -rf "$BUILD"
mkdir -p "$BUILD"

# Synthesis
yosys -q -l "$BUILD/yosys.log" -p "read_slang $HERE/ram_pair.sv --top ram_pair; synth_ecp5 -nowidelut -top ram_pair; \
    rename ram_pair ram_pair_netlist; write_verilog -noattr $BUILD/ram_pair_netlist.v; stat" \
    || { echo "FAIL synthesis, see $BUILD/yosys.log"; exit 1; }
forms=$(grep -cE '^ +DP16KD ' "$BUILD/ram_pair_netlist.v")
[[ $forms -ge 3 ]] || { echo "FAIL expected DP16KD cells in the netlist, found $forms"; exit 1; }

# Simulation
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -DNO_INCLUDES -I"$CELLS" \
    --top-module tb_ram_pair -Mdir "$BUILD/obj" -o tb "$CELLS/common_sim.vh" "$CELLS/ccu2c_sim.vh" "$MODEL" \
    "$BUILD/ram_pair_netlist.v" "$HERE/ram_pair.sv" "$HERE/tb_ram_pair.sv" > "$BUILD/build.log" 2>&1 \
    || { echo "FAIL Verilator build, see $BUILD/build.log"; exit 1; }
"$BUILD/obj/tb" > "$BUILD/run.log" 2>&1
status=$?
grep -E "^FAIL|passed" "$BUILD/run.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$BUILD/run.log")
[[ $status -eq 0 && -n $summary && ${summary#*passed, } == "0 failed" ]]
