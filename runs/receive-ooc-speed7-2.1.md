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
* the frame parser tells K codes apart inside the control branch, counts
  frame bytes from 64 - FRAME_BYTES so that bit 6 marks a full frame, holds
  `hit_byte == 4` in a flag (`hit_last`) and compares the frame counter's
  high byte when it arrives (`high_match`);
* the 8b/10b decoder registers a combined error flag, so the parser takes one
  flop where it took the OR of two;
* the plan looks up the counter state of both candidates, the engine's turn
  and the read, and chooses between them last;
* each link registers the time's valid flag once more (`time_valid`), after
  the full image at ea6d39c placed the AND with the group's flag beside the
  time copy, 20 tiles from the link. The flag rises a few cycles after
  power-up, before any link can have trained, so `link_up` is unchanged;
* the parser takes hit bytes by their own strobe from a flag (`hit_ready`)
  registered from the frame state of the cycle before, after the full image
  at 17830b0 and release 2.1 (seed 3) failed on the path from a link's
  synchronized state to the parser's hit data enables, seven LUT levels of
  mostly two inputs. The state changes only with a symbol or while
  `link_up` is low, and symbols are at least two cycles apart, so the flag
  is current whenever a data byte arrives.

The logic is unchanged in function. Every copy and every registered decode
is asserted equal to its source in the testbenches, and all but
`time_valid` are also proved by SymbiYosys (below). At a18bdda the
receive-side unit tests pass 1,887 checks per side, the link receiver 170 and
the hit decoder 177, the common blocks and control unit tests pass in full,
and `tests/run_top.sh --list ci` passed 34 of 34 at ea6d39c and 17830b0.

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
| a18bdda, time valid per link, hit bytes by hit_ready     | 130.7  | 141.6  | 141.1  | 141.7  | 3 of 4 |

The a21dccc and ccf5cd9 rows are from `runs/lost-frames-rtl.md`. 17830b0
was not placed out of context. The last row is the delivered RTL. Its
summary ended without a FAIL line, and the critical paths were

    receive_side_1: plan_LUT4_D_Z_TRELLIS_FF_CE_1 -> engine_copy[3].copy_base_index_TRELLIS_FF_Q_3, 5 cells, 1.50 ns logic, 6.15 ns routing
    receive_side_2: link[16].receiver.synced_TRELLIS_FF_Q -> link[16].receiver.synced_..._TRELLIS_FF_Q, 5 cells, 1.50 ns logic, 5.56 ns routing
    receive_side_3: plan_fold_..._TRELLIS_FF_Q_1 -> engine_copy[4].copy_base_index_TRELLIS_FF_Q, 5 cells, 1.50 ns logic, 5.59 ns routing
    receive_side_4: link[14].counters.choose_index_TRELLIS_FF_Q_3 -> link[13].counters.addend_TRELLIS_FF_Q_4, 6 cells, 1.71 ns logic, 5.35 ns routing

The one-link side reached 162.7 / 168.3 / 167.4 / 160.6 MHz. Seed 1 misses by
1.7 % on the plan's route to a group copy, and seed 4 meets inside a group
whose three links share one choice register. At ea6d39c one seed started at
group 5's copy of the plan index: Yosys removed the engine's own
`send_index`, which is not kept, in favour of that identical kept copy, so
the engine's logic reads one group's copy. The spread between runs that
changed little logic (the K-code row lost up to 24 MHz against the row above
it) shows how far the static placer moves this side between netlists, so no
single row is taken as settled.

The 18-link side takes 13,122 LUT4, 2,282 CCU2C and 13,708 flip-flops
against 12,661, 2,264 and 13,436 at ccf5cd9. The first row with copies cost
1,024 LUT4 more than 042a5e1, because every link then decoded its own
choice, and sharing the choice within a group brought that to 306.

`runs/receive-ooc-speed7-2.1.png` is the placement density of the last row,
seed 1.

## Unit size

`make unit-size` (hierarchical synthesis against 21e5a76) gives the link
receiver unit the figures in the following table.

| Head    | Base LUT-eq. | Head LUT-eq. | Size change | Lines changed         |
|---------|--------------|--------------|-------------|-----------------------|
| ccf5cd9 | 38,903       | 42,255       | +8.6 %      | 205 of 1,965, 10.4 %  |
| ea6d39c | 38,903       | 42,305       | +8.7 %      | 588 of 1,965, 29.9 %  |
| a18bdda | 38,903       | 42,341       | +8.8 %      | 683 of 1,965, 34.8 %  |

The ccf5cd9 row is from `runs/lost-frames-rtl.md`. The size stays within its
tenth. A first version whose parser held the byte-count compare in a flag
reached +10.4 % over 0e2a70b's +9.7 %, because that flag cost 14
LUT-equivalents per link, and counting the frame bytes from 64 - FRAME_BYTES
took the parser to 4 below its 0e2a70b size. The count of changed lines
exceeds a tenth, as it does for five other units at this head.

## Copies proved

`tests/equivalence/receive_copies/run.sh` (CI check `receive-copies`) proves
with SymbiYosys (abc pdr) that for any inputs

* every group copy of the plan equals the engine's send registers, the
  registered forced visit equals its definition and `link_select`,
  `walk_1` and `domain_1` equal the decode of the access, with the link
  units cut so that their outputs are free;
* every rx time copy equals copy 0;
* the parser's `high_match` and `hit_last` and the decoder's error flag equal
  the compares and the OR they replace, and `hit_ready` equals the frame
  state whenever a symbol arrives with `link_up`, given symbols at least two
  cycles apart.

