#!/usr/bin/env bash
# ============================================================================
# run.sh
# Flow script self-tests on good and bad inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/flow
work=build/flowcheck/unit
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# expect <pass|fail> <name> <text the output must hold, or ''> <command...>
# A bad input must fail with its own message, so a crash is not taken for it.
expect() {
    local want=$1 name=$2 text=$3
    shift 3
    local log=$work/$name.log
    "$@" > "$log" 2>&1
    local code=$?
    local verdict=ok
    if [[ $want == pass && $code -ne 0 ]] || [[ $want == fail && $code -eq 0 ]]; then
        verdict="exit $code, expected to $want"
    elif [[ -n $text ]] && ! grep -qF -- "$text" "$log"; then
        verdict="exit $code, output lacks '$text'"
    elif grep -q "Traceback" "$log"; then
        verdict="exit $code with a Python traceback"
    fi
    if [[ $verdict == ok ]]; then
        echo "PASS $name (exit $code)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($verdict)"
        sed 's/^/    | /' "$log" | tail -n 8
        failed=$((failed + 1))
    fi
}

# A timing case is the good run with the case's files laid over it.
timing_run() {
    local directory=$work/timing/$1
    mkdir -p "$directory"
    cp "$cases"/timing/good/* "$directory"/
    cp "$cases"/timing/"$1"/* "$directory"/ 2>/dev/null
    echo "$directory"
}

# ----------------------------------------------------------------------------
# check_timing.py
# ----------------------------------------------------------------------------
good=$(timing_run good)
for name in failing_clock no_fmax no_utilization unknown_clock missing_clock off_plan_target \
            hold_violation allow_fail_log allow_fail_setting no_settings unconstrained \
            no_final_section related_clocks; do
    timing_run "$name" > /dev/null
done
timing=$work/timing

expect pass timing_good                 "Release rule (committed seed and at least one other): met" \
    python3 scripts/check_timing.py "$good" "$good"
expect pass timing_one_run              "not judged, one run given" \
    python3 scripts/check_timing.py "$good"
expect fail timing_others_all_fail      "NOT MET" \
    python3 scripts/check_timing.py "$good" "$timing/failing_clock" "$timing/failing_clock"
expect pass timing_one_other_seed_fails "others 1 of 2" \
    python3 scripts/check_timing.py "$good" "$timing/failing_clock" "$good"
expect fail timing_committed_seed_fails "NOT MET" \
    python3 scripts/check_timing.py "$timing/failing_clock" "$good" "$good"
expect fail timing_failing_clock        "MISS  sort_clk reaches 80.40 MHz" \
    python3 scripts/check_timing.py "$timing/failing_clock"
expect fail timing_no_fmax              "report.json has no fmax section" \
    python3 scripts/check_timing.py "$timing/no_fmax"
expect fail timing_no_utilization       "report.json has no utilization section" \
    python3 scripts/check_timing.py "$timing/no_utilization"
expect fail timing_unknown_clock        "unknown clock net 'clocks.rx_pll_l'" \
    python3 scripts/check_timing.py "$timing/unknown_clock"
expect fail timing_missing_clock        "plan clock tx_clk is missing" \
    python3 scripts/check_timing.py "$timing/missing_clock"
expect fail timing_off_plan_target      "differs from the plan's 125.00 MHz" \
    python3 scripts/check_timing.py "$timing/off_plan_target"
expect fail timing_hold_violation       "hold/min time violation line" \
    python3 scripts/check_timing.py "$timing/hold_violation"
expect fail timing_allow_fail_log       "log shows --timing-allow-fail" \
    python3 scripts/check_timing.py "$timing/allow_fail_log"
expect fail timing_allow_fail_setting   "records timing/allowFail" \
    python3 scripts/check_timing.py "$timing/allow_fail_setting"
expect fail timing_no_settings          "cannot be ruled out" \
    python3 scripts/check_timing.py "$timing/no_settings"
expect fail timing_unconstrained        "log shows --lpf-allow-unconstrained" \
    python3 scripts/check_timing.py "$timing/unconstrained"
expect fail timing_no_final_section     "no 'Routing complete.' line" \
    python3 scripts/check_timing.py "$timing/no_final_section"
expect fail timing_related_clocks       "nextpnr relates two clocks" \
    python3 scripts/check_timing.py "$timing/related_clocks"
expect fail timing_missing_run          "cannot read report.json" \
    python3 scripts/check_timing.py "$work/no_such_run"
mkdir -p "$timing/stopped" "$timing/stopped_stale"
echo "pnr.sh: seed 3 stopped after 7200 s, unrouted" > "$timing/stopped/stopped"
cp "$timing"/good/* "$timing/stopped_stale"/
sed '/Routing complete./,$d' "$timing/good/nextpnr.log" > "$timing/stopped_stale/nextpnr.log"
echo "pnr.sh: seed 3 stopped after 7200 s, unrouted" > "$timing/stopped_stale/stopped"
expect pass timing_stopped_other_seed   "MISS  not routed: pnr.sh: seed 3 stopped after 7200 s" \
    python3 scripts/check_timing.py "$good" "$timing/stopped" "$good"
expect fail timing_stopped_committed    "NOT MET" \
    python3 scripts/check_timing.py "$timing/stopped" "$good"
expect fail timing_stopped_stale_report "no 'Routing complete.' line" \
    python3 scripts/check_timing.py "$timing/stopped_stale" "$good"

# ----------------------------------------------------------------------------
# check_crossings.py
# ----------------------------------------------------------------------------
crossings=$cases/crossings
# crossing_case <name>: the case's report and netlist, written by make_cases.py
crossing_case() {
    echo "$crossings/$1.json" "$crossings/$1.netlist.json"
}
expect pass crossings_good              "0 unsynchronized, 0 fault(s)" \
    python3 scripts/check_crossings.py $(crossing_case good)
expect fail crossings_non_sync          "(register that is no synchronizer and takes no synchronized enable)" \
    python3 scripts/check_crossings.py $(crossing_case non_sync)
expect fail crossings_gray_skew         "skew 8.20 ns against 8.00 ns" \
    python3 scripts/check_crossings.py $(crossing_case skew)
expect fail crossings_logic_before_sync "logic between the source register and the synchronizer" \
    python3 scripts/check_crossings.py $(crossing_case logic_before_sync)
expect fail crossings_held_late         "33.40 ns against 24.00 ns" \
    python3 scripts/check_crossings.py $(crossing_case held_late)
expect fail crossings_held_no_enable    "sort.threshold_TRELLIS_FF_Q.M (register that is no synchronizer and takes no synchronized enable)" \
    python3 scripts/check_crossings.py $(crossing_case held_no_enable)
expect fail crossings_held_other_source "(register enabled by a synchronizer of another source clock)" \
    python3 scripts/check_crossings.py $(crossing_case held_other_source)
expect fail crossings_mixed_sources     "unsynchronized several -> ref_clk" \
    python3 scripts/check_crossings.py $(crossing_case mixed_sources)
expect fail crossings_first_stage_logic "(synchronizer first stage drives logic)" \
    python3 scripts/check_crossings.py $(crossing_case first_stage_logic)
expect fail crossings_reset_non_sync    "(asynchronous reset of a register that is no synchronizer stage)" \
    python3 scripts/check_crossings.py $(crossing_case reset_non_sync)
expect fail crossings_reset_after_sync  "sort_reset.soft_follower_TRELLIS_FF_Q.LSR (asynchronous reset of a register that is no synchronizer stage)" \
    python3 scripts/check_crossings.py $(crossing_case reset_after_sync)
expect fail crossings_ddr_clock_running "link_rx[0]\$tr_io\$IOL.LSR (asynchronous reset of a register that is no synchronizer stage)" \
    python3 scripts/check_crossings.py $(crossing_case ddr_clock_running)
expect fail crossings_ram_port          "(crossing into a block RAM port)" \
    python3 scripts/check_crossings.py $(crossing_case ram_crossing)
expect fail crossings_discard           "discard: 10.30 ns against 10.00 ns" \
    python3 scripts/check_crossings.py $(crossing_case discard)
expect fail crossings_unknown_clock     "unknown clock net 'clocks.sort_pll'" \
    python3 scripts/check_crossings.py $(crossing_case unknown_clock)
expect fail crossings_no_detail         "no detailed_net_timings" \
    python3 scripts/check_crossings.py $(crossing_case no_detail)
expect fail crossings_no_netlist        "cannot read the netlist" \
    python3 scripts/check_crossings.py "$crossings/good.json" "$work/no_such_netlist.json"
expect fail crossings_other_run         "report and netlist are from different runs" \
    python3 scripts/check_crossings.py $(crossing_case other_run)
mkdir -p "$work/crossing_cases"
expect pass crossings_cases_current     "" \
    bash -c "python3 $crossings/make_cases.py $work/crossing_cases && diff -r -x make_cases.py $crossings $work/crossing_cases"

# ----------------------------------------------------------------------------
# run_checks.py
# ----------------------------------------------------------------------------
checks=$cases/checks
expect pass checks_good                 "Checks: 2 passed, 0 failed" \
    python3 scripts/run_checks.py --list "$checks/good.txt" --logs "$work/checks_good"
expect fail checks_bad_line             "expected 'name kind timeout after command'" \
    python3 scripts/run_checks.py --list "$checks/bad_line.txt" --logs "$work/checks_bad_line"
expect fail checks_unknown_after        "waits for unknown or later check synth" \
    python3 scripts/run_checks.py --list "$checks/unknown_after.txt" --logs "$work/checks_unknown_after"
expect fail checks_failing              "Checks: 1 passed, 1 failed" \
    python3 scripts/run_checks.py --list "$checks/failing.txt" --logs "$work/checks_failing"
expect fail checks_timeout              "exit timeout" \
    bash -c "timeout 20 python3 scripts/run_checks.py --list '$checks/timeout.txt' --logs '$work/checks_timeout'"
expect pass checks_timeout_ends_group   "" \
    bash -c "! pgrep -f 'time[.]sleep[(]30[)] timeout-probe' >/dev/null"
expect fail checks_after_list           "not run, second failed" \
    python3 scripts/run_checks.py --list "$checks/after_list.txt" --logs "$work/checks_after_list"

# ----------------------------------------------------------------------------
# expect_misses.py
# ----------------------------------------------------------------------------
expect pass misses_still_fails          "MISS beta" \
    python3 scripts/expect_misses.py "$cases/misses/still_fails.txt" -- printf 'PASS alpha\nFAIL beta\n'
expect fail misses_now_passes           "listed miss alpha now passes" \
    python3 scripts/expect_misses.py "$cases/misses/now_passes.txt" -- printf 'PASS alpha\nFAIL beta\n'

# Misses listed as one check of a case
spacing='FAIL burst_all_links/frame_header_spacing: 0.660 to 2.800 us; target 0.512 to 1.536 us\n'
expect pass misses_check_still_fails    "MISS burst_all_links/frame_header_spacing" \
    python3 scripts/expect_misses.py "$cases/misses/listed_check.txt" -- \
    printf "PASS design_load_long: 0 failed of 11 checks\n${spacing}PASS burst_all_links/deadline: 4.940 us\n"
expect fail misses_check_case_line      "unlisted failure burst_all_links" \
    python3 scripts/expect_misses.py "$cases/misses/listed_check.txt" -- \
    printf 'PASS design_load_long: 0 failed checks\nFAIL burst_all_links: 3 failed checks (frame spacing, largest latency 7.4 us against 5.0 us, identity.tx)\n'
expect fail misses_check_other_checks   "unlisted failure burst_all_links/deadline" \
    python3 scripts/expect_misses.py "$cases/misses/listed_check.txt" -- \
    printf "PASS design_load_long: 0 failed of 11 checks\n${spacing}FAIL burst_all_links/deadline: 7.400 us; target <= 5.0 us\nFAIL burst_all_links/identity.tx: MERGED 851 against tx outcomes 850; target equal\n"
expect fail misses_check_case_error     "unlisted failure burst_all_links" \
    python3 scripts/expect_misses.py "$cases/misses/listed_check.txt" -- \
    printf "PASS design_load_long: 0 failed of 11 checks\n${spacing}FAIL burst_all_links: record has no ZERO or END line\n"
expect fail misses_check_now_passes     "listed miss burst_all_links/frame_header_spacing now passes" \
    python3 scripts/expect_misses.py "$cases/misses/listed_check.txt" -- \
    printf 'PASS design_load_long: 0 failed of 11 checks\nPASS burst_all_links: 0 failed of 8 checks\n'
expect fail misses_check_passes_alone   "listed miss burst_all_links/frame_header_spacing now passes" \
    python3 scripts/expect_misses.py "$cases/misses/listed_check.txt" -- \
    printf 'PASS burst_all_links/frame_header_spacing: 0.660 to 1.360 us\nFAIL burst_all_links/deadline: 7.400 us\n'
expect fail misses_check_not_run        "listed miss burst_all_links/frame_header_spacing did not run" \
    python3 scripts/expect_misses.py "$cases/misses/listed_check.txt" -- \
    printf 'PASS design_load_long: 0 failed of 11 checks\n'

# ----------------------------------------------------------------------------
# check_resets.py
# ----------------------------------------------------------------------------
# One small domain synthesized three ways: as the image builds it, with a kept
# counter reading a cleared register directly, and with the soft level setting
# the reset synchronizer asynchronously.
resets=$work/resets
mkdir -p "$resets"
for variant in good KEPT_UNMASKED SOFT_ASYNC; do
    define=""
    [[ $variant == good ]] || define="-D$variant"
    yosys -q -p "read_slang $define rtl/common/reset_sync.sv rtl/top/domain_reset.sv \
        $cases/resets/reset_case.sv --top reset_case; synth_ecp5 -nowidelut -top reset_case; \
        write_json $resets/$variant.json" > "$resets/$variant.log" 2>&1 ||
        echo "yosys failed on $variant, see $resets/$variant.log"
done
expect pass resets_good                 "Reset checks: PASS" \
    python3 scripts/check_resets.py "$resets/good.json" --domain rst_tx=tx_reset
expect fail resets_kept_unmasked        "kept registers take an unknown value" \
    python3 scripts/check_resets.py "$resets/KEPT_UNMASKED.json" --domain rst_tx=tx_reset
expect fail resets_soft_async           "reset synchronizer set asynchronously by soft_in" \
    python3 scripts/check_resets.py "$resets/SOFT_ASYNC.json" --domain rst_tx=tx_reset
expect fail resets_no_netlist           "cannot read netlist" \
    python3 scripts/check_resets.py "$resets/missing.json" --domain rst_tx=tx_reset
expect fail resets_no_domain            "net rst_ref not found" \
    python3 scripts/check_resets.py "$resets/good.json"

# ----------------------------------------------------------------------------
# mutate.py
# ----------------------------------------------------------------------------
# The runner copies the tracked files of its own checkout, so each case gets a
# small repository holding the runner, the check list and one RTL file.
mutate_tree() {
    local tree=$work/mutate_$1
    mkdir -p "$tree"/scripts "$tree"/tests/mutations "$tree"/rtl "$tree"/scratch
    cp scripts/mutate.py scripts/run_checks.py "$tree"/scripts/
    cp "$cases"/mutate/checks.txt "$tree"/tests/ci_checks.txt
    cp "$cases"/mutate/unit.sv "$tree"/rtl/unit.sv
    cp "$cases"/mutate/"$2" "$tree"/tests/mutations/table.csv
    git -C "$tree" init -q
    git -C "$tree" add scripts tests rtl
    echo "$tree"
}
tree=$(mutate_tree good table_good.csv)
expect pass mutate_caught               "Mutants: 1 passed, 0 failed" \
    bash -c "cd '$tree' && python3 scripts/mutate.py run --scratch '$PWD/$tree/scratch'"
tree=$(mutate_tree gone table_gone.csv)
expect fail mutate_line_gone            "ERROR  M002: line not found" \
    bash -c "cd '$tree' && python3 scripts/mutate.py run --scratch '$PWD/$tree/scratch'"
expect fail mutate_lines_gone           "MISSING M002 rtl/unit.sv: line not found" \
    bash -c "cd '$tree' && python3 scripts/mutate.py lines"
tree=$(mutate_tree lines table_good.csv)
expect pass mutate_lines_found          "Rows: 1 found, 0 missing" \
    bash -c "cd '$tree' && python3 scripts/mutate.py lines"

# A baseline passed earlier in the same check run is reused, and a result of
# another run is not, so a copy that fails its checks is still caught.
tree=$(mutate_tree reuse table_good.csv)
cp "$cases"/mutate/checks_reuse.txt "$tree"/tests/ci_checks.txt
git -C "$tree" add tests
expect pass mutate_baseline_reused      "passed earlier in this check run: unit-text" \
    bash -c "cd '$tree' && python3 scripts/run_checks.py && cat build/checks/mutants.log"
tree=$(mutate_tree stale table_good.csv)
cp "$cases"/mutate/checks_broken.txt "$tree"/tests/ci_checks.txt
git -C "$tree" add tests
mkdir -p "$tree"/build/checks
printf '0\nanother-run\n' > "$tree"/build/checks/unit-text.status
expect fail mutate_stale_baseline       "the unchanged copy fails its checks" \
    bash -c "cd '$tree' && CHECK_RUN=this-run python3 scripts/mutate.py run --scratch scratch --baseline-from build/checks"

# ----------------------------------------------------------------------------
# stage.sh
# ----------------------------------------------------------------------------
stage=$work/stage
mkdir -p "$stage"
cp "$cases"/stage/input.txt "$stage"/input.txt
count="bash -c 'echo run >> $stage/count'"
expect pass stage_runs                  "" \
    bash -c "scripts/stage.sh $stage/run $stage/input.txt -- $count && test \$(wc -l < $stage/count) -eq 1"
expect pass stage_up_to_date            "is up to date" \
    bash -c "scripts/stage.sh $stage/run $stage/input.txt -- $count && test \$(wc -l < $stage/count) -eq 1"
echo "changed content" >> "$stage"/input.txt
expect pass stage_reruns_on_change      "" \
    bash -c "scripts/stage.sh $stage/run $stage/input.txt -- $count && test \$(wc -l < $stage/count) -eq 2"
expect fail stage_missing_input         "missing input" \
    scripts/stage.sh "$stage/run" "$stage/no_such_input.txt" -- true
expect fail stage_missing_separator     "missing '--'" \
    scripts/stage.sh "$stage/run" "$stage/input.txt"

# ----------------------------------------------------------------------------
# check_pack.py
# ----------------------------------------------------------------------------
expect pass pack_good                   "TRELLIS_COMB" \
    python3 scripts/check_pack.py "$cases/pack/good_report.json" "$cases/pack/pack.log"
expect fail pack_multiplier             "FAULT MULT18X18D: 1 outside 0 to 0" \
    python3 scripts/check_pack.py "$cases/pack/multiplier_report.json" "$cases/pack/pack.log"

# ----------------------------------------------------------------------------
# svg_density_png.py
# ----------------------------------------------------------------------------
expect pass svg_density                 "1 of 2 tiles hold placed cells" \
    python3 scripts/svg_density_png.py "$cases/svg/placed.svg" "$work/placed.png"
expect fail svg_no_cells                "no cells found" \
    python3 scripts/svg_density_png.py "$cases/svg/empty.svg" "$work/empty.png"

# ----------------------------------------------------------------------------
# floorplan_picture.py
# ----------------------------------------------------------------------------
picture=$cases/picture
expect pass picture_good                "lane_ram   yes      X26-100 Y2-93            2        0" \
    python3 scripts/floorplan_picture.py "$picture/good.json" "$work/picture_good.png"
expect pass picture_unit_counts         "control and bus targets            6       0" \
    cat "$work/picture_good.log"
expect pass picture_carry_followed      "histograms, counters               3       1" \
    cat "$work/picture_good.log"
expect pass picture_carry_from_constant "transmit                           4       0" \
    cat "$work/picture_good.log"
expect pass picture_unapplied_outside   "receive_r  no       X65-124 Y2-93            2        1" \
    cat "$work/picture_good.log"
expect pass picture_written             "" \
    bash -c "head -c 8 '$work/picture_good.png' | od -An -c | grep -q 'P   N   G'"
expect fail picture_missing_file        "floorplan_picture: ERROR cannot read $work/no_such_routed.json" \
    python3 scripts/floorplan_picture.py "$work/no_such_routed.json" "$work/picture_missing.png"
expect fail picture_no_bel              "ERROR 1 cell(s) without a NEXTPNR_BEL, first sort.merge.head_LUT4_Z" \
    python3 scripts/floorplan_picture.py "$picture/no_bel.json" "$work/picture_no_bel.png"
expect fail picture_unknown_unit        "ERROR 1 cell(s) of no known unit, first spare_logic.state_TRELLIS_FF_Q" \
    python3 scripts/floorplan_picture.py "$picture/unknown_unit.json" "$work/picture_unknown_unit.png"
expect fail picture_unresolved_carry    "ERROR 1 cell(s) of no known unit, first \$nextpnr_CCU2C_3\$CCU2_COMB0" \
    python3 scripts/floorplan_picture.py "$picture/unresolved_carry.json" "$work/picture_unresolved_carry.png"
expect fail picture_outside_region      "ERROR applied region holds cells outside its box: lane_ram (1, first sort.lane[1]" \
    python3 scripts/floorplan_picture.py "$picture/outside_region.json" "$work/picture_outside_region.png"
expect fail picture_no_regions          "ERROR cannot read the regions from $work/no_such_floorplan.py" \
    python3 scripts/floorplan_picture.py "$picture/good.json" "$work/picture_regions.png" \
        --floorplan "$work/no_such_floorplan.py"
expect fail picture_unknown_region      "ERROR unknown region lane_rams" \
    python3 scripts/floorplan_picture.py "$picture/good.json" "$work/picture_region.png" --applied "control lane_rams"

# ----------------------------------------------------------------------------
# floorplan.py
# ----------------------------------------------------------------------------
floorplan=$work/floorplan
mkdir -p "$floorplan"
expect pass floorplan_netlist           "" \
    yosys -q -p "read_slang $cases/floorplan/counter.sv --top counter; synth_ecp5 -top counter -json $floorplan/counter.json"
expect fail floorplan_missing_units     "floorplan: ERROR region lane_ram matches 0 cells, expected at least 80" \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$floorplan/counter.json" \
        --pre-place scripts/floorplan.py
expect fail floorplan_receive_halves    "floorplan: ERROR region receive_l matches 0 cells, expected at least 20000" \
    env FLOORPLAN_REGIONS="receive_l receive_r" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
        --json "$floorplan/counter.json" --pre-place scripts/floorplan.py
expect fail floorplan_unknown_region    "floorplan: ERROR unknown region lane_rams" \
    env FLOORPLAN_REGIONS="control lane_rams" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
        --json "$floorplan/counter.json" --pre-place scripts/floorplan.py

# ----------------------------------------------------------------------------
# pnr.sh, with stand-ins for nextpnr and ecppack
# ----------------------------------------------------------------------------
fake_path=$PWD/$cases/fake_tools:$PATH
pnr_netlist=$cases/floorplan/counter.sv
pnr_build_id=$cases/package/build_id.json
expect pass pnr_router_default          "--router router1" \
    bash -c "PATH=$fake_path FLOORPLAN=0 NETLIST=$pnr_netlist BUILD_ID_FILE=$pnr_build_id \
             scripts/pnr.sh 7 1 $work/pnr/default && cat $work/pnr/default/nextpnr.log"
expect pass pnr_router_chosen           "--router router2" \
    bash -c "PATH=$fake_path FLOORPLAN=0 ROUTER=router2 NETLIST=$pnr_netlist BUILD_ID_FILE=$pnr_build_id \
             scripts/pnr.sh 7 1 $work/pnr/router2 && cat $work/pnr/router2/nextpnr.log"
expect pass pnr_usercode                "--usercode 2781024150 " \
    cat "$work/pnr/default/readout.bit"
expect pass pnr_build_id_kept           "" \
    cmp "$pnr_build_id" "$work/pnr/default/build_id.json"
expect fail pnr_no_build_id             "build_id: ERROR cannot read $work/no_such_build_id.json" \
    env PATH="$fake_path" FLOORPLAN=0 NETLIST=$pnr_netlist BUILD_ID_FILE=$work/no_such_build_id.json \
        scripts/pnr.sh 7 1 $work/pnr/no_build_id
expect fail pnr_time_limit              "pnr.sh: seed 3 stopped after 1 s, unrouted" \
    env PATH="$fake_path" FLOORPLAN=0 PNR_TIMEOUT=1 FAKE_NEXTPNR_SECONDS=5 NETLIST=$pnr_netlist \
        BUILD_ID_FILE=$pnr_build_id scripts/pnr.sh 7 3 $work/pnr/limit

# ----------------------------------------------------------------------------
# build_id.py
# ----------------------------------------------------------------------------
# A small repository holding one RTL file. GIT_CEILING_DIRECTORIES keeps git
# from finding this checkout above the folder that has no repository.
identity=$work/build_id
repository=$identity/repository
mkdir -p "$repository"/rtl/control "$identity"/plain/rtl/control
echo "localparam logic [31:0] VALUE_VERSION = 32'h00020001;" > "$repository"/rtl/control/global_registers.sv
cp "$repository"/rtl/control/global_registers.sv "$identity"/plain/rtl/control/
echo "build/" > "$repository"/.gitignore
identity_git() { git -C "$repository" -c user.name=flowcheck -c user.email=flowcheck@localhost "$@"; }
identity_git init -q
build_id() { python3 scripts/build_id.py --root "$repository" "$@"; }
# field <file> <key>
field() { python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])' "$1" "$2"; }

expect pass build_id_no_commit          "BUILD_ID 0x00000000, BUILD_STATE 0 (unknown)" \
    build_id "$identity/no_commit.json"
identity_git add -A && identity_git commit -q -m base
head_tree=$(identity_git rev-parse HEAD:rtl)
expect pass build_id_clean              "BUILD_ID 0x${head_tree:0:8}, BUILD_STATE 1 (clean)" \
    build_id "$identity/clean.json"
expect pass build_id_clean_file         "" \
    test "$(field "$identity/clean.json" build_id)" = "$((16#${head_tree:0:8}))" \
        -a "$(field "$identity/clean.json" rtl_tree)" = "$head_tree" \
        -a "$(field "$identity/clean.json" commit)" = "$(identity_git rev-parse HEAD)"
expect pass build_id_read               "$((16#${head_tree:0:8})) 1" \
    python3 scripts/build_id.py --read "$identity/clean.json"
expect pass build_id_require_clean      "BUILD_STATE 1 (clean)" \
    build_id --require-clean "$identity/release.json"
echo "// changed" >> "$repository"/rtl/control/global_registers.sv
expect pass build_id_modified           "BUILD_STATE 2 (modified)" \
    build_id "$identity/modified.json"
expect pass build_id_modified_differs   "" \
    test "$(field "$identity/modified.json" rtl_tree)" != "$head_tree"
expect fail build_id_release_modified   "a release needs 1 (clean)" \
    build_id --require-clean "$identity/release_modified.json"
identity_git checkout -q -- rtl
echo "module spare; endmodule" > "$repository"/rtl/control/spare.sv
expect pass build_id_untracked          "BUILD_STATE 2 (modified)" \
    build_id "$identity/untracked.json"
rm "$repository"/rtl/control/spare.sv
mkdir -p "$repository"/rtl/build
echo "module ignored; endmodule" > "$repository"/rtl/build/ignored.sv
expect pass build_id_ignored            "WARNING 1 file(s) under rtl/ that git ignores are not in BUILD_ID" \
    build_id "$identity/ignored.json"
expect pass build_id_ignored_not_hashed "BUILD_ID 0x${head_tree:0:8}, BUILD_STATE 1 (clean)" \
    cat "$work/build_id_ignored.log"
expect fail build_id_release_ignored    "a release needs rtl/ without ignored files" \
    build_id --require-clean "$identity/release_ignored.json"
rm -r "$repository"/rtl/build
expect pass build_id_restored           "BUILD_ID 0x${head_tree:0:8}, BUILD_STATE 1 (clean)" \
    build_id "$identity/restored.json"
expect pass build_id_index_untouched    "" \
    bash -c "test -z \"\$(git -C '$repository' status --porcelain)\""
expect pass build_id_no_repository      "BUILD_ID 0x00000000, BUILD_STATE 0 (unknown)" \
    env GIT_CEILING_DIRECTORIES="$PWD/$identity" python3 scripts/build_id.py --root "$identity/plain" \
        "$identity/plain.json"
mkdir -p "$identity/bin"
ln -sf "$(python3 -c 'import sys; print(sys.executable)')" "$identity/bin/python3"
mkdir -p "$repository"/build/copy/rtl/control
cp "$repository"/rtl/control/global_registers.sv "$repository"/build/copy/rtl/control/
expect pass build_id_ignored_copy       "BUILD_ID 0x00000000, BUILD_STATE 0 (unknown)" \
    python3 scripts/build_id.py --root "$repository/build/copy" "$identity/ignored_copy.json"
expect pass build_id_ignored_copy_why   "rtl/ is ignored by the repository around" \
    cat "$work/build_id_ignored_copy.log"
rm -r "$repository"/build
expect pass build_id_no_git             "git is not installed" \
    env PATH="$PWD/$identity/bin" python3 scripts/build_id.py --root "$repository" "$identity/no_git.json"
expect fail build_id_git_error          "build_id: ERROR git rev-parse --show-prefix: fatal: bad object HEAD" \
    env PATH="$PWD/$cases/fake_git:$PATH" python3 scripts/build_id.py --root "$repository" "$identity/git_error.json"
expect pass build_id_git_error_no_file  "" \
    test ! -e "$identity/git_error.json"
expect fail build_id_read_missing       "build_id: ERROR cannot read $identity/no_such.json" \
    python3 scripts/build_id.py --read "$identity/no_such.json"
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["build_id"] ^= 1; json.dump(d, open(sys.argv[2], "w"))' \
    "$identity/clean.json" "$identity/other_id.json"
expect fail build_id_read_other_tree    "is not the start of rtl tree" \
    python3 scripts/build_id.py --read "$identity/other_id.json"
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["build_state"] = 0; json.dump(d, open(sys.argv[2], "w"))' \
    "$identity/clean.json" "$identity/unknown_with_id.json"
expect fail build_id_read_unknown_id    "BUILD_STATE 0 with BUILD_ID" \
    python3 scripts/build_id.py --read "$identity/unknown_with_id.json"

# ----------------------------------------------------------------------------
# package_manifest.py
# ----------------------------------------------------------------------------
# A package case is the good timing run with build_id.json, and a package
# folder with the ecpunpack log and stand-ins for the bitstream and SVF, each
# with the case's change applied.
package_case() {
    local name=$1 run=$work/package/$1/pnr/speed8_seed2 folder=$work/package/$1/package
    mkdir -p "$run" "$folder"
    cp "$cases"/timing/good/* "$run"/
    cp "$cases"/package/build_id.json "$run"/
    cp "$cases"/package/ecpunpack.log "$folder"/
    echo "bitstream stand-in" > "$folder"/readout.bit
    echo "! SVF stand-in" > "$folder"/readout.svf
    echo "$run"
}
package_timing() { python3 scripts/check_timing.py "$1" > "$2/timing.txt"; }
# manifest <case> [option...]
manifest() { python3 scripts/package_manifest.py --run "$work/package/$1/pnr/speed8_seed2" --speed 8 --seed 2 \
                 "${@:2}" "$work/package/$1/package"; }

run=$(package_case good); package_timing "$run" "$work/package/good/package"
expect pass package_good                "sort_clk   domain_clk[2]                       90.10         83.33         8.1" \
    manifest good --input "$cases/package/build_id.json"
expect pass package_good_written        "BUILD_ID      0xa5c30f96" \
    cat "$work/package/good/package/manifest.txt"
expect pass package_good_hash           "$(echo "! SVF stand-in" | sha256sum | cut -d' ' -f1)  readout.svf" \
    cat "$work/package/good/package/manifest.txt"
expect pass package_good_input          "$(sha256sum "$cases/package/build_id.json" | cut -d' ' -f1)  $cases/package/build_id.json" \
    cat "$work/package/good/package/manifest.txt"
expect fail package_missing_input       "cannot read $work/no_such.lpf" \
    manifest good --input "$work/no_such.lpf"
run=$(package_case missing_report); package_timing "$run" "$work/package/missing_report/package"
rm "$run/report.json"
expect fail package_missing_report      "cannot read nextpnr report $run/report.json" \
    manifest missing_report
expect pass package_no_manifest_left    "" \
    test ! -e "$work/package/missing_report/package/manifest.txt"
run=$(package_case missed_clock); cp "$cases"/timing/failing_clock/* "$run"/
package_timing "$run" "$work/package/missed_clock/package"
expect fail package_missed_clock        "clock target missed: sort_clk reaches 80.40 MHz against its target of 83.33 MHz" \
    manifest missed_clock
run=$(package_case hold_violation); cp "$cases"/timing/hold_violation/* "$run"/
package_timing "$run" "$work/package/hold_violation/package"
expect fail package_timing_check_fails  "timing check: does not meet timing" \
    manifest hold_violation
run=$(package_case no_timing)
expect fail package_no_timing_output    "cannot read timing check output" \
    manifest no_timing
run=$(package_case other_timing); package_timing "$work/package/good/pnr/speed8_seed2" "$work/package/other_timing/package"
expect fail package_other_run_timing    "does not report run" \
    manifest other_timing
run=$(package_case stale_timing); cp "$cases"/timing/failing_clock/* "$run"/
cp "$work/package/good/package/timing.txt" "$work/package/stale_timing/package/timing.txt"
sed -i "s|^== .*|== $run|" "$work/package/stale_timing/package/timing.txt"
expect fail package_stale_timing        "so they are from different runs" \
    manifest stale_timing
run=$(package_case other_usercode); package_timing "$run" "$work/package/other_usercode/package"
cp "$cases"/package/ecpunpack_other.log "$work/package/other_usercode/package/ecpunpack.log"
expect fail package_other_usercode      "readout.bit carries USERCODE 0xa5c30f97, BUILD_ID is 0xa5c30f96" \
    manifest other_usercode
run=$(package_case unknown_state); package_timing "$run" "$work/package/unknown_state/package"
cp "$cases"/package/build_id_unknown.json "$run/build_id.json"
expect fail package_unknown_state       "BUILD_STATE 0, the image's origin is unknown" \
    manifest unknown_state
run=$(package_case no_svf); package_timing "$run" "$work/package/no_svf/package"
rm "$work/package/no_svf/package/readout.svf"
expect fail package_no_svf              "readout.svf is missing or empty" \
    manifest no_svf
run=$(package_case other_grade); package_timing "$run" "$work/package/other_grade/package"
expect fail package_other_grade         "records arch.speed '8', expected '7'" \
    python3 scripts/package_manifest.py --run "$run" --speed 7 --seed 2 "$work/package/other_grade/package"

# ----------------------------------------------------------------------------
# unit_size.py
# ----------------------------------------------------------------------------
sizes=$cases/unit_size
# unit_size <head statistics> <line figures>, against the base statistics
unit_size() {
    python3 scripts/unit_size.py --base-stat "$sizes/base_stat.json" --head-stat "$sizes/$1" --lines "$sizes/$2"
}
expect pass unit_size_good              "every unit within 10 % of the base" \
    unit_size head_good_stat.json lines_good.json
expect fail unit_size_over              "OVER Fiber cluster filter: size 2616 -> 2916 LUT-equivalents, +11.5% against 10%" \
    unit_size head_over_stat.json lines_good.json
expect fail unit_size_lines_over        "OVER Hit decoder: 30 RTL lines changed of 219, 13.7% against 10%" \
    unit_size head_good_stat.json lines_over.json
expect pass unit_size_lines_recorded    "every unit within 10 % of the base" \
    python3 scripts/unit_size.py --base-stat "$sizes/base_stat.json" --head-stat "$sizes/head_good_stat.json" \
    --lines "$sizes/lines_over.json" --lines-recorded
expect fail unit_size_over_recorded     "OVER Fiber cluster filter: size 2616 -> 2916 LUT-equivalents, +11.5% against 10%" \
    python3 scripts/unit_size.py --base-stat "$sizes/base_stat.json" --head-stat "$sizes/head_over_stat.json" \
    --lines "$sizes/lines_good.json" --lines-recorded
expect fail unit_size_missing_unit      "unit 'Fiber cluster filter' matches no cell" \
    unit_size head_missing_stat.json lines_good.json
expect fail unit_size_totals            "units hold 30364 LUT4, the design 30365" \
    unit_size head_totals_stat.json lines_good.json
mkdir -p "$work/unit_size_cases"
expect pass unit_size_cases_current     "" \
    bash -c "python3 $sizes/make_cases.py $work/unit_size_cases && diff -r -x make_cases.py $sizes $work/unit_size_cases"
expect fail unit_size_no_stat           "cannot read statistics tests/cases/flow/unit_size/no_such_stat.json" \
    unit_size no_such_stat.json lines_good.json

# Line figures from git, in a small repository holding the script and one
# unit's file: three lines of 20 rewritten, then a file that no unit owns.
lines_tree=$work/unit_size_lines
mkdir -p "$lines_tree"/scripts "$lines_tree"/rtl/receive
cp scripts/unit_size.py "$lines_tree"/scripts/
seq 1 20 > "$lines_tree"/rtl/receive/hit_decoder.sv
lines_git() { git -C "$lines_tree" -c user.name=flowcheck -c user.email=flowcheck@localhost "$@"; }
lines_git init -q
lines_git add scripts rtl && lines_git commit -q -m base && lines_git tag base
sed -i 's/^1[234]$/changed/' "$lines_tree"/rtl/receive/hit_decoder.sv
lines_git commit -q -am edit && lines_git tag edit
echo "module new_block; endmodule" > "$lines_tree"/rtl/receive/new_block.sv
lines_git add rtl && lines_git commit -q -m new && lines_git tag new
expect pass unit_size_lines_same        "every unit within 10 % of the base" \
    python3 "$lines_tree"/scripts/unit_size.py --lines-only --base base --head base
expect fail unit_size_lines_git         "OVER Hit decoder: 6 RTL lines changed of 20, 30.0% against 10%" \
    python3 "$lines_tree"/scripts/unit_size.py --lines-only --base base --head edit
expect fail unit_size_unowned_file      "RTL files that no unit owns: rtl/receive/new_block.sv" \
    python3 "$lines_tree"/scripts/unit_size.py --lines-only --base base --head new

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
