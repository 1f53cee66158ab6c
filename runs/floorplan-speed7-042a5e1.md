# Floorplan at speed grade 7, commit 042a5e1

The release 2.0 netlist (the synthesis of `make release SPEED=7`,
`runs/release-2.0-speed7.md`) was placed and routed again at speed grade 7 on
seeds 1 to 4 without the placement regions, with the release flow otherwise
unchanged:

    FLOORPLAN=0 NETLIST=<rel7>/synth/readout_top.json scripts/pnr.sh 7 <seed> <dir>

`scripts/check_timing.py` over the four runs, seed 1 first, ended with
`Runs meeting every clock and hold: 4 of 4` and `Release rule ... met`, so
the image closes at grade 7 without the floorplan too.

## Result

The figures are given in the following table, in MHz, against the release
runs with the default regions (lane_ram and control).

| Clock    | Regions, seeds 1 / 2 / 3 / 4       | No regions, seeds 1 / 2 / 3 / 4    |
|----------|------------------------------------|------------------------------------|
| ref_clk  | 143.25 / 156.72 / 155.79 / 157.80  | 151.42 / 154.23 / 137.65 / 156.49  |
| rx_clk_l | 104.62 / 107.62 / 112.64 / 109.37  | 117.67 / 109.97 / 114.01 / 107.16  |
| rx_clk_r | 117.27 / 110.62 / 109.24 / 113.68  | 112.51 / 104.48 / 104.42 / 115.87  |
| sort_clk | 94.40 / 93.08 / 94.40 / 91.12      | 97.32 / 87.60 / 93.53 / 95.09      |
| tx_clk   | 146.31 / 144.63 / 136.24 / 145.60  | 137.06 / 148.26 / 144.43 / 148.48  |
| Least margin per seed | 4.6 / 7.6 / 9.0 / 9.3 % | 9.6 / 4.5 / 4.4 / 7.2 % |

With the regions the least margin over the four seeds averages 7.6 % and
its worst seed has 4.6 %. Without them the average is 6.4 % and the worst
4.4 %, and sort_clk falls to 87.60 MHz on seed 2 against a least 91.12 MHz
with the regions. The regions gain at grade 7 on sort_clk and rx_clk_r and
lose on rx_clk_l of seed 1, and the difference is within the spread of the
seeds. The default regions are kept, because the release was closed with
them and they raise the worst sort_clk and the worst least margin.

The lane_ram region did not hold its block RAMs in the release runs
(`doc/floorplan.rst` section 6), so the comparison measures the regions as
nextpnr applies them, not a held lane_ram box. A run with every block RAM
constrained was not made.

`runs/floorplan-speed7-042a5e1.png` is the placement density of seed 1
without regions. Placement took 416 to 517 s and routing 539 to 1,047 s per
seed. ecppack packed all four.
