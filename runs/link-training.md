# Link training across a data edge

At commit 91461f0 three short top-level cases lost a link whose serializer
phase lay between 570 and 590 ps modulo the 2,500 ps bit. In `overflow_nine`
link 8 (phase 20,584 ps) never reported synchronization, in `timestamp_reset`
link 18 (18,087 ps) delivered 1 of about 41 hits, and in `link_errors` link 30
(20,567 ps) lost hits 75 to 82. All three cases train with TRAIN_STEP 16 and
TRAIN_DWELL 4, and their links drift by up to 40 ps.

## Cause

In the top-level testbench both edges of the receive edge clock sample at
500 ps modulo 2,500 ps, and the data edges of a link with phase p arrive at
1,000 + p. Through tap t of 25 ps a data edge meets a sampling instant when
p + 25 t = 2,000 modulo 2,500, which is tap 56.4 to 57.2 for the three links.
The sweep visits taps 0, 16, ..., 112. Taps 48 and 64 lie 170 to 230 ps from
that edge, so with an ideal sampler and 40 ps of drift no setting sees an error,
and all eight settings form one clean run. The 128 taps span 3,175 ps, more than
one bit, so that run holds a data edge, and its middle, tap 56, lies 10 to 30 ps
from it. The drift then moves the edge across the sampling instant, the stream
slips by a bit and the link loses synchronization again and again. With the
default step of 4 the same rule settles at tap 62, between 117 and 137 ps from
the edge for these phases.

Both behavioural models were examined. DELAYF steps one tap on the falling edge
of MOVE and keeps the delay of edges already in the line, and nothing in it
needed a change. IDDRX2F takes the new value for an edge on the sampling
instant, which is one of the outcomes of the real cell, but its
`+iddr_aperture_ps` option had no effect in Verilator, because Verilator ran
`always @(D)` as combinational logic whose body does not read D, so no edge
time was ever recorded. Commit 8e65754 makes the edge an event. No default
changes. Neither model caused the failure, since a sampling point 10 to 30 ps
from a data edge fails in the device as well.

## Fix

Commit fcfaedd changes `link_receiver`. At every setting the receiver records
the bit position of the K28.5 boundary modulo 10 against a free-running count of
received bits. A clean setting continues a run only when that position equals
the run's own, because a moved boundary means that the step crossed a data
edge. The widest run then lies inside one bit. With an ideal eye the settled
tap lies at least 24 taps (600 ps) from every data edge at step 16, and 30 taps
(750 ps) at step 4. Runs do not wrap from tap 127 to tap 0, since those taps are
3,175 ps apart and not neighbours in any eye.

Alone, `link_receiver` grows from 311 to 332 LUT4 and from 171 to 182
flip-flops (`synth_ecp5 -nowidelut`). Out of context at 133 MHz, on one seed
with the static placer, its Fmax is 175.4 MHz against 168.6 MHz before.

## Sweep

`tests/unit/link_training/run.sh` drives `link_input` (DELAYF and IDDRX2F
models) and `link_receiver` from a 400 Mb/s 8b/10b serializer with the
top-level clock origin. The fine sweep takes 100 phases 25 ps apart, and the
coarse sweep takes 25 phases 100 ps apart. Each sweep adds the three failing
top-level phases. Every link must lock within 30 us at step 16 and dwell 2^4,
or within 1,000 us with the defaults. While locked, every data edge must stay at
least 400 ps from a sampling instant, every frame of 12 hits must arrive intact
and no sync loss or line error may occur. Drift is the top-level triangle of
up to 40 ps, configured at 0.25 ps/us but applied at 250 ps/us in these runs
(section Drift rate), and the window sweep adds a 100 ps sampling aperture.
The results before and after the fix are given in the following table. The
before runs used the parent of fcfaedd with the corrected IDDRX2F model.

| Sweep                          | Phases | Failing before | Frames lost before | Smallest margin before | Failing after | Smallest margin after | Latest lock after |
|--------------------------------|--------|----------------|--------------------|------------------------|---------------|-----------------------|-------------------|
| step 16, dwell 4               | 103    | 34             | 0                  | 0 ps                   | 0             | 600 ps                | 11.2 us           |
| step 16, dwell 4, drift        | 103    | 32             | 6                  | 0 ps                   | 0             | 610 ps                | 11.4 us           |
| step 16, dwell 4, drift, 100 ps aperture | 103 | 24  | 10                 | 0 ps                   | 0             | 710 ps                | 12.0 us           |
| step 4, dwell 10               | 28     | 11             | 0                  | 50 ps                  | 0             | 750 ps                | 833.4 us          |
| step 4, dwell 10, drift        | 28     | 0              | 0                  | 810 ps                 | 0             | 810 ps                | 833.4 us          |

Before the fix every phase of the first sweep settled at tap 56 with a window
of 112. After it the full run gives 1,468 passed and 0 failed. Its four bad
inputs (a 1,300 ps margin bound, a corrupted hit byte, a 2 us lock bound and an
aperture expected with none set) each fail their own check. The drift sweep at
step 16 was also run with taps of 20 and 32 ps (`+delayf_tap_ps`). Both passed
all 412 checks, with smallest margins of 480 and 792 ps.

## Drift rate

The serializer of this sweep, like the top-level one, added the configured
rate in fs/us times 25 as femtoseconds per 25 ns symbol, which is 1,000 times
the rate. Every run above with drift therefore drifted at 250 ps/us and
crossed the 80 ps of its +-40 ps triangle every 0.32 us. With the arithmetic
corrected (drift kept in attoseconds, a symbol adds the rate times 25 as), the
full run was repeated at the true 0.25 ps/us, in which a link moves 40 ps in
160 us and turns at its limit. It gives 1,468 passed and 0 failed in 3 min
43 s on four cores, and its four bad inputs fail their own checks again. The
sweeps with drift changed as given in the following table, and those without
drift gave the same figures as before.

| Sweep                                    | Margin at 250 ps/us | Margin at 0.25 ps/us | Latest lock at 250 ps/us | Latest lock at 0.25 ps/us |
|------------------------------------------|---------------------|----------------------|--------------------------|---------------------------|
| step 16, dwell 4, drift                  | 610 ps              | 610 ps               | 11.4 us                  | 11.4 us                   |
| step 16, dwell 4, drift, 100 ps aperture | 710 ps              | 710 ps               | 12.0 us                  | 12.6 us                   |
| step 4, dwell 10, drift                  | 810 ps              | 768 ps               | 833.4 us                 | 833.4 us                  |

The runs with taps of 20 and 32 ps were not repeated at the true rate.

## Top-level cases

The three cases were rerun with `tests/run_top.sh` (Verilator) on a clean
export of commit 8e65754. The results are given in the following table.

| Case              | At 91461f0                                   | At 8e65754                      |
|-------------------|----------------------------------------------|---------------------------------|
| overflow_nine     | 19 passed, 3 failed (link 8 not synchronized) | 22 passed, 0 failed, 9 hits     |
| timestamp_reset   | 20 passed, 2 failed (link 18 HITS 1 of 41)    | 22 passed, 0 failed, 275 hits   |
| link_errors       | 20 passed, 2 failed (link 30 HITS 6 of 14)    | 22 passed, 0 failed, 83 hits    |

## Not run

The other top-level cases, Icarus runs of the sweep and a jitter model were not
run. The sweep takes about 25 minutes on a loaded machine, most of it in the
two sweeps with the default dwell.
