# Release 2.3 at speed grade 7, commit b6c9381

`PNR_TIMEOUT=9000 make release SPEED=7` ran on a clean clone of commit
b6c9381 with `BUILD` set to an empty folder, beside the grade-8 release and
the other sign-off runs (host load 4 to 15), with the flow of
`runs/release-2.3-speed8.md`: BUILD_ID 0xf4ee9ccb, analytic placer at
density 0.75, router1, lane_ram and control regions, no allow-fail option.
The target took 156.5 minutes, most of it waiting for seed 2, and ended with
status 0.

## Timing

The figures are given in the following table, in MHz, with the least margin
over the seeds that met every clock and the least margins of releases 2.2
(seeds 2 to 4, not made at grade 7), 2.1 and 2.0.

| Clock    | Target | Seed 1 (committed) | Seed 2    | Seed 3 | Seed 4 | Least margin, seeds 1, 3, 4 | 2.2    | 2.1    | 2.0    |
|----------|--------|--------------------|-----------|--------|--------|-----------------------------|--------|--------|--------|
| ref_clk  | 125.00 | 161.76             | stopped   | 156.79 | 147.69 | 18.2 %                      | 25.2 % | 13.0 % | 14.6 % |
| rx_clk_l | 100.00 | 110.63             | stopped   | 113.58 | 110.77 | 10.6 %                      | 3.8 %  | 5.8 %  | 4.6 %  |
| rx_clk_r | 100.00 | **102.50**         | stopped   | 108.52 | 104.98 | 2.5 %                       | 9.0 %  | 8.0 %  | 9.2 %  |
| sort_clk | 83.33  | 93.38              | stopped   | 93.91  | 93.69  | 12.1 %                      | 4.2 %  | 12.9 % | 9.3 %  |
| tx_clk   | 125.00 | 135.24             | stopped   | 140.39 | 144.40 | 8.2 %                       | 11.3 % | 11.4 % | 9.0 %  |

`scripts/check_timing.py` ended with

    Runs meeting every clock and hold: 3 of 4 (committed seed met, others 2 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): met

Seed 2 was stopped by `pnr.sh` at its limit (`pnr.sh: seed 2 stopped after
9000 s, unrouted`), with 127,794 overused wires after 7,805 s of routing, and
counts as a missed seed. At the first candidate 557dd63 the same seed still
had 155,761 overused wires after 5,036 s (`runs/release-2.3-557dd63.md`), so
seed 2 has not routed at grade 7 on either netlist of this release. No seed
printed a hold line. Router1 took 1,280, 4,034 and 2,938 s on seeds 1, 3
and 4.

The committed seed's ref_clk rose from 117.38 MHz at 557dd63 to 161.76 MHz:
its path there was the shared power-up hold's route to the tx start-up
sequencer, which the sequencers' own holds removed. Its rx_clk_l is 110.63
MHz, against 98.73 at 358d8bd and 106.19 at 557dd63.

The least margin is rx_clk_r at 2.5 % on the committed seed. Its path runs
inside link 12 of the right side, from the receiver's synchronized state at
(106,80) through six LUT levels of the receiver and parser at (101 to
102,80 to 83) and two long routes (2.66 ns to (91,54), 1.54 ns back to
(90,74)) to the enable of a register of the link's hit decoder at (89,75),
1.92 ns of logic and 7.84 ns of routing. It is the same family as the
grade-8 committed seed's rx_clk_l path (`runs/release-2.3-speed8.md`): the
parser's hit path and the hit decoder are placed toward the input FIFOs in
the middle while the receiver stays at the edge (README known issue 2).

## Crossings and package

The crossing check passed on seeds 1, 3 and 4: 1,359 endpoints each, none
unsynchronized, worst Gray bus skew 2.82 of 8.00 ns (seed 3) and held data
at most 2.57 ns against 16 ns. Seed 2 left no report and was not checked.

`make package` wrote the package of seed 1. Its manifest gives release 2.3
(VERSION 0x00020003), commit b6c9381, BUILD_ID 0xf4ee9ccb, BUILD_STATE 1,
USERCODE 0xf4ee9ccb read back by ecpunpack, speed grade 7, the timing
verdict "meets every clock and hold" and the clock table above. The bitstream
of the package equals the run's own (`cmp`).

## Floorplan

`make floorplan-picture SPEED=7 SEED=1` drew `runs/release-2.3-speed7.png`
and stopped, as it must, on the lane_ram region, which holds 47 of its 80
block RAMs on this seed (known issue 6), with none of the control region's
2,174 cells outside it.

## Not checked

Seed 2 has no routed result. Hold between clocks is bounded by the crossing
check only. No board was programmed.
