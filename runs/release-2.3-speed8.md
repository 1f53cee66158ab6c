# Release 2.3 at speed grade 8, commit b6c9381

`PNR_TIMEOUT=9000 make release SPEED=8` ran on a clean clone of commit
b6c9381 with `BUILD` set to an empty folder, beside the grade-7 release and
the other sign-off runs (host load 5 to 15). It checked the tree
(BUILD_STATE 1), synthesized the image with VERSION 0x00020003 and BUILD_ID
0xf4ee9ccb, placed and routed seeds 1 to 4 side by side with the flow of
release 2.2 (analytic placer at density 0.75, router1, `--threads 2`,
lane_ram and control regions, no allow-fail option), ran the timing check
with the committed seed 2 first, the crossing and bitstream checks on every
finished seed, and `make package` for seed 2. The whole target took 75.7
minutes and ended with status 0.

Release 2.3 holds two changes against release 2.2: every rx counter event,
the lost-frames gap and its event are registered once per link before the
counters (557dd63, `runs/receive-ooc-speed7-2.3.md`), and each start-up
sequencer takes its own power-up counter and hold (b6c9381,
`runs/release-2.3-557dd63.md`).

Synthesis gave 46,565 LUT4, 6,510 CCU2C, 900 TRELLIS_DPR16X4, 45,703
flip-flops and 130 DP16KD (46,537, 6,490, 900, 44,659 and 130 at 358d8bd).
Placed, the image takes 70,203 TRELLIS_COMB (83.9 %).

## Timing

The figures are given in the following table, in MHz, with the least margin
over the four seeds and the least margins of releases 2.2, 2.1 and 2.0.

| Clock    | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | Least margin | 2.2    | 2.1    | 2.0    |
|----------|--------|--------|--------------------|--------|--------|--------------|--------|--------|--------|
| ref_clk  | 125.00 | 183.62 | 170.47             | 178.64 | 176.49 | 36.4 %       | 35.2 % | 31.9 % | 28.6 % |
| rx_clk_l | 100.00 | 121.05 | 118.46             | 126.82 | 126.20 | 18.5 %       | 10.6 % | 22.6 % | 12.0 % |
| rx_clk_r | 100.00 | 121.92 | 124.81             | 124.01 | 126.34 | 21.9 %       | 19.8 % | 27.6 % | 18.5 % |
| sort_clk | 83.33  | 107.99 | 107.16             | 110.24 | 110.61 | 28.6 %       | 28.8 % | 19.4 % | 24.7 % |
| tx_clk   | 125.00 | 162.71 | 171.44             | 169.35 | 162.76 | 30.2 %       | 28.0 % | 29.0 % | 14.7 % |

`scripts/check_timing.py` ended with

    Runs meeting every clock and hold: 4 of 4 (committed seed met, others 3 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): met

No seed printed a hold line. Router1 took 765, 3,529, 1,119 and 3,148 s on
seeds 1 to 4 (846 to 1,718 s at 358d8bd, on a host under less load).

The least margin is rx_clk_l at 18.5 % on the committed seed (10.6 % at
release 2.2). Its path now runs from link 12's receiver state at (19,80)
through the parser's frame logic at (28,90) to the enable of a register of
the link's hit decoder at (31,88), 1.48 ns of logic and 6.97 ns of routing;
no rx path ends at a counter accumulator.

## Crossings and package

The crossing check passed on every seed: 1,359 endpoints, none
unsynchronized, worst Gray bus skew 2.16 of 8.00 ns (seed 1) and held data
at most 2.69 ns against bounds of 16 and 20 ns.

`make package` wrote the package of seed 2. Its manifest gives release 2.3
(VERSION 0x00020003), commit b6c9381, BUILD_ID 0xf4ee9ccb, BUILD_STATE 1,
USERCODE 0xf4ee9ccb read back by ecpunpack, the timing verdict "meets every
clock and hold" and the clock table above. The bitstream of the package
equals the run's own (`cmp`).

## Floorplan

`make floorplan-picture SPEED=8 SEED=2` drew `runs/release-2.3-speed8.png`
and stopped, as it must, on the lane_ram region, which holds 49 of its 80
block RAMs on this seed (known issue 6). The control region holds all its
2,174 cells.

## Not checked

Hold between clocks is bounded by the crossing check only. No board was
programmed.
