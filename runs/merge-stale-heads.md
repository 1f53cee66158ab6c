# Stale heads retired at the merge inputs

Under the all-link burst the lane merge takes one hit per cycle for its four
inputs, and hits read before age A wait in the lane streams and the fiber
filters with no age limit. Commit 42050a2 drops the head of every merge
input whose bucket age has reached a limit, in parallel on all four inputs
and unless the input's merge node takes the head in that cycle, and counts
the hit in RETIRE of its lane (specification 9.5). Commit b505f87 sets the
limit to A = 240, the retirement age of the read sequencer, in place of the
separate M = 264 of 42050a2.

The same commits clear the histogram tap in every cycle of the datapath
reset, so a hit at S3 in the cycle before a sort reset or a new epoch is
counted in FLUSH and in no bin (review finding RV-06).

## Choice of the limit

The first version took M = 264 buckets, so that the 25 hits of the worst case
of specification section 10 that the framer can still send (first hit of a
filtered bucket written 87 cycles after the pass, at bucket age 243) all reach
the merge younger than M. Because the merge node still sees a stale head and
takes it when it is free, that worst case loses no hit at A = 240 either.
With the limit at 240 the sorter case filter_latency, built from a copy of
42050a2 with the limit changed, showed stale heads in 9 cycles, dropped none
and wrote 42 of 42 hits, 93 cycles after the pass at most on lane 1, as with
264. A drop at A therefore needs a second input with hits as old, which is a
merge already saturated. The full-length case `burst_all_links` on the two
versions (`tests/long/run.sh --jobs 2 burst_all_links`) gave the figures in
the following table.

| Figure                               | M = 264 (42050a2) | A = 240 (same RTL, limit 240) |
|--------------------------------------|-------------------|-------------------------------|
| frame header spacing in the window   | 0.580 to 3.020 us | 0.660 to 2.800 us             |
| header after its period start        | 3.200 to 5.196 us | 3.200 to 5.000 us             |
| SENT of MERGED                       | 245 of 876        | 282 of 851                    |
| DEADLINE                             | 631               | 569                           |
| RETIRE, all lanes                    | 1,284             | 1,309                         |
| output rate in the window            | 21.07 Mhit/s      | 25.07 Mhit/s                  |
| comparison with the model            | 22 passed         | 22 passed                     |

The lower limit sends more and needs no new constant, so it was kept.

## Unit tests

`tests/unit/sorter/run.sh` at b505f87 passes 688 checks in 27 cases (612 in
25 before). Every case now also checks that every merge input whose head is
A or more buckets old pops it in that cycle, that no younger head is dropped,
and that RETIRE of each lane equals the sequencer's retirements plus the
stale drops the testbench saw. Two cases are new.

| Case            | Content                                                   | Result                                                   |
|-----------------|-----------------------------------------------------------|----------------------------------------------------------|
| stale_merge     | 36 links, four hits per link in 12 buckets, fiber pairs   | stale heads in 84 cycles, up to 4 inputs at once, 0 drain errors, 19 / 49 / 7 / 26 drops on lanes 0 to 3, 112 merged, order and identity pass |
| flush_histogram | lane 0 writes in every cycle across a zero               | histograms equal WRITES, live and snapshot               |

Stale heads also occur in burst_all (764 cycles), model_queue_lag,
model_stale_retired and out_stall, and every one of them was popped in its
cycle. `tests/unit/sorter_lane/run.sh` passes 23 checks,
`tests/unit/histogram/run.sh` 49 checks, the model's unit tests 59 (one new,
`test_merge_age_limit`) and `make lint` is clean.

## Checks seen to fail

Three faults were added to `tests/unit/sorter/faults.py`, and each is caught.

    PASS stale-drop-disabled: caught by stale_merge: FAIL stale 477 drain errors, stale heads in 183 cycles
    PASS stale-limit-late: caught by stale_merge: lane_merge.sv:315: Assertion failed ... merge input 2 stale flag
    PASS histogram-tap-unflushed: caught by flush_histogram: FAIL histograms 2304 bins live and snapshot, 2 mismatches

The last one is the RTL before the RV-06 fix, so flush_histogram fails on it
and passes with the fix.

The whole table (`python3 tests/unit/sorter/faults.py`, 23 faults) then
caught 22 and missed late-retire, which lets the read generators read up to
nine buckets past A. Its only case, burst_all, no longer brings a read
generator to age A, because the stale drops keep the lane streams draining
(RETIRE of lane 0 there is 467 merge drops and no read retirement). The fault
now also lists stale_merge and model_queue_lag, where the sequencer still
retires 215 and 201 hits of lane 0, and stale_merge catches it through the
read age assertion ("lane 2 hit memory read of bucket ... at age ...").
`tests/unit/histogram/faults.py` still catches its 10 faults, with
clear-before-touch listed as equivalent as before. The model test `test_merge_age_limit` fails when the
model's merge-age rule is disabled in a copy ("AssertionError: False is not
true") and passes with it.

## Not checked

The Murphi models were not changed or rerun. The bucket model takes a merge
read as one atomic event and knows no stale drop. The drain check of the
sorter testbench uses the same age arithmetic as the RTL, with the time read
from the sorter's own time register.
