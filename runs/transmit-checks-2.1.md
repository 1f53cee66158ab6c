# Transmit checks after release 2.0

Three checks of the transmit side were left open at release 2.0: nothing
judged the idle slots after a tx release, the model let the framer send any
of 461 hits of `burst_one_lane`, and the framer equivalence read release 1.0
from the repository's history. The checks below were changed in the
testbench, the model and the test scripts. `rtl/` is unchanged. The checks
were first written and run on main at 259f61f (commit 54cf60a, with the probe,
the mutant and the first plant runs below) and delivered rebased as 09fb63c
to 4842435. The CI cases, unit tests, planted faults and clone runs were
repeated on 4842435, where the results are the same.

## 1. Idle slots after a tx release

After a tx release the framer empties the output FIFO, sends 16 idle slots
and starts with the next frame header (specification 5.1 and 7.2). The line
carries idle slots through the whole reset, so the gap can only be judged
from the release itself. The output decoder now takes the tx domain reset
(`dut.rst_tx`, a net that the synthesized netlist keeps) and records each
edge (`TXR`). From every release it counts the slots of three K28.5 that end
after it, records the count at the next K28.0 (`GAP`) and reports an error
below 16. The model comparison has a new check, `output.release_gap`. It
fails a header after fewer than 16 idle slots, a header without a count, a
release after the zero outside the model's tx reset windows, a window without
a release and a record without any release, since decoder errors near a tx
reset are excused.

The counts seen with the unchanged RTL are given in the following table.

| Case | Releases judged | Idle slots before the first header |
|------|-----------------|------------------------------------|
| every case, power-up release | 1 | 36 |
| `reset_tx` | 1 | 28 |
| `reset_tx_gap` (new) | 1 | 20 |
| `core_lock_loss_split`, `first_cycle_core` (PLL_CORE lock losses) | 37 each | 17 at the least |

The release in `reset_tx` comes well before the next start marker reaches
the framer, so the gap did not depend on the framer there. The new case
`reset_tx_gap` (CI list) releases the tx reset 130 ns before a start marker
reaches the framer, with the line quiet around it, so the header is ready
while the idle slots are still owed. Its release was placed from a run with a
probe on the framer (not committed): the start marker arrived 152 ns after the
release at 17.224 us, and the framer left its gap 336 ns after the release.

The planted fault `framer_mode_power_up_only` (framer mode cleared by
power-up only) is caught on the new case in both simulators and still passes
`reset_tx`:

    make top-plants (Verilator)
    PASS plant.framer_mode_power_up_only: reset_tx_gap caught by output.release_gap
        FAIL output.release_gap: header at 17480 ns after 12 idle slots from the tx release at 17224 ns

    tests/four_state/run.py --self-test --plants framer_mode_power_up_only framer_mode_power_up_only_gap (Icarus)
        comparison with the model: 25 passed, 1 failed
    PASS plant.framer_mode_power_up_only_gap: caught by the model check
        comparison with the model: 26 passed, 0 failed
    FAIL plant.framer_mode_power_up_only: not caught by the model check
    Known misses: 1, other failures: 0

With the fault the first header after the `reset_tx` release leaves 420 ns
after it, behind 20 idle slots, against 580 ns and 28 slots without it. That
plant stays listed in `tests/misses/four_state_plants.txt` with this reason,
and the same edits run on `reset_tx_gap` as `framer_mode_power_up_only_gap`.
The unchanged RTL passes `reset_tx_gap` in Icarus (`tests/four_state/run.py
reset_tx_gap`, 762 s): 211,588 samples and 73 SPI frames after reset, none
unknown, comparison 26 of 26. The three Icarus runs were repeated on 4842435
with the port-list fix of section 4 and gave the same counts (862, 881 and
1,202 s).

The decoder part has two new checks in `tests/unit/tb_parts`
(`lane_loop_tb`): a release two slots into the first idle run gives 19 idle
slots, a second release six slots before a header gives 7 and exactly one
error. The part checks pass 80 of 80 in Verilator and Icarus.

## 2. Hits dropped at the deadline