Each proof takes under a second. Four planted faults are refuted: the last
group's index copy following the engine's turn (frame 4), the last time copy
taking the stage-1 prefix (frame 8), `hit_last` set one byte early (frame 13)
and `hit_ready` taken without `link_up` (frame 8). In simulation the
receive-side and control unit tests each build planted copies and fail on
their assertions (`receive_side engine copy 5 differs from the engine`,
`receive_side link 0 synchronized while its time valid flag changes`,
`time_receiver output copy 5 differs from copy 0`). `time_valid` rests on
link training taking longer than the time copy's start, which only the
testbench assertion checks. The two-cycle spacing of symbols is asserted in
the parser, and no fault was planted against that assertion.

## Full image

Each run below was `make synth` and `make pnr SPEED=7 SEED=n` on a clean clone
of the named commit in its own build folder, seeds side by side, with the
release flow (analytic placer, lane_ram and control regions, no allow-fail
option). The figures are given in the following table, in MHz, with release
2.0 and the release 2.1 run (`runs/release-2.1-speed7.md`, 7af22f6, which
holds ea6d39c).

| Clock    | Target | 042a5e1 seed 1 | 7af22f6 seeds 1 / 2 / 3 / 4       | a18bdda seeds 1 / 2 / 3 / 4        |
|----------|--------|----------------|-----------------------------------|------------------------------------|
| ref_clk  | 125.00 | 143.25         | 164.74 / 141.20 / 151.31 / 151.01 | 143.18 / 142.11 / 129.79 / 138.26  |
| rx_clk_l | 100.00 | 104.62         | 105.75 / 109.60 / 98.61 / 108.86  | 109.53 / 115.82 / 118.74 / 113.28  |
| rx_clk_r | 100.00 | 117.27         | 117.70 / 115.57 / 117.50 / 107.96 | 113.88 / 113.10 / 104.46 / 112.20  |
| sort_clk | 83.33  | 94.40          | 96.22 / 99.46 / 94.12 / 94.12     | 96.71 / 97.10 / 98.64 / 97.94      |
| tx_clk   | 125.00 | 146.31         | 148.06 / 141.12 / 146.65 / 139.31 | 133.16 / 144.05 / 148.28 / 146.69  |

At a18bdda all four seeds meet every clock and pass the crossing check
(1,359 endpoints, none unsynchronized, no fault). The least rx_clk margin of
the committed seed 1 is rx_clk_l at 9.5 %, against 4.6 % at release 2.0 and
5.8 % at 7af22f6, and over the four seeds it is rx_clk_r at 4.5 % on seed 3.
Seed 3, which missed rx_clk_l at 7af22f6 (98.61 MHz), reaches 118.74 MHz.
Seed 4 took the longest to route, with 18,985 wires still overused after
4,670 s of routing, and finished inside the 7,200 s limit. The worst rx
paths now end at the parser's event flip-flops, for example on seed 3

    rx_clk_r: receive_right.link[13].receiver.decoder.error_TRELLIS_FF_Q (118,84) -> receive_right.link[13].parser.lost_frames_event_TRELLIS_FF_Q (99,83), 5 cells, 1.50 ns logic, 8.07 ns routing
    rx_clk_l: receive_left.link[11].receiver.synced_..._TRELLIS_FF_Q (5,73) -> receive_left.link[11].counters.accumulator[2].used.count_..._TRELLIS_FF_Q (20,52), 5 cells, 1.50 ns logic, 6.92 ns routing

so the parser's event logic placed 15 to 20 tiles from its link is the next
limit. The least margins of seed 1 outside the receive clocks are tx_clk at
6.5 % and, on seed 3, ref_clk at 3.8 % (bus master to the tx bus target),
neither of which this work changed.

The runs between gave the figures in the following table, in MHz. Each found
the path that the next fix cut.

| Commit  | Seed | ref_clk        | rx_clk_l      | rx_clk_r      | sort_clk | tx_clk | Worst rx path                                      |
|---------|------|----------------|---------------|---------------|----------|--------|----------------------------------------------------|
| c1a5f09 | 1    | 121.43 (miss)  | 105.79        | 114.27        | 93.29    | 140.61 | link 12 parser hit data enable, 7.74 ns routing    |
| ea6d39c | 1    | 158.40         | 108.87        | 94.39 (miss)  | 98.13    | 154.20 | link 13, AND with the time's valid flag at (86,57) |
| ea6d39c | 2    | 154.54         | 114.67        | 100.80        | 93.87    | 156.49 | link 15 parser hit data enable, 8.00 ns routing    |
| 17830b0 | 1    | 145.71         | 97.65 (miss)  | 112.18        | 95.58    | 128.68 | link 7 parser hit data enable, 8.32 ns routing     |
| 17830b0 | 2    | 152.09         | 107.18        | 110.13        | 94.41    | 138.58 | not read                                           |

c1a5f09 predates the 16-bit LOST_FRAMES adder and the sorter changes of
7af22f6. Its ref_clk miss was the power-up hold flip-flop at (115,49)
reaching the rx_l edge clock start at (3,91), 7.42 ns of routing.

## Not checked

The side was not placed at grade 8 after these changes. Seed 2 of c1a5f09 was
stopped in routing when the RTL moved on, and the logs and reports of the
c1a5f09, ea6d39c and 17830b0 runs were deleted with their build folders, so
their figures are those read from the nextpnr logs at the time. At a18bdda
`make pnr` packed a bitstream for every seed, and neither the timing check
script nor `make package` was run. The full image was not placed at grade 8
with these changes.
