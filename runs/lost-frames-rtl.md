# LOST_FRAMES in the receive path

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
event comes in the same cycle as the frame's protocol error, and the gap
register is zero in every other cycle.

Each link of the receive side keeps a 32-bit count with one 16-bit adder. In
the cycle of the event the low half and the gap are added, and the count
rotates by 16 bits. In the next cycle (the high step) the former high half,
now below the adder, takes the carry, and the count rotates back. The count
wraps and a flag records the carry out of bit 31. The side forces the read
data to all ones when the selected link's flag is set, so the carry does not
fan out to the 32 count bits. SNAPSHOT copies count and flag in the cycle of
`take_snapshot`, or one cycle later when that cycle is a high step. CLEAR
(`do_clear`) zeroes them and wins over an add in the same cycle, as the
counter engine does. A live read of 0x13 shows the count in two cycles, blank
in a high step, and the side ORs the two samples, which are equal when both
are shown. A read of 0x33 shows the copy once. Both answer one cycle after a
status read would, within the eight cycles of the bus.

The first delivery (a21dccc) added the gap with a 32-bit adder in one cycle.
The rotation (ccf5cd9) saves 8 CCU2C per link. The runs named ccf5cd9 below
were made on its receive files (`rtl/receive` and `rtl/common` unchanged)
before it was rebased onto the sorter changes of 27dbd39.

## Unit tests

The results at ccf5cd9 are given below.

| Testbench | Result |
|-----------|--------|
| `tests/unit/hit_decoder/run.sh` (frame parser, new case `hit_lost_frames`, 48 checks, and `bad/hit_lost_wrap`) | 177 passed, 0 failed |
| `tests/unit/receive_side/run.sh` (LOST_FRAMES in every live and snapshot check, directed section) | 3,774 passed, 0 failed (1,887 per side), longest answer 7 cycles |
| `make lint` | clean |

`hit_lost_frames` covers the first frame after reset, skips of one and twelve,
a disabled link, the wrap FFFE to 0002 (adds 3), a sync loss with frames
missed and one inside a frame, a sync loss in the header, damaged high and low
counter bytes, a spurious K28.0, K28.4 before the counter, several unread
frames in a row, a counter 16 below E and a repeated counter, two rx resets
and the fiber link's own counter.

The receive side testbench adds the probed gaps to its event history, so
every random live read and snapshot check of the existing sequence (under
traffic in which one frame in ten skips a counter value) covers LOST_FRAMES.
Its directed section reads 0x13 and 0x33 after skips, across the wrap, after
damaged counter bytes, a retrain with five frames sent during it, a sync loss
from 4,096 symbols without K28.5 in a run of 1,100 frames (every frame after
the first is counted in FRAMES or LOST_FRAMES), a disable, an rx reset (the
count is kept, the expected value forgotten), and near saturation. The
saturation cases preload the link's count register from the testbench
(`dut.link[3].lost_count`), which only a testbench can do. A run of 600 frames
that each add one is read and copied while it lasts. The testbench asserts
that no gap arrives in a high step and counts the snapshots and live reads
that meet one (15 snapshots and 28 read cycles on each side), and it fails
when either count is zero.

Planted faults, each removed before the commit:

| Fault | Caught by |
|-------|-----------|
| gap forced to zero when the received counter is below E (no modulo), a21dccc | `hit_lost_frames` 16 checks (`FAIL pixel lost_frames = 13, expected 16` at the wrap), `bad/hit_lost_wrap` not detected, receive side `link 11 LOST_FRAMES, skip across the wrap = 57339, expected 57342` on both sides |
| live read not blanked in a high step, ccf5cd9 | receive side, 28 failures per side (`FAIL live link 13 counter 11 = 4242144473, answered 1, counts 64728..64729`) |
| snapshot copied in a high step, ccf5cd9 | receive side, 5 failures per side (`FAIL snapshot of 1 links matching no single cycle`) |

