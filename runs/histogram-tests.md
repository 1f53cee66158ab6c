# Histogram tests

`tot_histogram` was tested alone with `tests/unit/histogram/run.sh`, its
planted faults with `tests/unit/histogram/faults.py`, and inside the sorter
with `tests/unit/sorter/run.sh` and `tests/unit/sorter_lane/run.sh`, all with
Verilator 5.046 at commit 467fad3. `make lint` was clean at the same commit.

## Unit testbench

run.sh builds the testbench twice, with 32-bit counters and with 6-bit
counters that saturate at 63, and runs the same scenarios on each. The
reference applies every write and read when the DUT's lookup stage takes it,
and checks separately that the lookup stage takes every write of the tap in
order and two to four cycles after it. CLEAR and SNAPSHOT are applied in the
order the design gives them. Every answer is compared exactly, and each
scenario ends with a read of all 1,152 bins, live and snapshot.

| Scenario           | Content                                                                 |
|--------------------|-------------------------------------------------------------------------|
| power-up           | a snapshot read in the first cycle after power-up, every bin 0          |
| single-bin         | five writes, SNAPSHOT, CLEAR, SNAPSHOT of one bin                       |
| full-rate          | 6,000 cycles, each lane writing in 94 % of the cycles, reads every 12 cycles on average, SNAPSHOT and CLEAR at random |
| hot-bins           | the same with 70 % of the writes on four bins per lane                  |
| read-meets-write   | 40 reads of one bin that its lane writes in every cycle                 |
| events-meet-writes | every lane writing in every cycle, SNAPSHOT, CLEAR and both together every five cycles |
| many-events        | 30 rounds of SNAPSHOT and CLEAR, most bins untouched for all of them    |
| saturation         | 6-bit build only, four bins written past 63, SNAPSHOT, CLEAR            |
| sustained          | a lane writing in every cycle, the third read waits for an idle cycle   |
| after-por          | power-up reset in mid-traffic, a read in the first cycle after it       |

All 49 checks passed, 23 with 32-bit counters and 26 with 6-bit counters.
In the scenario sustained the first two reads were answered after 6 cycles
and the third after 37, when the lane had a cycle without a write. In
full-rate 4,371 of 22,568 writes were held behind a read.

## Planted faults

faults.py ran the unchanged module and then 11 faulty copies through run.sh.
Ten were caught, and the run failed. The fault clear-before-touch (a write
in the cycle of a CLEAR that moves the clear bank does not mark the bank
that freezes) was not caught. It is equivalent, because the frozen bank is
read only for bins untouched since the SNAPSHOT, and the written bin is not
one of them. It stays in the list, marked as equivalent, and
snapshot-before-clear was added in its place.

| Fault                  | Change                                                   | Caught by                         |
|------------------------|----------------------------------------------------------|-----------------------------------|
| no-first-forward       | no forwarding from the write one ahead                   | five-writes, single-bin           |
| no-second-forward      | no forwarding from the write two ahead                   | full-rate-bins, hot-bins          |
| wrapping-count         | the count wraps                                          | saturated (6-bit build)           |
| clear-bank-kept        | the clear bank never moves                               | clear-keeps-snapshot, full-rate   |
| snapshot-rows-kept     | SNAPSHOT leaves the row flags                            | clear-keeps-snapshot, full-rate   |
| snapshot-zero-ignored  | the zero flag of a snapshot word is dropped              | full-rate, hot-bins               |
| row-flags-not-kept     | a write forgets the other bins of its row                | full-rate, hot-bins               |
| tap-before-held        | a new write overtakes the held ones                      | full-rate, hot-bins, sustained    |
| hold-unbounded         | a read may hold a write three cycles                     | full-rate, read-meets-write       |
| snapshot-before-clear  | a SNAPSHOT acts before a CLEAR of the cycle before       | events-bins                       |
| clear-before-touch     | equivalent, see above                                    | passes, as listed                 |

The runner itself was seen to fail: its first pass over the list ended with
`9 caught, 1 missed` and exit status 1 on clear-before-touch, before that
fault was shown to be equivalent.

## Sorter

tb_sorter now reads every histogram bin, live and snapshot, after the quiet
snapshot at the end of each case and compares it with the written hits of
the reference, whose payload bits 4:0 are their ids. After the final CLEAR
it checks that the live bins read 0 and the snapshot copies keep their
values. In the case snapshot_in_run it checks that the histogram copies of
each lane add up to the lane's WRITES copy. All 22 cases and the counter
bank testbench passed, 464 checks. The first run of the cases on
the unchanged testbench failed, as it should, in model_queue_lag and
model_stale_retired, whose HISTOGRAM[35][31] read 3 and 1 against the 0
that the testbench expected while the histograms were not built.

tb_sorter_lane checks that the write tap leads every WRITE outcome by one
cycle (5,273 taps against 5,273 WRITE outcomes).

## Whole design

`make synth` and `make pack` passed at commit 0cf9aa9, whose RTL differs
from 467fad3 only in a comment. Synthesis gave 39,711 LUT4, 5,880 CCU2C,
126 DP16KD and 848 DPR16X4 (51,471 LUT-equivalents against the 48,280 of
the estimate), and the packed design holds 61,123 TRELLIS_COMB. The pack
check passed every cell count.

## Not run

The top-level cases were not run. The reference model does not yet contain
the histograms, so `spi_domains` is still expected to miss on its histogram
reads. Icarus was not used for this testbench, and no check compares the
histograms with WRITES at a CLEAR in mid-traffic. That alignment follows
from the pipeline timing (interface document, section 8.4).
