# First place and route at speed grade 7, commit 21e5a76

The netlist of the release 1.0 run (`runs/release-1.0-speed8.md`, commit
21e5a76, 43,130 LUT4, 5,650 CCU2C, 130 DP16KD) was placed and routed at speed
grade 7 with the release flow (analytic placer at density 0.75,
`--threads 2`, the default floorplan, no `--timing-allow-fail`) on seeds 1 to
4 side by side, at the clocks of release 1.0:

    FLOORPLAN=1 NETLIST=<rel_build>/synth/readout_top.json scripts/pnr.sh 7 <seed> <dir>

This is a first look at release 2.0, not a release. The sort clock was not
lowered to 75 MHz.

## Timing

The figures are given in the following table, in MHz.

| Clock     | Target | Seed 1 | Seed 2    | Seed 3 | Seed 4 |
|-----------|--------|--------|-----------|--------|--------|
| ref_clk   | 125.00 | 133.24 | unrouted  | 129.02 | 126.28 |
| rx_clk_l  | 100.00 | 114.06 | unrouted  | 114.21 | 107.75 |
| rx_clk_r  | 100.00 | 116.88 | unrouted  | 113.95 | 109.48 |
| sort_clk  | 83.33  | 92.07  | unrouted  | 88.83  | 86.30  |
| tx_clk    | 125.00 | 125.41 | unrouted  | 139.02 | 138.03 |

`scripts/check_timing.py` over seeds 1, 3 and 4 ended with

    Runs meeting every clock and hold: 3 of 3 (committed seed met, others 2 of 2)
    Runs with faults: 0

with seed 1 given first, so its release-rule line does not apply to the
committed seed 2. Seeds 1, 3 and 4 meet every clock, and no seed printed a
hold line. The margins are thin: tx_clk on seed 1 by 0.3 % (the framer's take
and move decision into the time copy of the register target, 2.12 ns of logic
and 5.85 ns of routing), ref_clk on seed 4 by 1 %, and sort_clk by 3.6 to
10.5 %. Seed 2, the committed seed of release 1.0, was still routing after
about 2,700 s with about 105,000 arcs left to route, and was stopped
unrouted.

## Crossings

`scripts/check_crossings.py` on seeds 1, 3 and 4 found 1,359 endpoints each,
none unsynchronized and no fault. The worst Gray bus skew was 2.73 of 8.00 ns
(seed 3) and the worst held data 2.32 of 20.00 ns (seed 4). ecppack packed
the three routed seeds.

## Run time

| Seed | Placement (s) | Routing (s) |
|------|---------------|-------------|
| 1    | 894           | 1,431       |
| 2    | 968           | stopped     |
| 3    | 757           | 973         |
| 4    | 727           | 1,891       |

The placement times are those of the final refinement. The host also ran a
clean-clone CI for part of the time.

`runs/pnr-speed7-21e5a76.png` is the placement density of seed 3.

## Not checked

Seed 2 was not routed, so the four-seed rule was not shown at speed grade 7.
No change was made for speed grade 7. The margins above are too thin to
carry a release without the fixes of release 1.0's known issues (the SPI
slave's enable route) and further pipelining of the framer decision and the
read sequencer's frontier update.
