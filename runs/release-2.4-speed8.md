# Release 2.4 at speed grade 8, commit b1077c1

`PNR_TIMEOUT=9000 make release SPEED=8` ran on a clean clone of commit
b1077c1 with `BUILD` set to an empty folder, beside the grade-7 release and
the other sign-off runs. It checked the tree (BUILD_STATE 1), synthesized the
image with VERSION 0x00020004 and BUILD_ID 0xde75ec5f, placed and routed
seeds 1 to 4 side by side with the flow of release 2.3 (analytic placer at
density 0.75, router1, `--threads 2`, lane_ram and control regions, no
allow-fail option), ran the timing check with the committed seed 2 first,
the crossing and bitstream checks on every finished seed, and `make package`
for seed 2. The target took 159 minutes and ended with status 2, on the
crossing check (below).

Release 2.4 holds two changes against release 2.3: only the first timestamp
zero of a hold toggles the run epoch (`runs/reset-pair.md`), and each soft
reset sets its domain reset on a domain edge while every kept register reads
cleared logic through the reset (`runs/soft-reset-assertion.md`).

Synthesis gave 46,858 LUT4, 6,510 CCU2C, 900 TRELLIS_DPR16X4, 45,712
flip-flops and 130 DP16KD (46,565, 6,510, 900, 45,703 and 130 at b6c9381).
Placed, the image takes 70,496 TRELLIS_COMB (84.3 %).

## Timing

The figures are given in the following table, in MHz, with the least margin
over the three routed seeds and the least margins of releases 2.3 and 2.2.

| Clock    | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4    | Least margin | 2.3    | 2.2    |
|----------|--------|--------|--------------------|--------|-----------|--------------|--------|--------|
| ref_clk  | 125.00 | 195.58 | 190.55             | 184.60 | unrouted  | 47.7 %       | 36.4 % | 35.2 % |
| rx_clk_l | 100.00 | 119.49 | 120.35             | 127.83 | unrouted  | 19.5 %       | 18.5 % | 10.6 % |
| rx_clk_r | 100.00 | 121.43 | 131.10             | 131.58 | unrouted  | 21.4 %       | 21.9 % | 19.8 % |
| sort_clk | 83.33  | 105.33 | 109.29             | 107.62 | unrouted  | 26.4 %       | 28.6 % | 28.8 % |
| tx_clk   | 125.00 | 158.70 | 152.81             | 153.73 | unrouted  | 22.2 %       | 30.2 % | 28.0 % |

`scripts/check_timing.py` ended with

    MISS  not routed: pnr.sh: seed 4 stopped after 9000 s, unrouted
    Runs meeting every clock and hold: 3 of 4 (committed seed met, others 2 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): met

No seed printed a hold line. Router1 took 1,222, 1,519 and 6,444 s on seeds
1 to 3. Seed 4 was stopped by its 9,000 s limit with 179,541 overused wires
after 7,825 s of routing, the per-iteration time having grown from about 1 s
to 200 s per thousand arcs; all four seeds of release 2.3 routed.

The tx_clk path of the committed seed now starts at the tx domain reset
register, 2.87 ns across the device to the framer, and runs through the
framer's decision to a kept register (1.48 ns of logic, 5.07 ns of routing).
That is the framer reading its mode through the reset, which release 2.4
adds, and it takes tx_clk from 171.44 to 152.81 MHz on the committed seed.
The rx_clk_l path is the family of known issue 2, from a link's receiver
state through its parser to a register enable of its hit decoder.

## Crossings and package

The crossing check of `make release` failed on seeds 1 to 3 with the same
four faults: the power-up reset into the second stage of each new soft-reset
synchronizer (`rx_reset_l.soft_seen_TRELLIS_FF_Q.LSR` and the like) was
judged "asynchronous reset of a register that is no synchronizer stage",
because that stage takes the name of its output net and the check found
later stages by name only. The stage is reset with its first stage, from the
same power-up net, and its data comes straight from it, so the fault lies in
the check. Commit 1722ac4 finds such a stage by its data input from a
`sync_` stage on the same reset, with a flow case that keeps a register fed
by a synchronizer but reset from another net failing. Run again on the
routed seeds, the check passed on each: 1,371 endpoints, none
unsynchronized, worst Gray bus skew 2.32 of 8.00 ns (seed 2), held data at
most 2.27 ns against 16 ns.

`make package` wrote the package of seed 2. Its manifest gives release 2.4
(VERSION 0x00020004), commit b1077c1, BUILD_ID 0xde75ec5f, BUILD_STATE 1,
USERCODE 0xde75ec5f read back by ecpunpack, the timing verdict of the seed
and the clock table above. The bitstream of the package equals the run's own
(`cmp`).

`runs/release-2.4-speed8.png` is the placement density of seed 2 from its
`placed.svg` (`scripts/svg_density_png.py`). `make floorplan-picture` was not
run for this release, so the lane_ram count of known issue 6 was not
measured at b1077c1.

## First candidate 286f2e7

The same RTL before the Icarus rewrite of two masks (286f2e7) routed grade-8
seeds 3 and 4 before its runs were stopped: ref_clk 183.08 and 183.35,
rx_clk_l 132.19 and 123.92, rx_clk_r 111.11 and 121.15, sort_clk 109.19 and
106.25, tx_clk 157.01 and 148.77 MHz. Its other seeds were stopped while
routing.

## Not checked

Hold between clocks is bounded by the crossing check only. No board was
programmed.
