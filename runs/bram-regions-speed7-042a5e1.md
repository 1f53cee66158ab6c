# Every block RAM in a region, speed grade 7, netlist of 042a5e1

The lane_ram region loses 17 to 24 of its 80 block RAMs because nextpnr's
refinement swaps a constrained cell with a free one. The untried fix was to
give every DP16KD a region, so that no block RAM is free to swap with. The
regions `fifo_ram_l` and `fifo_ram_r` (the input FIFOs of each side, with
their receive half), `sort_ram` (histograms, fiber filter stores and the
counter bank, with the lanes) and `output_ram` (the output FIFO, beside the
framer) were added to `scripts/floorplan.py` and applied with the default set:

    FLOORPLAN_REGIONS="lane_ram control fifo_ram_l fifo_ram_r sort_ram output_ram" \
        NETLIST=<rel7>/synth/readout_top.json scripts/pnr.sh 7 <seed> <dir>

The netlist is the synthesis of `make release SPEED=7` at 042a5e1, so the
comparison is with the release runs of the same netlist and seeds
(`runs/release-2.0-speed7.md`). Occupancy comes from
`scripts/floorplan_picture.py` on each routed seed.

## Result

The figures are given in the following table, in MHz.

| Clock    | Default regions, seeds 1 / 2 / 3 / 4 | Every RAM in a region, seeds 1 / 2 / 3 / 4 |
|----------|--------------------------------------|--------------------------------------------|
| ref_clk  | 143.25 / 156.72 / 155.79 / 157.80    | 150.42 / 156.79 / 166.83 / 134.01          |
| rx_clk_l | 104.62 / 107.62 / 112.64 / 109.37    | 108.73 / 106.61 / **99.30** / 103.91       |
| rx_clk_r | 117.27 / 110.62 / 109.24 / 113.68    | 100.93 / 103.76 / 114.40 / 105.29          |
| sort_clk | 94.40 / 93.08 / 94.40 / 91.12        | 89.16 / 89.60 / 92.03 / 85.28              |
| tx_clk   | 146.31 / 144.63 / 136.24 / 145.60    | 145.20 / 148.54 / 143.06 / 147.30          |
| Least margin | 4.6 / 7.6 / 9.0 / 9.3 %          | 0.9 / 3.8 / fail / 2.3 %                   |
| lane_ram RAMs outside the box | 24 / 24 / 18 / 24 | 16 / 14 / 21 / 18                     |
| control cells outside the box | 0 / 1 / 3 / 4     | 1 / 0 / 2 / 3                         |

Seed 3 missed rx_clk_l (`ERROR: Max frequency for clock
'$glbnet$domain_clk[0]': 99.30 MHz (FAIL at 100.00 MHz)`), so three of four
seeds met every clock against four of four with the default regions. The new
regions held all their RAMs on every seed, while lane_ram still lost 14 to 21
of its 80, so the swap that pushes a constrained cell out is not only a swap
with a free cell. Sort_clk lost 2 to 6 MHz on every seed, and seed 4's sort_clk path
starts at a histogram update flop (`sort.histograms.lane[1].update_from_second`,
8.95 ns of routing). The failing rx_clk_l path of seed 3 and the rx_clk_r
path of seed 1 start at the time copy's stage-valid flop
(`access[n].time_copy.stage_valid`), the path of release 2.0's least margin
(README known issue 2), which the block RAM regions do not touch. Only those
three critical paths were read.

The default set (lane_ram and control) is kept. The added regions stay in
the script, applied only when named in `FLOORPLAN_REGIONS`. The comparison is
repeated on the release 2.1 netlist at its release.

`runs/bram-regions-speed7-042a5e1.png` is seed 1 with every block RAM in a
region. Placement and routing took 25 to 40 minutes per seed on a shared
host. No bitstream was made for seed 3.
