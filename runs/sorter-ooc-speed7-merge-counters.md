# Sorter merge side and counter bank at speed grade 7

The whole sort domain was placed out of context at 111 MHz and speed grade 7
before and after a set of changes to the merge tree, the fiber filter's
output buffer, the bucket FIFO, the counter bank and the held-hit count of
the sorter top. Every change keeps the sorter's outputs cycle for cycle.

    SPEED=7 UNITS=sorter JOBS=2 SDF=1 BUILD=<dir> scripts/sorter_ooc.sh

Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 7 --out-of-context --placer static
--freq 111 --threads 2`), seeds 1 to 4. `SDF=1` is new and makes the script
pass `--sdf` to nextpnr. The worst arrival at every register was taken from
those SDF files by a static timing walk outside the repository, and each
endpoint was assigned to a path by the source line of its end and start
registers in the placed netlist.

## Result

The sorter does not yet meet 111 MHz on three of four seeds. The figures are
given in the following table, in MHz.

| Commit  | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Script        |
|---------|--------|--------|--------|--------|---------------|
| e9df150 | 108.7  | 113.3  | 108.0  | 110.0  | fails, 1 of 4 |
| 8be2e9f | 110.9  | 107.9  | 116.9  | 114.7  | fails, 2 of 4 |
| b4245e9 | 108.2  | 115.0  | 111.9  | 101.2  | fails, 2 of 4 |

The paths that limit b4245e9 lie outside the changed units. They are the
histogram's blocked flags into its value memory and lookup (9.24 ns on seed
1, 9.88 ns on seed 4), the lane's S1 hit into S2 and the read generator's
slot and current bucket from the lane's S1 fate (8.94 ns on seed 3). The
seeds move by up to 8 % between runs that differ in one unit, so the
figures of e9df150 and 8be2e9f are given for comparison only.

The worst arrival of each path through the changed units is given in the
following table, in ns for seeds 1 / 2 / 3 / 4. An entry below 8.0 ns is
shown as <8.0. The last row ends in the read sequencer and is listed for
completeness.

| Path                                              | e9df150                   | b4245e9                   |
|---------------------------------------------------|---------------------------|---------------------------|
| stale merge head into the counter bank (RETIRE)   | 8.45 / <8.0 / <8.0 / <8.0 | <8.0 / <8.0 / <8.0 / <8.0 |
| counter bank selects and marks into its operation | 8.55 / 8.24 / 8.35 / 8.23 | <8.0 / 8.06 / 8.15 / <8.0 |
| other events into the counter bank                | <8.0 / 8.18 / 8.45 / <8.0 | <8.0 / <8.0 / <8.0 / <8.0 |
| held-hit count of the sorter top                  | 9.09 / 8.74 / 9.11 / 8.50 | <8.0 / <8.0 / 8.07 / <8.0 |
| fiber filter output buffer                        | 8.04 / 8.69 / 8.86 / <8.0 | 8.14 / <8.0 / <8.0 / <8.0 |
| merge pop into the bucket FIFO head               | 8.09 / 8.06 / 8.12 / 8.17 | 8.02 / 8.25 / <8.0 / 8.04 |
| merge tree and output word                        | 8.64 / 8.45 / 8.62 / 8.56 | 8.21 / <8.0 / <8.0 / <8.0 |
| fiber filter, other registers                     | <8.0 / 8.80 / 8.53 / <8.0 | <8.0 / <8.0 / <8.0 / <8.0 |
| read sequencer busy bucket from its bucket FIFO   | 8.38 / 8.68 / 8.37 / 8.55 | 8.61 / 8.50 / 8.64 / 8.33 |

## Causes and fixes

The paths before the changes ran through five to seven LUTs behind their
registers, with 75 to 80 % of each in routing. The worst of them, from the
runs of 166e810 and e9df150, are these.

    9.22 ns  stale merge head -> RETIRE sum (carry chain) -> counter bank event select -> op_event
    9.11 ns  lane pop flag -> six-term held-count sum (LUT compressor, carry chain) -> held
    8.98 ns  filter output head -> merge compare -> take -> pop -> bucket FIFO head select
    8.89 ns  output count -> judgement -> verdict -> 80 selects of the filter output buffer

The changes are given in the following table.

| Unit         | Change                                                                                                                   |
|--------------|--------------------------------------------------------------------------------------------------------------------------|
| counter_bank | a stale head (new input `retire_stale`) and a unit's one-bit event enter the adders as the carry in                      |
| counter_bank | the captured add, event and carry load through their enable alone, without the step multiplexer                         |
| counter_bank | a snapshot read's pending flag is registered at the capture and applied in the next step                                |
| sorter       | held count kept as two sums, one of single hits (negated count of four flags in one LUT, popped hit as carry) and one of retire counts; FLUSH takes their difference |
| fiber_filter | output entries written with the head item in every cycle, the pop on their enable, only the count waits for the verdict |
| merge_node   | buffer entries written in every cycle with room, the pop from above on the enable                                        |
| lut_fifo     | registered head loaded through its enable, the stored flag a flop of its own                                             |
| lane_merge   | frame start before the zero compared on the frame numbers instead of an 11-bit difference and a 16-bit compare            |

An output entry or buffer entry beyond the count now holds an item that was
not taken, which no consumer reads. The lane_merge assertion checks the new
frame test against the old arithmetic in every cycle, and lut_fifo asserts
that its stored flag equals a level above one. counter_bank asserts that the
frozen select follows the operation.

A per-counter choice of the count or the frozen pre-counter ahead of the OR
over all counters (8be2e9f) raised the counter bank from 1,672 to 2,213 LUT4
without shortening its selects (9.02 / 8.49 / 8.55 / 8.33 ns), so b4245e9
returns to one OR each and selects after it.

## Checks

The sorter testbench passes 837 checks in 32 cases and the counter bank
testbench passes, and every case log equals that of e9df150 once paths and
run times are left out, including the finish times. The counter bank
testbench splits each odd RETIRE amount into an even count and a stale head,
which leaves its random stream and its log unchanged. The fiber filter
testbench passes 248 checks with both module logs equal to those of
e9df150. `make lint` is clean and `tests/equivalence/sorter_copies/run.sh`
passes (4 passed, 0 failed). The fiber filter fault output-buffer-order
follows its rewritten line and is caught, as are busy-skips-second-output,
output-survives-flush and enable-ignored. The sorter faults no-flush-count,
stale-snapshot-read, merge-ignores-b, stale-busy-ignored, fifo-valid-late,
stale-drop-disabled, out-reserve-large and filter-drop-uncounted are caught.
The 34 CI top cases (`tests/run_top.sh --list ci --jobs 2`) pass against
the model at fb766cc ("34 passed, 0 failed"). b4245e9 differs from it only
in the counter bank's selects, which the sorter and counter bank logs show
to be cycle-exact.

## Resources

The units were synthesized alone by the script. The figures are given in
the following table.

| Unit           | LUT4 e9df150 | LUT4 b4245e9 | Change  | FF e9df150 | FF b4245e9 |
|----------------|--------------|--------------|---------|------------|------------|
| sorter         | 14,222       | 14,312       | +0.6 %  | 9,518      | 9,596      |
| read_sequencer | 1,916        | 1,933        | +0.9 %  | 1,130      | 1,134      |
| lane_merge     | 463          | 584          | +26.1 % | 367        | 367        |
| counter_bank   | 1,672        | 1,676        | +0.2 %  | 1,294      | 1,313      |
| fiber_filter   | 994          | 1,001        | +0.7 %  | 937        | 937        |

The sorter uses 18,450 TRELLIS_COMB on seed 1 against 18,306 at e9df150,
and its block RAM and distributed RAM counts did not change (93 DP16KD, 180
DPR16X4). The merge tree grew by 121 LUT4, because each buffer entry now
selects between both inputs and the entry behind it in every cycle.

## Not checked

No hold check was made, and the sorter was placed only out of context with
the static placer. The full fault lists of the filter and the sorter,
`make unit-size`, line coverage, the four-state run and the netlist smoke
test were not rerun. The new carry-in and enable-only loads are covered by
the testbenches and their assertions, not proved.