The framer drops a hit whose age in the tx copy of the time exceeds 590 ticks
at its take (600 in a deciding cycle), and sends a younger one. The model
cannot tell which hits of a burst reach the framer in time, so in
`burst_one_lane` it allowed SENT or DEADLINE for 461 of the 540 hits. The
comparison has no time of a take, but it has the time of every item that left.
The tx copy of the time lags the time, and every item behind a dropped hit in
the output FIFO was taken later. The first item behind it that reached the
pins (the next hit sent, or the trailer of the hit's frame) therefore left at
least 80 ns after the hit was 591 ticks old. The new check
`hits.deadline_drops` applies this to every hit dropped at the deadline: a hit
whose only fate left is DEADLINE, or every hit that may have been dropped
there when their number equals the final DEADLINE count and the case writes
no tx CLEAR. The sent hits are held to 600 ticks by the existing 5 us bound,
which is the deadline and the 200 ns from the take to the pins of section 9.8.

The 80 ns come from the framer's pipeline: a taken hit lands in the symbol
queue in the next slot, spans two slots, and its last symbol reaches the cells
five cycles after its slot, at least 11 tx_clk cycles in all. A probe on the
framer in `burst_one_lane` (not committed) gave 96 to 140 ns from the clock
edge that ends the take to the last bit at the pins and a tx copy of the time
5 ticks behind the time throughout.

The planted fault `deadline_early` of `tests/top_plants/run.py` moves the
framer's late limit 40 ticks earlier (`- 11'(DEADLINE_TICKS - 41) +` in
`output_framer.sv`, in a copy only). The results are given in the following
table.

| Framer | Model | Sent | Dropped at the deadline | Comparison |
|--------|-------|------|-------------------------|------------|
| unchanged | before | 356 | 184 | 24 passed |
| deadline 40 ticks early | before | 344 | 196 | 24 passed |
| unchanged | after | 356 | 184 | 26 passed, `hits.deadline_drops`: 184 of 184 judged, least margin 64 ns |
| deadline 40 ticks early | after | 344 | 196 | 25 passed, 1 failed (196 drops, items behind them 228 to 252 ns early in the first listed) |

The margin of 64 ns is the 40 ns lag of the tx copy, 16 ns of the pipeline
above 80 ns and one cycle between two takes. A framer whose limit is early by
8 ticks or less would pass. On the `make long` records of release 2.0 (made
before the new record lines) the check judged 209 of 209 drops of
`output_capacity` with a least margin of 64 ns and 7 of 1,878 possible drops
of `burst_all_links` with 68 ns. Those records have no `TXR` lines, so
`output.release_gap` fails them, as it must.

The mutation table was not used for this fault. Its rows are drawn by
`scripts/mutate.py` from a fixed list of operators, and a fault placed by hand
does not fit it. `make top-plants` runs both framer faults of this record,
each on its own copy of the checkout, outside CI (one Verilator build and
one case each, a few minutes in all). Both were caught on 54cf60a and again
on 4842435.

## 3. Reference framer of release 1.0

`framer-equivalence` (CI) compared the framer with `git show
21e5a76:rtl/transmit/output_framer.sv`. The framer of 21e5a76 is now committed
as `tests/equivalence/framer/reference/output_framer_21e5a76.sv`, written by
`tests/equivalence/framer/make_reference.sh` with its banner replaced and the
module renamed `output_framer_reference`. `run.sh` reads that file. Its new
task `reference` (in the CI line) runs `make_reference.sh --check`, which
compares the file with the history where the clone holds 21e5a76 and reports
it not checked otherwise.

| Run | Result |
|-----|--------|
| `git clone --depth 1` of main before the change, `run.sh random bad` | `FAIL reference: no framer at 21e5a76`, exit 1 |
| `git clone --depth 1` of main at 4842435, `run.sh reference random bad` | reference not checked, 8 random runs and `bad` pass (9 passed) |
| full clone at 4842435, same tasks | 10 passed |
| committed copy with `SWEEP_TICKS = 580`, `run.sh reference` | `FAIL reference: ... differs from the framer at 21e5a76` |

The `bad` task still finds its planted reference (two hits counted per push)
with the committed file: `Assertion failed in framer_random_tb.miter`. The PDR
proofs read the same copy and were not run again.

## 4. Other checks run

At 4842435 `tests/run_top.sh --list ci` passes all 34 cases (26 checks each,
27 in `registers_global`), `tests/unit/tb_parts/run.sh` 80 of 80,
`model/tests/run_tests.py` 92 tests, `scripts/check_register_coverage.py` 462
of 462 requirements and `framer-equivalence` 10 of 10. The testbench with the
decoder's new input elaborates on the synthesized netlist of 042a5e1 (Verilator
`--lint-only` with `-DREADOUT_TOP_PARAMETERS=`, 283 s).

`tests/four_state/run.py` stopped at its first step on main since the top level
took parameters (`no port list of readout_top`), because it read the port
list right after the module name. It now skips a parameter list first.

## 5. Not run

`make four-state` and `make four-state-plants` were not run in full, only the
two plants above and `reset_tx_gap` on the unchanged RTL. The netlist smoke
test was not simulated and `make long` was not run again. The full `make test`
was not run in a clone without history, only `framer-equivalence`.
