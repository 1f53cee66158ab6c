# Release 2.2 at speed grade 8, commit 358d8bd

`make release SPEED=8` ran on a clean clone of commit 358d8bd with `BUILD` set
to an empty folder and `PNR_TIMEOUT=9000`, beside the grade-7 release and the
other sign-off runs (host load 5 to 31). It checked the tree (BUILD_STATE 1,
no ignored file under `rtl/`), synthesized the image with VERSION 0x00020002
and BUILD_ID 0x6152d006, placed and routed seeds 1 to 4 side by side with the
flow of release 2.1 (analytic placer at density 0.75, router1, `--threads 2`,
lane_ram and control regions, no allow-fail option), ran the timing check
with the committed seed 2 first, the crossing check and bitstream check on
every finished seed, and `make package` for seed 2. The whole target took
51.7 minutes and ended with status 0. A first start of the same run was lost
when the host's disk filled during placement, and it was run again from an
empty folder.

Synthesis gave 46,537 LUT4, 6,490 CCU2C, 900 TRELLIS_DPR16X4, 44,659
flip-flops and 130 DP16KD (46,410, 6,424, 900, 44,434 and 130 at 7af22f6).
Placed, the image takes 70,119 TRELLIS_COMB (83.8 %).

## Timing

The figures are given in the following table, in MHz, with the least margin
over the four seeds and the least margins of releases 2.1 (over its three
routed seeds) and 2.0.

| Clock    | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | Least margin | Release 2.1 | Release 2.0 |
|----------|--------|--------|--------------------|--------|--------|--------------|-------------|-------------|
| ref_clk  | 125.00 | 177.62 | 186.60             | 169.00 | 186.25 | 35.2 %       | 31.9 %      | 28.6 %      |
| rx_clk_l | 100.00 | 122.38 | 110.56             | 115.66 | 116.05 | 10.6 %       | 22.6 %      | 12.0 %      |
| rx_clk_r | 100.00 | 128.34 | 129.65             | 123.30 | 119.77 | 19.8 %       | 27.6 %      | 18.5 %      |
| sort_clk | 83.33  | 107.32 | 109.58             | 113.25 | 109.08 | 28.8 %       | 19.4 %      | 24.7 %      |
| tx_clk   | 125.00 | 160.03 | 164.93             | 160.85 | 161.47 | 28.0 %       | 29.0 %      | 14.7 %      |

`scripts/check_timing.py` ended with

    Runs meeting every clock and hold: 4 of 4 (committed seed met, others 3 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): met

No seed printed a hold line, and no `routed.json` records an allow-fail
setting. Router1 took 891, 1,718, 846 and 894 s on seeds 1 to 4, against
3,305 to 5,307 s and one seed stopped unrouted at 7af22f6 on a host under
heavier load.

The least margin is rx_clk_l at 10.6 % on the committed seed, where release
2.1 gave 22.6 %. Its path runs inside link 8 at the left edge: from the
synchronized state at (6,45) through the training enable and the time copy's
valid flag at (17,45) to the enable of the link's counter accumulator, with
two legs of 2.29 and 2.51 ns (1.48 ns of logic, 7.57 ns of routing). The
sort clock's least margin rose from 19.4 to 28.8 %.

## Crossings and package

The crossing check passed on every seed: 1,359 endpoints, none
unsynchronized, worst Gray bus skew 2.37 of 8.00 ns (seed 3) and held data
at most 2.38 ns against bounds of 16 and 20 ns.

`make package` wrote the package of seed 2. Its manifest gives release 2.2
(VERSION 0x00020002), commit 358d8bd, BUILD_ID 0x6152d006, BUILD_STATE 1,
USERCODE 0x6152d006 read back by ecpunpack, the timing verdict "meets every
clock and hold" and the clock table above. The bitstream of the package
equals the run's own (`cmp`).

## Floorplan

`make floorplan-picture SPEED=8 SEED=2` drew `runs/release-2.2-speed8.png`
and stopped, as it must, on the lane_ram region, which holds 50 of its 80
block RAMs on this seed (known issue 6).

## Earlier run of the receive-side flags

Before the sorter changes were merged, commit 3a6885d (release 2.1 with the
receive-side flags of 1383e79 and a18bdda and VERSION 0x00020002) was placed
and routed at grade 8 on seeds 2 and 3 with `scripts/pnr.sh`. Both met every
clock (seed 2: ref_clk 153.61, rx_clk_l 133.92, rx_clk_r 136.22, sort_clk
110.67, tx_clk 151.31 MHz; seed 3: 182.38, 129.37, 118.43, 116.54, 167.59 MHz)
after 1,170 and 1,064 s of routing at a host load of about 7, so the long
routing of those seeds at 7af22f6 did not recur on that netlist.

## Not checked

Hold between clocks is bounded by the crossing check only. The rx_clk_l
path of the committed seed was not traced further than the report.
