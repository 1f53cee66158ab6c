# Every block RAM in a region, speed grade 7, netlist of 7af22f6

The comparison of `runs/bram-regions-speed7-042a5e1.md` was repeated on the
netlist of the release 2.1 run at grade 7, seeds 1 to 4, with

    FLOORPLAN_REGIONS="lane_ram control fifo_ram_l fifo_ram_r sort_ram output_ram" \
        NETLIST=<r21_7>/synth/readout_top.json scripts/pnr.sh 7 <seed> <dir>

at nice 10 beside the release runs. The figures are given in the following
table, in MHz, against the release runs with the default regions.

| Clock    | Default regions, seeds 1 / 2 / 3 / 4  | Every RAM in a region, seeds 1 / 2 / 3 / 4 |
|----------|---------------------------------------|--------------------------------------------|
| ref_clk  | 164.74 / 141.20 / 151.31 / 151.01     | 157.60 / 150.31 / 146.28 / 166.00          |
| rx_clk_l | 105.75 / 109.60 / **98.61** / 108.86  | 116.41 / 103.47 / 113.74 / 116.88          |
| rx_clk_r | 117.70 / 115.57 / 117.50 / 107.96     | 116.40 / 112.07 / 111.41 / 109.58          |
| sort_clk | 96.22 / 99.46 / 94.12 / 94.12         | 90.19 / 91.87 / 87.20 / 98.32              |
| tx_clk   | 148.06 / 141.12 / 146.65 / 139.31     | 144.13 / 141.92 / 146.26 / 150.60          |
| Least margin | 5.8 / 9.6 / fail / 8.0 %          | 8.2 / 3.5 / 4.6 / 9.6 %                    |

With every block RAM in a region all four seeds meet every clock, against
three of four with the default regions, but the worst least margin of the
meeting seeds is 3.5 % against 5.8 %, and sort_clk is lower on three seeds.
On 042a5e1 the same regions lost a seed. The result therefore changes with
the netlist and stays within the spread of the seeds. The release was made
with the default regions, which are kept for release 2.1. Region occupancy
and the critical paths of these runs were not read.
