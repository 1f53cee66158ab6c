# LOST_FRAMES in the reference model and the top-level cases

The reference model was written from section 8.4 of the specification as
revised in 98dede7, before the RTL, and delivered in 72a4974. The cases were
then run against the RTL of a21dccc (record of 0e2a70b). No disagreement was
found, so neither the model nor the RTL was changed after the run.

## Model

The model follows the expected value E of each link through its frames.
A frame whose K28.0 and counter bytes lie where the link is surely
synchronized is read, one that lies surely outside is missed, and every way
of taking the frames in between is followed: read, missed, or cut before the
counter, which leaves E and makes the next read add one less. A missed frame
follows a read one only where a loss may fall between them, and a read frame
follows a missed one only where a regain may. A reset of the rx domain and a
disabled link forget E. Without this order the lock-loss cases predicted
ranges such as 0 to 63 on links that lose nothing, because one received
frame between two missed ones adds the first gap. With it, every short case
other than the four below predicts exactly 0.

The stimulus gained `frame_counter` (value of a link's first frame), `skip`
on `fc_skip` (negative steps back from E), `frames` on `dead` (frames the
sensor sends into the dead line) and the `counter_cut` event (K28.0, then
K28.4 in place of the counter). The model unit tests (`LostFramesTest`) cover
skips, the wrap, a step back, an unread counter, the modulo count of a dead
line, frames lost while training, reset, disable and retrain, and snapshot
and clear.

## Results

`tests/run_top.sh --list ci --jobs 4` on 0e2a70b passed 33 of 33 cases, 24
checks each, the longest design_load at 338 s of CPU. `design_load_faults`
(long list) passed 24 of 24. The list was repeated on f0d6e6c, which adds
the image identification and the case reset_tx_gap, and passed 34 of 34.
`scripts/check_register_coverage.py` there covers 462 of 462 requirements,
LOST_FRAMES and its snapshot copy included, and the model unit tests pass 92
of 92. After the count was rebuilt on one 16-bit adder (ccf5cd9), the list
passed 34 of 34 again on 870d02f, with every LOST_FRAMES read equal to the
table below. The LOST_FRAMES reads of the links that exercise the
count are given in the following table.

| Case                | Link     | Source                                       | Model         | Read    |
|---------------------|----------|----------------------------------------------|---------------|---------|
| frame_counter_skips | 3        | skip of 1, then 2 as first frame after CLEAR | 1, then 2     | 1, 2    |
| frame_counter_skips | 12       | counter one below E, twice                   | 131,070       | 131,070 |
| frame_counter_skips | 21       | K28.4 before the counter, next frame 2 on    | 1             | 1       |
| frame_counter_skips | 22       | burst of 6, snapshot, then 2                 | 8, snapshot 6 | 8, 6    |
| frame_counter_skips | 30       | FFFE to 0003 without a loss                  | 0             | 0       |
| frame_counter_skips | 31       | FFFE to 0002 across the wrap                 | 3             | 3       |
| link_phase_wander   | 5        | two frames sent while surely training        | 2             | 2       |
| link_phase_wander   | other 35 | none                                         | 0             | 0       |
| dead_link           | 25       | three frames into a 2 us dead line           | 3             | 3       |
| link_errors         | 5        | one fc_skip event                            | 1             | 1       |
| design_load_faults  | 25       | 11 fc_skip events                            | 11            | 11      |
| design_load_faults  | 30       | frames sent while training after 20 us dead  | 0 to 16       | 3       |

The snapshot copies of frame_counter_skips keep their values through the
CLEAR of every domain, and the live counts of links 12, 21, 22 and 31 read 0
after it. Link 12 passes 65,535, so the count is wider than the 16 bits of
the other receive counters.

## Checks seen to fail

The record of frame_counter_skips was compared with two wrong expectations.

    skip of link 22 set to 7 in a copy of the case:
    FAIL registers.counters: rx.22.LOST_FRAMES: #3 read 0x2213 got status 80 data 8 (0x8), expected status 80 data 9..9 mask ffffffff; ...
    model without the one frame less after an unread counter:
    FAIL registers.counters: rx.21.LOST_FRAMES: #2 read 0x2193 got status 80 data 1 (0x1), expected status 80 data 2..2 mask ffffffff; ...

Both ended with `23 passed, 1 failed`. `tests/unit/register_coverage/run.sh`
gained `lost_frames_snapshot_removed`, in which the cases without two of the
three rx_l snapshot reads of LOST_FRAMES fail with `MISS rx_l LOST_FRAMES
snapshot read: 1 of 2 needed`.

## Wrap of the count

2^16 empty frames of 20 symbols take 2^16 x 20 x 25 ns = 32.768 ms, and full
frames of 80 symbols 131.072 ms. The testbench simulates 9.3 to 11.1 us of
line time per second of CPU with 36 links, so a dead line of 2^16 frames
would take about 3,000 to 3,500 s of CPU after the 260 us of setup, against
about 9 minutes for all of `make long`. No such case was made. The wrap is
tested in the model unit test `test_dead_line_wraps_modulo_two_to_the_sixteen`
with 3, 2^16 + 3, 2^16 and 70,000 frames sent into a dead line (adding 3, 3,
0 and 4,464), and at the top level only by the skip across FFFF and the step
back of frame_counter_skips.

## Not checked

The model counts are ranges wherever a frame lies in the window of a sync
loss or of the end of training, and that window runs to `train_max_ns`
(15.8 us in the short cases) against a training of 10.7 us measured in
link_phase_wander. The cases that check an exact count keep those windows
free of frames. The stimulus cannot damage a counter byte or restart a frame
inside its counter, and a slipping link that reads a corrupted counter as a
valid one is not modelled, so link_phase_wander keeps the link quiet while
it is misaligned. A retrain command and a disabled link with frames are
covered by the model unit tests and the RTL's own testbenches only.
