# Drifting link phases and a one-bit wander

## Cause

The testbench serializer read its drift rate in fs/us and added the rate
times 25 to a femtosecond accumulator for every 25 ns symbol. A symbol lasts
0.025 us, so the correct step is the rate times 25 attoseconds, and every
link drifted at 1,000 times its configured rate. The short top-level cases,
configured at 0.25 ps/us within +-40 ps, drifted at 250 ps/us and crossed
their 80 ps range every 0.32 us, and every link started at 0 ps and rising. The
link-training sweep (`tests/unit/link_training/`) has the same arithmetic.

## Fix

Both serializers now keep the drift in attoseconds. The stimulus line
`drift <rate> <limit> <start>` gives the rate in fs/us, its sign as the first
direction, and the start point in ps. The reference model draws each link's
start point and direction from the case seed, apart from the phases, which
are unchanged. Every case made by `model/generate.py` now drifts at the
0.25 ps/us of the link budget (interface, section 6.3) within +-250 ps, and
the full-length cases keep 1 ps/us within +-100 ps.

A `wander` link event moves a link's symbols by `shift_ps` in a linear ramp
and holds them there. The model moves the symbol times with it and expects
one sync loss and a new training, as for a dead line. The comparison gained
`frames.period`, which requires every frame header away from a sort or tx
reset to leave 2.864 to 5.0 us after its period start. Before this change
the model made the sync loss of a dead line optional, because the event's own
outage made the link state uncertain at the event, so the state is now taken
just before it.

The drift of the serializers before and after the fix is given in the
following table.

| Item                                  | Before                    | After                          |
|---------------------------------------|---------------------------|--------------------------------|
| Rate applied for 0.25 ps/us           | 250 ps/us                 | 0.25 ps/us                     |
| Range of the short cases              | +-40 ps                   | +-250 ps                       |
| Start point and first direction       | 0 ps, rising, every link  | drawn per link from the seed   |
| Period of the triangle (short cases)  | 0.64 us                   | 4 ms                           |
| Wander event                          | none                      | one per link, linear ramp      |

`tests/unit/tb_parts` measures the edges of a link set to 10 ps/us from
-100 ps within +-250 ps. Its last symbol before 5 us after the zero ended
42 ps early and its last one before 25 us 157 ps late, 199 ps in 20 us, and
the triangle turned at exactly 250 ps. A second link with a wander of
2,500 ps in 0.5 us ended its symbols 0 ps late before the ramp and 2,500 ps
after it, within 0 ps of the ramp. The same testbench built with the old
serializer fails both checks (0 ps at 5 us and -250 ps at 25 us).

The link-training sweep was repeated at the true rate and passes, 1,468 of
1,468 checks (link-training run record).

## Short cases

The drift of the cases that were examined is given in the following table,
computed from the stimulus and the zero of each record. At 0.25 ps/us a
link moves 3 to 15 ps during the traffic of a short case, so these cases
test 36 phase offsets spread over +-250 ps rather than motion.

| Case              | Zero (us) | Offsets at the zero | Largest move during traffic | Links rising at start |
|-------------------|-----------|---------------------|-----------------------------|-----------------------|
| design_load       | 260.4     | -249 to 247 ps      | 3.0 ps                      | 18 of 36              |
| link_errors       | 103.2     | -250 to 228 ps      | 3.3 ps                      | 14 of 36              |
| reset_rx_l        | 118.8     | -245 to 245 ps      | 15.0 ps                     | 17 of 36              |
| link_phase_wander | 260.4     | -194 to 234 ps      | 5.1 ps                      | 15 of 36              |

## Sync loss

`link_phase_wander` runs all 36 links at design load (0.7 Mhit/s per pixel
link, 2 Mhit/s of two-hit clusters per fiber link) for 20.5 us. Link 5 moves
by one bit in 0.5 us, 20,000 times the budget rate, so that its sampling
point crosses a data edge within the case. The link is quiet from 1 us before
the ramp until the sync loss, because misaligned symbols can form hits of any
value. The case passes with 24 checks passed and 0 failed. The times of the
crossing, the loss and the new lock were taken from a monitor on the link
receiver, built for this run only and not committed, which gave the same
record. Times are from the zero.

| Item                                               | Value                                  |
|----------------------------------------------------|----------------------------------------|
| Wander ramp                                        | 1.499 to 2.002 us, 2,500 ps            |
| First code error                                   | 1.792 us                               |
| Sync loss                                          | 2.172 us, 0.38 us after the first error |
| CODE_ERRORS, DISPARITY_ERRORS, PROTOCOL_ERRORS     | 16, 0, 16                              |
| SYNC_LOSSES                                        | 1                                      |
| Synchronized again                                 | 12.872 us, 10.70 us after the loss     |
| Tap and window before and after                    | 56 and 80, both times                  |
| LINK_STATUS at 3.75 us and at 21.2 us              | 0xa042 (bit 0 clear), 0xa0e1           |
| Hits of link 5 sent by the sensor                  | 20                                     |
| Counted in HITS and sent                           | 7                                      |
| Lost without a count                               | 13, of which 5 the model requires lost |
| Hits matched over all links, optional              | 496, 13                                |
| Frame headers after their period start             | 3.200 to 3.628 us, 20 frames           |

The protocol errors are the misaligned symbols, which count as data bytes
outside a frame. Every hit that entered the image was sent or counted, and
both accounting identities held (HITS 496, MERGED 496, SENT 496). The 13
hits that link 5 sent between the slip and the new lock were neither
received nor counted. The specification allows this, because hits are taken
only from a synchronized link (section 8.1) and its accounting covers the
hits that enter the image (section 11). The loss is visible only as one sync
loss, and the frame counter, which would show how many frames were lost, is
not checked on the first frame after the link synchronizes again.

The same record compared with the case without its wander event fails 6 of
24 checks, among them `hits.required` for the 13 lost hits, `registers.accesses`
for the LINK_STATUS read during the training and `hits.timestamp` for two hits
whose arrival moved by the 2,500 ps of the wander. `frames.period` fails on an
ideal record with one header moved 200 ns early (model unit test
`test_frame_off_its_period`).

## CI list

`tests/run_top.sh --list ci --jobs 4` ran the 31 cases in 8 min 47 s of wall
time and 1,969 s of CPU (the list, every case and its comparison) on the
shared 15-core machine at a one-minute load of 10 to 18. The Verilator build
was already made from the same sources and is not included. All 31 cases
passed with 24 checks each, and none is a listed miss. The longest cases are
given in the following table. The check's timeout in `make test` is 3,600 s.

| Case              | CPU (s) | Wall (s) |
|-------------------|---------|----------|
| design_load       | 270     | 285      |
| link_phase_wander | 95      | 96       |
| reset_sort        | 91      | 95       |
| design_load_pixel | 90      | 91       |
| bucket_one_link   | 20      | 20       |

## Not checked

The full-length cases, coverage, the netlist smoke test and the four-state
run were not repeated with the corrected drift. The model does not add the
drift (up to 250 ps) to its arrival times. The wander case was run in
Verilator only, with one link, one direction and one training setting
(TRAIN_STEP 16, TRAIN_DWELL 4). The model's sure outage after a wander lasts
only from 1.5 us after the ramp to one dwell per setting after its start
(1.2 us here), so 8 of the 13 lost hits were optional in the comparison.
