#!/usr/bin/env bash
# ============================================================================
# run.sh
# Register coverage check on good and broken inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=build/register_coverage/unit
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# expect <pass|fail> <name> <text the output must hold> <command...>
expect() {
    local want=$1 name=$2 text=$3
    shift 3
    local log=$work/$name.log
    "$@" > "$log" 2>&1
    local code=$?
    local verdict=ok
    if [[ $want == pass && $code -ne 0 ]] || [[ $want == fail && $code -eq 0 ]]; then
        verdict="exit $code, expected to $want"
    elif ! grep -qF -- "$text" "$log"; then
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

# A copy of the committed cases with the accesses to one or more addresses
# (comma separated) taken out of every case, so that no other case still
# covers them
cases_without() {
    local directory=$work/$1 address=$2 op=$3
    mkdir -p "$directory"
    cp tests/cases/top/*.yaml tests/cases/top/ci_cases.txt "$directory"/
    python3 - "$directory" "$address" "$op" <<'PY'
import glob
import sys
import yaml
directory, op = sys.argv[1], sys.argv[3]
addresses = {int(address, 0) for address in sys.argv[2].split(",")}
removed = 0
for path in sorted(glob.glob(f"{directory}/*.yaml")):
    data = yaml.safe_load(open(path))
    before = len(data.get("spi", []))
    if before == 0:
        continue
    data["spi"] = [a for a in data["spi"] if not (a["addr"] in addresses and a["op"] == op)]
    if len(data["spi"]) < before:
        removed += before - len(data["spi"])
        yaml.safe_dump(data, open(path, "w"), sort_keys=False)
assert removed > 0, "no such access"
PY
    echo "$directory"
}

# A copy of the specification changed by a sed expression
spec_with() {
    local path=$work/$1.rst
    sed -e "$2" doc/specification.rst > "$path"
    cmp -s "$path" doc/specification.rst && echo "spec_with $1 changed nothing" >&2
    echo "$path"
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
expect pass committed_cases "PASS register coverage" \
    python3 scripts/check_register_coverage.py

no_limit=$(cases_without no_limit_write 0x2f82 write)
expect fail limit_write_removed "MISS rx_r SYNC_LOSS_LIMIT write: 0 of 1 needed" \
    python3 scripts/check_register_coverage.py --cases "$no_limit"

no_walk=$(cases_without no_walk_read 0x11f5 read)
expect fail walk_read_removed "MISS rx_l WALK[21] read: 0 of 1 needed" \
    python3 scripts/check_register_coverage.py --cases "$no_walk"

no_snapshot=$(cases_without no_bin_snapshot 0x5c42 read)
expect fail histogram_snapshot_removed "MISS HISTOGRAM of link 34 snapshot read" \
    python3 scripts/check_register_coverage.py --cases "$no_snapshot"

no_lost_snapshot=$(cases_without no_lost_frames_snapshot 0x11b3,0x1633 read)
expect fail lost_frames_snapshot_removed "MISS rx_l LOST_FRAMES snapshot read: 1 of 2 needed" \
    python3 scripts/check_register_coverage.py --cases "$no_lost_snapshot"

bad_mode=$(spec_with bad_mode 's/^0x4003   FLUSH         R  /0x4003   FLUSH         RX /')
expect fail unparsed_mode "tx register FLUSH: mode 'RX' is not R, W or RW" \
    python3 scripts/check_register_coverage.py --spec "$bad_mode"

bad_offset=$(spec_with bad_offset 's/^0x0B           SYNC_LOSSES /0xZB           SYNC_LOSSES /')
expect fail unparsed_offset "cannot parse offset '0xZB'" \
    python3 scripts/check_register_coverage.py --spec "$bad_offset"

no_table=$(spec_with no_tx_table 's/The tx domain registers are given/The tx registers are given/')
expect fail missing_table "no table introduced by 'The tx domain registers are given'" \
    python3 scripts/check_register_coverage.py --spec "$no_table"

no_rule=$(spec_with no_snapshot_rule 's/at the counter.s address plus 0x20/at another address/')
expect fail missing_snapshot_rule "no rule for the snapshot offset of counters" \
    python3 scripts/check_register_coverage.py --spec "$no_rule"

mkdir -p "$work/missing_case"
printf 'registers_global\nno_such_case\n' > "$work/missing_case/ci_cases.txt"
cp tests/cases/top/registers_global.yaml "$work/missing_case/"
expect fail missing_case "case no_such_case of" \
    python3 scripts/check_register_coverage.py --cases "$work/missing_case"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
