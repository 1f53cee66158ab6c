# Sorter model check

Run of `make model` in `model/murphi`: rumur 2025.02.02, verifier compiled with
`gcc -O2 -mcx16 ... -lpthread` (gcc 12.4), good models on all 15 host threads,
broken variants on one thread, each run under a 300 s time-out. The models and
their scaling are described in doc/sorter_models.rst.

## Results

The final run gave the following figures.

| Run                       | States     | Rules fired | Time  | Result                                                         |
|---------------------------|------------|-------------|-------|----------------------------------------------------------------|
| bucket                    | 8,571,072  | 22,387,904  | 76 s  | no error, all covers reached |
| pipeline                  | 8,835,724  | 33,965,656  | 161 s | no error, all covers reached |
| bucket-or-occupancy       | 116,737    | 283,846     | 4 s   | fails as required: read of a hit that was not queued |
| bucket-busy-as-stated     | 2          | 1           | < 1 s | fails as required: busy drop while the ring position holds no unread hit |
| pipeline-no-forward       | 30,545     | 57,310      | 1 s   | fails as required: slot overwritten before its hit was read |
| pipeline-s3-forward-only  | 77,397     | 148,914     | 2 s   | fails as required: slot overwritten before its hit was read |
| pipeline-read-margin-2    | 16,659     | 46,974      | 1 s   | fails as required: writer sets and sequencer handles one occupancy bit in one cycle |

The whole target took 4 min 58 s of wall time on a host with a load average
near 25 from other jobs. The pipeline model took 75 s on a quiet host and 161 s
here, so its margin to the 300 s limit depends on the load. Every cover of both
good models was reached. The good models use about 540 MB each.

## Failures on the way

The first bucket model (ring of 8, span 32, four hits, identities numbered in
order) ran 926 s and 42 GB of memory and stopped on "merge output out of
order". The checker compared bucket ages of the last output across more than
half the timestamp span, so the age wrapped. The fix undefines the last output
once it reaches the retire age, after which it cannot constrain any later
output, and compares bucket numbers by forward distance. The model was cut to a
ring of 4, span 16, three hits with a scalarset identity, which brought it to
8.6 million states in under a minute.

The run before that failed on "slot overwritten while its queued read can still
be made" after 8.7 million states: a queued read waited 16 buckets because the
merge dropped retired reads one per rule and time could pass a retired entry.
The protocol rule was changed to drop all remaining reads of a retired entry in
one cycle, and the time step waits for that drop (rule 4 of section 4 of the
model document).

The first `make model` with the broken variants on all threads failed:
`bucket-or-occupancy` stopped on "queued drop count disagrees with the hits
queued" instead of the expected "read of a hit that was not queued". Both are
consequences of the stale count word, and the thread that reported first
differed between runs. Broken variants now run on one thread, which gives the
shortest trace and the same one on every run.

## Checks of the check

The run script was seen to fail on bad input: the pipeline model with S4
forwarding removed and "pass" expected gave `FAIL selftest-a ... slot
overwritten before its hit was read`, and a variant rewrite that matches no
line gave `FAIL selftest-b: variant rewrite changed nothing`. A time-out, a
missing result line or a missing tool also fail the target.

A pipeline variant with R = W + 3 was run once by hand and passed (8,131,732
states, 31,435,112 rules, 92 s), so three buckets is the smallest read margin.
It is not part of `make model`.

## Not checked

More than three hits per run, more than one timestamp reset, the epoch bit
aliasing across two resets, the arbiter, the output FIFO, and the rate of the
merge against time (stated as a guard in the bucket model, not derived).

# Sorter model check at the S4 hit write

The write pipeline now writes the hit at S4, one cycle after the count word,
and an overflow writes its count word back unchanged and sets its occupancy
bit. The pipeline model was brought up to this RTL at 755a878 and f8e0110: the
S4 register holds the pending hit write, a hit counts from its count write, the
occupancy clear is registered and lands one cycle after the pass, and the hits
of a bucket are read two cycles after its count word. A hit read of a slot
whose hit is counted but not yet written is an error ("read of a slot before
its hit write"). The new variant `pipeline-hit-read-with-count` (R = W + 3,
hits read in the count read cycle) must fail on it. The bucket model is
unchanged.