## Top-level cases

`tests/run_top.sh` with the reference model of 72a4974, which predicts
LOST_FRAMES: `frame_counter_skips`, `link_phase_wander`, `dead_link` and
`tests/cases/netlist/smoke.yaml` passed, 24 of 24 checks each, at a21dccc.

## Out of context at speed grade 7

`SPEED=7 scripts/receive_ooc.sh side` (Yosys 0.69, nextpnr-ecp5 0.11.1,
`--out-of-context --placer static --freq 133`, seeds 1 to 4). The base is
98dede7, whose receive RTL equals that of 042a5e1, and its figures repeat
those of `runs/receive-ooc-speed7.md`.

| Unit                   | LUT4   | CCU2C | FF     | Fmax by seed (MHz)            | At 133 |
|------------------------|--------|-------|--------|-------------------------------|--------|
| one link, 98dede7      | 904    | 123   | 875    | 165.0 / 148.9 / 165.5 / 162.6 | 4 of 4 |
| one link, a21dccc      | 952    | 149   | 965    | 151.4 / 160.2 / 159.2 / 151.6 | 4 of 4 |
| one link, ccf5cd9      | 1,004  | 141   | 1,005  | 161.6 / 152.7 / 149.2 / 149.9 | 4 of 4 |
| 18 links, 98dede7      | 11,617 | 1,940 | 11,776 | 111.2 / 110.3 / 130.6 / 126.1 | 0 of 4 |
| 18 links, a21dccc      | 12,579 | 2,408 | 13,345 | 119.5 / 119.0 / 104.3 / 107.7 | 0 of 4 |
| 18 links, ccf5cd9      | 12,661 | 2,264 | 13,436 | 106.8 / 124.5 / 104.2 / 105.9 | 0 of 4 |

The one-link side keeps its bar. Its worst paths run inside the receiver and
the frame parser (for example `symbol_error` to `hit_data`, six cells, 1.71
ns logic and 4.84 ns routing on seed 2 of ccf5cd9), as on the base. No path
runs through the gap subtraction, the count adder or the read selection. The
18-link side misses as before. At ccf5cd9 all four seeds end at the counter
engine's `choose_index` fan-out (6.33 to 7.95 ns of routing). At a21dccc
seeds 2 and 4 ended inside one link's parser and decoder with 6.70 and 7.58
ns of routing. The lower figures of some seeds come from longer routes in
the larger netlist, not from a new logic path.

The 18-link side grows by 1,044 LUT4 and 324 CCU2C at ccf5cd9, 1,692
LUT-equivalents or 94 per link (105 at a21dccc). The parser's gap chain takes
18, the count adder and its control about 22, and the read selection with its
share of the read OR tree and the side's merge about 54. Over 36 links that is
about 3,400 LUT-equivalents, 8.7 % of the link receiver unit of
`doc/unit_size.rst` (38,903).

`make unit-size UNIT_HEAD=ccf5cd9 UNIT_LINES=recorded` (written to a scratch
document, 245 s) gives the unit figure against release 1.0 (21e5a76):

| Unit           | Base LUT-eq. | Head LUT-eq. | Size change | Lines changed     |
|----------------|--------------|--------------|-------------|-------------------|
| Link receiver  | 38,903       | 42,255       | +8.6 %      | 205 of 1,965, 10.4 % |

The unit stays within its tenth, with about 540 LUT-equivalents left.

## Top-level CI list

`tests/run_top.sh --list ci --jobs 4` on the receive files of ccf5cd9 with
the sorter before 27dbd39, in a clean worktree: 33 passed, 0 failed, 527 s
wall. After the rebase, at 3f2b540, the list of 34 cases passed, 34 of 34, in
1,019 s wall. A first run of the list was spoiled by RTL edits
made while it was rebuilding and is not counted.

## Not checked

The 18-link side was not placed at grade 8, and the full image was not
placed.
