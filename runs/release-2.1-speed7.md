# Release 2.1 at speed grade 7, commit 7af22f6

`make release SPEED=7` ran on a clean clone of commit 7af22f6 with `BUILD`
set to an empty folder. It checked the tree (BUILD_STATE 1, no ignored file
under `rtl/`), synthesized the image with BUILD_ID 0x09f6c44a, placed and
routed seeds 1 to 4 side by side with the release flow of release 2.0
(analytic placer at density 0.75, router1, `--threads 2`, lane_ram and
control regions, `PNR_TIMEOUT` 7,200 s, no `--timing-allow-fail` and no
allow-unconstrained option), ran the timing check with the committed seed 1
first, the crossing check on every seed, ecppack with the USERCODE on every
seed that routed within its clocks, and `make package` for seed 1. The grade
8 release and the other sign-off runs shared the host (load 12 to 38).
`constraints/` is that of 21e5a76 byte for byte.

Synthesis gave 46,410 LUT4, 6,424 CCU2C, 900 TRELLIS_DPR16X4, 44,434
flip-flops and 130 DP16KD (43,585 LUT4 and 5,703 CCU2C at 042a5e1). Placed,
the image takes 69,826 TRELLIS_COMB (83.5 %, 77 % at 042a5e1).

## Timing

The figures are given in the following table, in MHz, with the least margin
over the seeds that met every clock and release 2.0's least margin over its
four seeds.

| Clock    | Target | Seed 1 (committed) | Seed 2 | Seed 3    | Seed 4 | Least margin | Release 2.0 |
|----------|--------|--------------------|--------|-----------|--------|--------------|-------------|
| ref_clk  | 125.00 | 164.74             | 141.20 | 151.31    | 151.01 | 13.0 %       | 14.6 %      |
| rx_clk_l | 100.00 | 105.75             | 109.60 | **98.61** | 108.86 | 5.8 %        | 4.6 %       |
| rx_clk_r | 100.00 | 117.70             | 115.57 | 117.50    | 107.96 | 8.0 %        | 9.2 %       |
| sort_clk | 83.33  | 96.22              | 99.46  | 94.12     | 94.12  | 12.9 %       | 9.3 %       |
| tx_clk   | 125.00 | 148.06             | 141.12 | 146.65    | 139.31 | 11.4 %       | 9.0 %       |

`scripts/check_timing.py` ended with

    Runs meeting every clock and hold: 3 of 4 (committed seed met, others 2 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): met

Seed 3 missed rx_clk_l by 1.4 % (`ERROR: Max frequency for clock
'$glbnet$domain_clk[0]': 98.61 MHz (FAIL at 100.00 MHz)`), so nextpnr wrote
no bitstream for it, and `make release` ended with status 1 on
`release: no bitstream for seed 3` after finishing every other step. Release
2.0 met on four of four seeds. No seed printed a hold line, and no
`routed.json` records an allow-fail setting.

The committed seed's least margin is rx_clk_l at 5.8 % against 4.6 % at
release 2.0. The time copy's path of release 2.0 is gone. The worst path of
seed 1 now stays inside link 8: from its synchronized state at (8,45)
through the frame parser's enables to the parser's hit data flip-flops at
(34,30), 1.71 ns of logic and 7.75 ns of routing, one leg of 2.96 ns going
to a LUT at (42,21). Seed 3's failing path is the same cone of link 7. The
parser's hit data registers are placed toward the middle, near the hit
decoder and input FIFO they feed, while the link's state logic sits at the
left edge.

## Crossings and package

The crossing check passed on every seed: 1,359 endpoints, none
unsynchronized, worst Gray bus skew 2.69 of 8.00 ns (seed 4) and worst held
data 2.68 of 16.00 ns (seed 4).

`make package` wrote the package of seed 1. Its manifest gives release 2.1
(VERSION 0x00020001), commit 7af22f6, BUILD_ID 0x09f6c44a, BUILD_STATE 1,
USERCODE 0x09f6c44a read back by ecpunpack, and the clock table above. The
bitstream of the package equals the run's own (`cmp`).

## Floorplan

`scripts/floorplan_picture.py` on seed 1 (`runs/release-2.1-speed7.png`)
counts 32 of the 80 lane RAMs outside the lane_ram region (24 at 042a5e1)
and none of the control region's 2,207 cells outside it.

## Not checked

Seed 3 has no bitstream. Hold between clocks is bounded by the crossing
check only. The grade-7 runs of the image with every block RAM in a region
are recorded apart (`runs/bram-regions-speed7-2.1.md`).
