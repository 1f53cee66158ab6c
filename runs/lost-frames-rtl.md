# LOST_FRAMES in the receive path, commit a21dccc

## Design

The frame parser keeps one expected counter for the protocol check and for
LOST_FRAMES. It is written only when a counter is read (both bytes without a
code or disparity error), so the protocol check sees the same value as
before whenever it is armed. Two flags are added: `expected_known`, cleared by
the rx reset and while the link is disabled, and `counter_unread`, set by a
frame whose counter was not read (damaged byte, K28.0 or K28.4 before the low
byte, or a sync loss in the header) and cleared by the next counter read. On
a read counter the parser registers the gap

    {received, 0} - {expected, counter_unread}   (17 bits, upper 16 used)

which is d or d - 1 in one carry chain. It raises `lost_frames_event` unless
the expected value is unknown or d is zero after an unread counter. The
event comes in the same cycle as the frame's protocol error.

Each link of the receive side adds the gap to a 32-bit count in that cycle.
The count wraps and a flag records the carry out of bit 31, and the read data
of the side is forced to all ones when the selected link's flag is set, so
the carry does not fan out to the 32 count bits. SNAPSHOT copies count and
flag in the cycle of `take_snapshot`, CLEAR (`do_clear`) zeroes them and
wins over an add in the same cycle, as the counter engine does. A read of
0x13 or 0x33 selects the live count or the copy straight into the link word,
timed like a status read.

## Unit tests

| Testbench | Result |
|-----------|--------|
| `tests/unit/hit_decoder/run.sh` (frame parser, new case `hit_lost_frames`, 48 checks, and `bad/hit_lost_wrap`) | 177 passed, 0 failed |
| `tests/unit/receive_side/run.sh` (LOST_FRAMES in every live and snapshot check, directed section) | 3,404 passed, 0 failed (1,702 per side), longest answer 7 cycles |
| `make lint` | clean |

`hit_lost_frames` covers the first frame after reset, skips of one and twelve,
a disabled link, the wrap FFFE to 0002 (adds 3), a sync loss with frames
missed and one inside a frame, a sync loss in the header, damaged high and low
counter bytes, a spurious K28.0, K28.4 before the counter, several unread
frames in a row, a counter 16 below E and a repeated counter, two rx resets
and the fiber link's own counter. The receive side testbench adds the probed
gaps to its event history, so every random live read and snapshot check of the
existing sequence (under traffic in which one frame in ten skips a counter
value) covers LOST_FRAMES. Its directed section reads 0x13 and 0x33 after
skips, across the wrap, after damaged counter bytes, a retrain with five
frames sent during it, a sync loss from 4,096 symbols without K28.5 in a run
of 1,100 frames (every frame after the first is counted in FRAMES or
LOST_FRAMES), a disable, an rx reset (the count is kept, the expected value
forgotten), and near saturation. The saturation cases preload the link's count
register from the testbench (`dut.link[3].lost_count`), which only a testbench
can do.

A planted fault was caught. With the gap forced to zero when the received
counter is below the expected one (no modulo), `hit_lost_frames` failed 16
checks (`FAIL pixel lost_frames = 13, expected 16` at the wrap),
`bad/hit_lost_wrap` was not detected, and the receive side failed `link 11
LOST_FRAMES, skip across the wrap = 57339, expected 57342` on both sides. The
fault was removed before the commit.

## Top-level cases

`tests/run_top.sh` with the reference model of 72a4974, which predicts
LOST_FRAMES: `frame_counter_skips`, `link_phase_wander`, `dead_link` and
`tests/cases/netlist/smoke.yaml` passed, 24 of 24 checks each.

## Out of context at speed grade 7

`SPEED=7 scripts/receive_ooc.sh side` (Yosys 0.69, nextpnr-ecp5 0.11.1,
`--out-of-context --placer static --freq 133`, seeds 1 to 4). The base is
98dede7, whose receive RTL equals that of 042a5e1, and its figures repeat
those of `runs/receive-ooc-speed7.md`.

| Unit                   | LUT4   | CCU2C | FF     | Fmax by seed (MHz)            | At 133 |
|------------------------|--------|-------|--------|-------------------------------|--------|
| one link, 98dede7      | 904    | 123   | 875    | 165.0 / 148.9 / 165.5 / 162.6 | 4 of 4 |
| one link, a21dccc      | 952    | 149   | 965    | 151.4 / 160.2 / 159.2 / 151.6 | 4 of 4 |
| 18 links, 98dede7      | 11,617 | 1,940 | 11,776 | 111.2 / 110.3 / 130.6 / 126.1 | 0 of 4 |
| 18 links, a21dccc      | 12,579 | 2,408 | 13,345 | 119.5 / 119.0 / 104.3 / 107.7 | 0 of 4 |

The one-link side keeps its bar. Its worst paths run inside the frame
parser's symbol decode (for example `symbol_error` to `hit_data`, six cells,
1.71 ns logic and 4.90 ns routing on seed 1), as on the base, where seed 2
ended in the same cone. No path runs through the gap subtraction, the count
adder or the read selection. The 18-link side misses as before. Seeds 1 and 3
end at the counter engine's `choose_index` fan-out (8.09 ns routing on seed
3), seeds 2 and 4 inside one link's parser and decoder with 6.70 and 7.58 ns
of routing. The lower figures of seeds 3 and 4 come from longer routes in
the larger netlist, not from a new logic path.

The 18-link side grows by 962 LUT4 and 468 CCU2C, 1,898 LUT-equivalents or
105 per link (the parser's gap chain 18, the count adder 34, the read
selection and its share of the read OR tree about 53). Over 36 links that is
about 3,800 LUT-equivalents, 9.8 % of the link receiver unit of
`doc/unit_size.rst` (38,903).

## Not checked

The 18-link side was not placed at grade 8, and the full image was not
placed. The CI list of top cases was not run for this record.
