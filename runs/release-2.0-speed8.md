# Release 2.0 at speed grade 8, commit 042a5e1

`make release SPEED=8` ran on a clean clone of commit 042a5e1, the same
commit as the grade-7 release (`runs/release-2.0-speed7.md`), with `BUILD`
set to an empty folder and the same flow: synthesis, seeds 1 to 4 side by
side (analytic placer at density 0.75, router1, `--threads 2`, the default
floorplan, no `--timing-allow-fail` and no allow-unconstrained option), the
timing check with the committed grade-8 seed 2 first, the crossing check and
ecppack on every seed. One image therefore serves boards of either grade. The
make target exited with status 0.

## Timing

The figures are given in the following table, in MHz.

| Clock    | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | Least margin |
|----------|--------|--------|--------------------|--------|--------|--------------|
| ref_clk  | 125.00 | 160.69 | 187.93             | 192.60 | 178.99 | 28.6 %       |
| rx_clk_l | 100.00 | 111.98 | 119.06             | 129.65 | 128.16 | 12.0 %       |
| rx_clk_r | 100.00 | 119.53 | 131.23             | 129.13 | 118.48 | 18.5 %       |
| sort_clk | 83.33  | 103.89 | 104.50             | 107.72 | 109.03 | 24.7 %       |
| tx_clk   | 125.00 | 143.41 | 163.11             | 174.09 | 166.11 | 14.7 %       |

`scripts/check_timing.py` ended with

    Runs meeting every clock and hold: 4 of 4 (committed seed met, others 3 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): met

No seed printed a hold line, and every `routed.json` records no allow-fail
setting. Release 1.0's seed 4 missed ref_clk at 117.51 MHz on the SPI slave's
`access_write` enable. With that enable now a flip-flop
(`runs/control-ooc-speed7.md`) seed 4 reaches 178.99 MHz. On the committed
seed 2 against release 1.0 (`runs/release-1.0-speed8.md`) ref_clk rose from
139.47 to 187.93 MHz, sort_clk from 93.40 to 104.50, tx_clk from 146.33 to
163.11, and rx_clk_l and rx_clk_r went from 120.92 and 128.14 to 119.06 and
131.23 MHz.

The worst paths of seed 2 are given in the following table.

| Clock    | From                                   | To                               | Logic (ns) | Routing (ns) |
|----------|----------------------------------------|----------------------------------|------------|--------------|
| ref_clk  | answer error flag of bus target 1      | global registers' read value     | 1.65       | 3.67         |
| rx_clk_l | symbol error logic of link 10's parser | the same parser                  | 1.48       | 6.92         |
| rx_clk_r | input FIFO 34 write pointer            | its block RAM address            | 1.50       | 6.12         |
| sort_clk | input FIFO 30 read data                | lane 3's S1 hit register         | 4.82       | 4.75         |
| tx_clk   | framer item length                     | framer idle decision             | 2.02       | 4.12         |

## Crossings and bitstreams

`scripts/check_crossings.py` found 1,359 endpoints on every seed, none
unsynchronized and no fault. The worst figures are given in the following
table.

| Seed | Gray bus skew (bound 8.00 ns) | Held data (bound 16.00 or 20.00 ns) |
|------|-------------------------------|-------------------------------------|
| 1    | 1.47                          | 2.22 of 20.00                       |
| 2    | 1.37                          | 1.93 of 16.00                       |
| 3    | 1.23                          | 2.06 of 16.00                       |
| 4    | 1.12                          | 1.76 of 16.00                       |

ecppack packed a bitstream for every seed.

## Utilization and run time

The netlist is that of the grade-7 run: 43,585 LUT4, 5,703 CCU2C, 40,522
TRELLIS_FF and 130 DP16KD after synthesis, and 65,227 TRELLIS_COMB (77 %)
after placement.

| Seed | Placement (s) | Routing (s) | Wire length after placement |
|------|---------------|-------------|-----------------------------|
| 1    | 434           | 1,461       | 475,975                     |
| 2    | 681           | 1,293       | 461,613                     |
| 3    | 485           | 792         | 440,400                     |
| 4    | 572           | 842         | 435,443                     |

The host ran the grade-7 release and the sign-off simulations at the same
time.

## Floorplan

On the committed seed 2, 17 of the 80 lane block RAMs lie outside the
lane_ram region, and the control region holds all 2,186 of its cells
(`make floorplan-picture SPEED=8 SEED=2`, which fails on that count). The
picture in `doc/floorplan.rst` is that of release 1.0's seed 2.

`runs/release-2.0-speed8.png` is the placement density of seed 2.