The earlier pipeline model took 318 s on two threads of this host (8,835,724
states, `/usr/bin/time` 5:18), over the 300 s limit. The new model runs on a
16-bucket span with W = 0, R = 4 and A_ret = 5, which keeps R - W = 4 and
leaves two buckets from A_ret to the next turn's first write for the late
clear and the delayed reads.

## Results

`MODEL_THREADS=2 make model` at f8e0110 (rumur 2025.02.02, gcc 12.4 with
`-O2 -mcx16`, load average 13 to 28 from other jobs) passed in 437 s of wall
time.

| Run                           | States     | Rules fired | Time  | Result |
|-------------------------------|------------|-------------|-------|--------|
| bucket                        | 8,571,072  | 22,387,904  | 186 s | no error, all covers reached |
| pipeline                      | 5,169,212  | 18,371,384  | 187 s | no error, all covers reached |
| bucket-or-occupancy           | 116,737    | 283,846     | 4 s   | fails as required: read of a hit that was not queued |
| bucket-busy-as-stated         | 2          | 1           | < 1 s | fails as required: busy drop while the ring position holds no unread hit |
| pipeline-no-forward           | 16,817     | 38,830      | < 1 s | fails as required: slot overwritten before its hit was read |
| pipeline-s3-forward-only      | 40,593     | 92,498      | 2 s   | fails as required: slot overwritten before its hit was read |
| pipeline-read-margin-2        | 10,331     | 37,054      | < 1 s | fails as required: writer sets and sequencer handles one occupancy bit in one cycle |
| pipeline-hit-read-with-count  | 34,408     | 120,156     | 2 s   | fails as required: read of a slot before its hit write |

The failing trace of the new variant is a hit at age W whose time advances in
each of the next three cycles, so its bucket reaches R = W + 3 in the cycle of
its S4 write. The sequencer passes the bucket, reads the count word (1) and
reads slot 0 at the same edge, before the hit is written.

## Margin runs by hand

The pipeline model was also run with other read margins and read delays, by
hand, with the constants rewritten as in the Makefile. These runs are not part
of `make model`.

| R - W | Count read to hit reads | States    | Threads | Time  | Result |
|-------|-------------------------|-----------|---------|-------|--------|
| 4     | 0 cycles                | 4,599,292 | 1       | 399 s | no property fails; the cover of reads pending for two buckets is not hit |
| 3     | 2 cycles                | 4,672,484 | 1       | 396 s | no error |
| 3     | 1 cycle                 | 4,140,932 | 2       | 147 s | no property fails; the same cover is not hit |

With R - W = 4 the hit write lands before the frontier can pass the bucket, so
the read delay (three cycles in the RTL) is a second margin. The old figure of
a passing R = W + 3 run (8,131,732 states) belongs to the model before S4.

## Checks of the check

`run_model.sh` was run on the new variant with "pass" expected and gave
`FAIL selftest-c: 5121 states ... read of a slot before its hit write`, and a
rewrite of `HIT_READ_DELAY : 3;`, which matches no line, gave
`FAIL selftest-d: variant rewrite changed nothing`.

## Release commit

`make model` on a clean clone of 21e5a76 (models unchanged since f8e0110)
passed in 146 s wall on a host at a load of about 9: bucket 8,571,072 states
in 48 s, pipeline 5,169,212 states in 31 s, and all six broken variants
failed with their expected assertions. The stale-head drop at the merge
inputs (specification 9.5) lies after the lane reads and is not modelled.

## Not checked

