# ============================================================================
# synth.tcl
# Whole-design synthesis for the LFE5U-85F
# ============================================================================
yosys -import

set out $::env(OUT)
set top $::env(TOP)

# Image identification, from the make target's build_id.json
set build_id    $::env(BUILD_ID)
set build_state $::env(BUILD_STATE)
if {![string is digit -strict $build_id] || ![string is digit -strict $build_state]} {
    error "synth.tcl: BUILD_ID '$build_id' and BUILD_STATE '$build_state' must be decimal numbers"
}

yosys read_slang -v $::env(CELLS) {*}$::env(RTL) --top $top \
    -G BUILD_ID=32'd$build_id -G BUILD_STATE=2'd$build_state
yosys synth_ecp5 -nowidelut -top $top -json $out/$top.json
yosys tee -q -o $out/stat.txt stat
