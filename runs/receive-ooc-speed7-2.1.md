# Receive side at speed grade 7, release 2.1

The 18-link receive side missed its out-of-context bar at grade 7 on every
seed at 042a5e1 (`runs/receive-ooc-speed7.md`), and the full image's least
margin at grade 7 was rx_clk_l, 4.6 % on seed 1 (`runs/release-2.0-speed7.md`).
Both were traced to signals that one register drives into every link of a
side. This record covers the fixes, their checks and the runs that judged
them. Every out-of-context run was

    SPEED=7 BUILD=<cache>/<run> scripts/receive_ooc.sh side

(Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--speed 7
--out-of-context --placer static --freq 133`, four seeds side by side, at a
host load of 13 to 36 from other work).

## Cause

At 042a5e1 every seed of the 18-link side ended at `choose_index` of one
link's counters and a counter `addend` of another link, for example

    receive_side_1: link[17].counters.choose_index_TRELLIS_FF_Q_1 -> link[0].counters.addend_TRELLIS_FF_Q_3, 6 cells, 1.71 ns logic, 7.28 ns routing

Each link keeps its own choice register in the RTL, but all 18 take the same
plan registers of the side, so Yosys merged them into one, and with them the
decode of the chosen counter. One register and its decode then drove the
accumulator select of all 18 links.

In the full image the rx_clk_l path of seed 1 started at the rx_l time
copy's output stage at (33,62) and reached link 8's frame parser at (5,43)
through 3.01 ns of routing, the first of 8.06 ns. The time copy sits near the
time source in the middle of the device, and its output registers fed all 18
links on the left edge.

## Fix

The side now keeps a copy of the engine's plan (visit, counter, base word,
fold, chain, snapshot and clear) for each group of three links. The copies
carry `(* keep *)`, because Yosys 0.69 merges registers that share their
input. The links of a group still share one choice register, which is local
to them. The time receiver gained a parameter COPIES, and the rx copies of
the time give each group of three links its own output register (now, young,
epoch and valid), with the same latency as before.

The runs that followed showed the remaining paths, and each was cut at its
cause in the next run:

* the forced visit of a counter read is registered from the next state of
  the read, which takes two gates off the plan;
* the walk table strobes and the domain register reads use decodes made
  with the access registers (`walk_1`, `domain_1`) and the link select;
* the frame parser tells K codes apart inside the control branch, so the
  data-byte registers no longer wait for the code compares, counts frame
  bytes from 64 - FRAME_BYTES so that bit 6 marks a full frame, holds
  `hit_byte == 4` in a flag (`hit_last`) and compares the frame counter's
  high byte when it arrives (`high_match`);
* the 8b/10b decoder registers a combined error flag, so the parser takes one
  flop where it took the OR of two;
* the plan looks up the counter state of both candidates, the engine's turn
  and the read, and chooses between them last;
* each link registers the time's valid flag once more (`time_valid`), after
  the full image at ea6d39c showed the AND with the group's flag placed
  beside the time copy, 20 tiles from the link. The flag rises a few cycles
  after power-up, before any link can have trained, so `link_up` is
  unchanged, which the receive-side testbench asserts.

The logic is unchanged in function. Every copy and every registered decode
is asserted equal to its source in the testbenches and proved equal by
SymbiYosys (below). At ea6d39c the receive-side unit tests pass 1,887 checks
per side, as the LOST_FRAMES record gives for its own head, the link receiver
170, the hit decoder 177, and the common blocks and control unit tests pass
in full.

## Result

The figures of the 18-link side are given in the following table, in MHz.
The bar is 133 MHz on three of four seeds.

| RTL                                                      | Seed 1 | Seed 2 | Seed 3 | Seed 4 | At 133 |
|----------------------------------------------------------|--------|--------|--------|--------|--------|
| 042a5e1, release 2.0                                     | 111.2  | 110.3  | 130.6  | 126.1  | 0 of 4 |
| plan and time copies, choice kept per link               | 129.9  | 137.5  | 127.5  | 129.2  | 1 of 4 |
| choice per group, forced visit registered, walk strobes  | 137.7  | 137.9  | 134.1  | 133.2  | 4 of 4 |
| a21dccc, LOST_FRAMES without these fixes                 | 119.5  | 119.0  | 104.3  | 107.7  | 0 of 4 |
| 9b3aa56, LOST_FRAMES with the copies                     | 127.1  | 132.3  | 130.9  | 125.3  | 0 of 4 |
| error flag, high byte compare, domain decode             | 132.4  | 137.5  | 123.9  | 133.9  | 2 of 4 |
| K codes in their own branch                              | 122.1  | 114.9  | 109.8  | 135.0  | 1 of 4 |
| 111af80, byte-count flags, both plan candidates          | 134.7  | 134.4  | 118.6  | 138.5  | 3 of 4 |
| ccf5cd9, LOST_FRAMES count on one 16-bit adder, no fixes | 106.8  | 124.5  | 104.2  | 105.9  | 0 of 4 |
| ea6d39c, on ccf5cd9, frame bytes counted from 4          | 136.1  | 133.1  | 124.7  | 135.0  | 3 of 4 |

The a21dccc and ccf5cd9 rows are from `runs/lost-frames-rtl.md`. The last
row is the delivered RTL. The summary ended without a FAIL line, and the
critical paths were

    receive_side_1: link[9].receiver.decoder.data_TRELLIS_FF_Q_1 -> link[9].receiver.at_limit_..._TRELLIS_FF_Q_1, 6 cells, 1.71 ns logic, 5.64 ns routing
    receive_side_2: link[10].receiver.decoder.data_TRELLIS_FF_Q_7 -> link[10].receiver.dwell_reached_..._TRELLIS_FF_Q, 6 cells, 1.71 ns logic, 5.81 ns routing
    receive_side_3: link[2].counters.choose_index_TRELLIS_FF_Q_3 -> link[2].counters.addend_TRELLIS_FF_Q, 6 cells, 1.71 ns logic, 6.31 ns routing
    receive_side_4: engine_copy[5].copy_index_TRELLIS_FF_Q_2 -> engine_copy[2].copy_fold_TRELLIS_FF_Q, 5 cells, 1.50 ns logic, 5.91 ns routing

The one-link side reached 163.3 / 165.0 / 158.3 / 163.3 MHz. Seed 2 meets
with 0.1 MHz to spare and seed 3 misses by 6.2 %, inside link 2's counters,
whose three links share one choice register. Seed 4 starts at group 5's
copy of the plan index: Yosys removed the engine's own `send_index`, which is
not kept, in favour of that identical kept copy, so the engine's logic reads
group 5's copy. The spread between runs that changed little logic (the
K-code row lost up to 24 MHz against the row above it) shows how far the
static placer moves this side between netlists, so no single row is taken
as settled.

The 18-link side takes 13,128 LUT4, 2,282 CCU2C and 13,666 flip-flops
against 12,661, 2,264 and 13,436 at ccf5cd9. The first row with copies cost
1,024 LUT4 more than 042a5e1, because every link then decoded its own
choice, and sharing the choice within a group brought that to 306.

`runs/receive-ooc-speed7-2.1.png` is the placement density of the last row,
seed 1.

## Unit size

`make unit-size` at ea6d39c (hierarchical synthesis against 21e5a76, 276 s)
gives the link receiver unit the figures in the following table.

| Head    | Base LUT-eq. | Head LUT-eq. | Size change | Lines changed         |
|---------|--------------|--------------|-------------|-----------------------|
| ccf5cd9 | 38,903       | 42,255       | +8.6 %      | 205 of 1,965, 10.4 %  |
| ea6d39c | 38,903       | 42,305       | +8.7 %      | 588 of 1,965, 29.9 %  |

The ccf5cd9 row is from `runs/lost-frames-rtl.md`. The size stays within its
tenth. A first version whose parser held the byte-count compare in a flag
reached +10.4 % over 0e2a70b's +9.7 %, because that flag cost 14
LUT-equivalents per link, and counting the frame bytes from 64 - FRAME_BYTES
took the parser to 4 below its 0e2a70b size. The count of changed lines exceeds a tenth, as it
does for five other units at this head.

## Copies proved

`tests/equivalence/receive_copies/run.sh` (CI check `receive-copies`) proves
with SymbiYosys (abc pdr) that for any inputs

* every group copy of the plan equals the engine's send registers, the
  registered forced visit equals its definition and `link_select`,
  `walk_1` and `domain_1` equal the decode of the access, with the link
  units cut so that their outputs are free;
* every rx time copy equals copy 0;
* the parser's `high_match` and `hit_last` and the decoder's error flag equal
  the compares and the OR they replace.

Each proof takes under a second. Three planted faults are refuted: the last
group's index copy following the engine's turn (frame 4), the last time copy
taking the stage-1 prefix (frame 8) and `hit_last` set one byte early (frame 8). The same equalities are asserted in simulation, and the
receive-side and control unit tests each build a planted copy and fail on its
assertion (`receive_side engine copy 5 differs from the engine`,
`time_receiver output copy 5 differs from copy 0`).

## Full image

The full image with this RTL is the release 2.1 run (`runs/release-2.1-speed7.md`):
the committed seed's least margin is rx_clk_l at 5.8 %, against 4.6 % at
release 2.0, and seed 3 misses rx_clk_l at 98.61 MHz.

## Not checked

The side was not placed at grade 8 after these changes.