The bucket queue between the pass and the count read (the pipeline model reads
the count word at the pass), the one-cycle push of a passed bucket into the
lane queue and the busy bucket that covers it (lane order at the merge is left
to the sorter testbench), the RTL's frontier stepping of one bucket or the rest
of a group of eight, and the hit read expiry at A_ret in the pipeline model.
The new counterexample has no testbench case of its own. The existing case
`model_read_margin` carries its stimulus in design units.

## At the release 2.0 commit

`make model` on a clean clone of 042a5e1 with rumur 2025.02.02 from Debian
(installed for this run, since the host did not have it; the first attempt
failed with `rumur: not found`, as a check that cannot run must) took 113 s
of wall time and passed:

    PASS bucket: 8571072 states, 22387904 rules fired in 45s, 45 s wall
    PASS pipeline: 5169212 states, 18371384 rules fired in 35s, 35 s wall
    PASS bucket-or-occupancy: ... fails as expected
    PASS bucket-busy-as-stated: ... fails as expected
    PASS pipeline-no-forward: ... fails as expected
    PASS pipeline-s3-forward-only: ... fails as expected
    PASS pipeline-read-margin-2: ... fails as expected
    PASS pipeline-hit-read-with-count: 34408 states, ... fails as expected

The pipeline model has 5,169,212 states where the table above has 8,835,724,
because the pipeline model was changed to the S4 hit write after that table
(doc/sorter_models.rst). The models are not changed by the grade-7 timing
fixes, which keep the sorter cycle for cycle (`runs/sorter-ooc-speed7.md`).

## At the release 2.1 commit

`make model` on a clean clone of 7af22f6 (models unchanged) passed, all
eight lines PASS, on a host at a load of 20 to 35 from the release runs:

    PASS bucket: 8571072 states, 22387904 rules fired in 162s, 162 s wall
    PASS pipeline: 5169212 states, 18371384 rules fired in 112s, 113 s wall
    PASS bucket-or-occupancy: 116737 states, 283846 rules fired in 8s, 8 s wall: fails as expected 
    PASS bucket-busy-as-stated: 2 states, 1 rules fired in 0s, 0 s wall: fails as expected (Asserti
    PASS pipeline-no-forward: 16817 states, 38830 rules fired in 1s, 1 s wall: fails as expected (A
    PASS pipeline-s3-forward-only: 40593 states, 92498 rules fired in 2s, 2 s wall: fails as expect
    PASS pipeline-read-margin-2: 10331 states, 37054 rules fired in 1s, 1 s wall: fails as expected
    PASS pipeline-hit-read-with-count: 34408 states, 120156 rules fired in 2s, 2 s wall: fails as e

The bucket model took 162 s against 45 s at 042a5e1 because of the load.
The count word of 27dbd39 (each word also holds the lane's total and copy S a
flag for a total of one) is not in the pipeline model.

## At the release 2.2 commit

`make model` on a clean clone of 358d8bd (models unchanged) passed, all
eight lines PASS, with the same state counts as at 7af22f6 (bucket
8,571,072 states in 34 s, pipeline 5,169,212 in 23 s, and each of the six
broken variants failing on its assertion), in 88 s of wall time. The frontier
flags, the histogram block rule, the carry-in counts and the merge buffers of
release 2.2 are not in the models, which describe the bucket ring and the
lane pipeline only.

## At the release 2.3 commit

`make model` on a clean clone of b6c9381 (models unchanged) passed, all
eight lines PASS, with the same state counts as at 358d8bd (bucket
8,571,072 states in 36 s, pipeline 5,169,212 in 23 s, and each of the six
broken variants failing on its assertion), in 83 s of wall time.

## At the release 2.4 commit

`make model` on a clean clone of b1077c1 (models unchanged) passed, all
eight lines PASS, with the same state counts as at b6c9381 (bucket
8,571,072 states in 35 s, pipeline 5,169,212 in 24 s, and each of the six
broken variants failing on its assertion), in 99 s of wall time. rumur was
installed from Debian for the run. The run-control change of release 2.4 is
outside the models, which describe the bucket ring and the lane pipeline.
