# Placer comparison on commit 03e050f

The four-seed run of commit 03e050f (`runs/pnr-speed8-03e050f.md`) used the
static placer and met every clock with 0.5 to 1.5 % margin on rx_clk_l and
sort_clk, and missed rx_clk_l on seed 1. Its worst paths were 85 to 90 %
routing, from registers that fan out across the device. The same netlist was
placed and routed on seeds 1 and 2 with the analytic placer at a lower
density limit, so that the logic of each receive side spreads less densely
near its pins:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed N --threads 2 \
        --placer heap --placer-heap-beta 0.75 --ignore-rel-clk ...

Neither run used `--timing-allow-fail`. Both routed and met every clock. The
figures are given in the following table, in MHz.

| Clock    | Target | Seed 1 static | Seed 1 heap 0.75 | Seed 2 static | Seed 2 heap 0.75 |
|----------|--------|---------------|------------------|---------------|------------------|
| ref_clk  | 125.00 | 171.17        | 131.65           | 154.70        | 134.01           |
| rx_clk_l | 100.00 | 95.07         | 116.67           | 101.46        | 124.94           |
| rx_clk_r | 100.00 | 134.17        | 128.50           | 125.87        | 128.73           |
| sort_clk | 83.33  | 88.03         | 102.52           | 87.68         | 100.89           |
| tx_clk   | 125.00 | 133.00        | 160.03           | 144.47        | 151.91           |

| Run              | Placement (s) | Routing (s) |
|------------------|---------------|-------------|
| seed 1 static    | 699           | 1,305       |
| seed 1 heap 0.75 | 1,119         | 2,235       |
| seed 2 static    | 667           | 1,311       |
| seed 2 heap 0.75 | 1,101         | 1,088       |

The heap runs gain 17 to 25 % on rx_clk_l and 14 to 16 % on sort_clk and
lose margin only on ref_clk, which keeps 5 % or more. `scripts/pnr.sh` now
uses this placer setting. Earlier trials of router2 on commit 365d248 routed where router1 had not
converged, but reached only 69 to 82 MHz on sort_clk and 70 to 80 MHz on the
rx clocks. With `--tmg-ripup` two router2 runs stayed at one overused wire
for over a hundred iterations and were stopped, so router1
stays.

`runs/placer-heap-03e050f.png` is the placement density of seed 2 with the
heap placer.

## Not checked

Only seeds 1 and 2 were run with the heap placer on this commit, and the
crossing check was not run on them. Density limits other than 0.75 were not
tried.
