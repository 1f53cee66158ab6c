# Release 2.0 at speed grade 7, commit 042a5e1

`make release SPEED=7` ran on a clean clone of commit 042a5e1 with `BUILD`
set to an empty folder. It synthesized the image (`synth_ecp5 -nowidelut`),
placed and routed seeds 1 to 4 side by side with the release flow (analytic
placer at density 0.75, router1, `--threads 2`, the default floorplan,
`PNR_TIMEOUT` 7,200 s, no `--timing-allow-fail` and no allow-unconstrained
option), ran the timing check with the committed grade-7 seed 1 first, the
crossing check on every seed and ecppack on every seed. The sort clock is
83.33 MHz, as at grade 8, and `constraints/` is that of 21e5a76 byte for byte
(`git diff 21e5a76 042a5e1 -- constraints` is empty), so no LOCATE, IOBUF or
FREQUENCY line changed. The make target exited with status 0.

## Timing

The figures are given in the following table, in MHz.

| Clock    | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Least margin |
|----------|--------|--------------------|--------|--------|--------|--------------|
| ref_clk  | 125.00 | 143.25             | 156.72 | 155.79 | 157.80 | 14.6 %       |
| rx_clk_l | 100.00 | 104.62             | 107.62 | 112.64 | 109.37 | 4.6 %        |
| rx_clk_r | 100.00 | 117.27             | 110.62 | 109.24 | 113.68 | 9.2 %        |
| sort_clk | 83.33  | 94.40              | 93.08  | 94.40  | 91.12  | 9.3 %        |
| tx_clk   | 125.00 | 146.31             | 144.63 | 136.24 | 145.60 | 9.0 %        |

`scripts/check_timing.py` ended with

    Runs meeting every clock and hold: 4 of 4 (committed seed met, others 3 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): met

No seed printed a hold line, and every `routed.json` records no allow-fail
setting. nextpnr checks hold inside one clock net only
(`runs/nextpnr-hold-check.md`), and the paths between clocks are bounded by
the crossing check below.

The least margin is rx_clk_l on seed 1. Its worst path runs from the rx_l
time copy's stage-valid flip-flop at (33,62) to the synchronized-state logic
of link 8 at (5,43): 1.50 ns of logic and 8.06 ns of routing. The worst
sort_clk path of seed 1 starts at a lane's count block RAM output and ends at
the read generator's load (5.48 ns logic, 5.11 ns routing), the worst ref_clk
path at the SPI slave's synchronized chip select (1.29 ns logic, 5.69 ns
routing), and the worst tx_clk path at the output FIFO's read data into the
framer (1.79 ns logic, 5.05 ns routing).

Against the first grade-7 run of the release 1.0 netlist
(`runs/pnr-speed7-21e5a76.md`) the fixes of the control, framer and sorter
paths gave the following least figures over the routed seeds, in MHz.

| Clock    | 21e5a76, seeds 1, 3, 4 (seed 2 unrouted) | 042a5e1, seeds 1 to 4 |
|----------|------------------------------------------|-----------------------|
| ref_clk  | 126.28                                   | 143.25                |
| rx_clk_l | 107.75                                   | 104.62                |
| rx_clk_r | 109.48                                   | 109.24                |
| sort_clk | 86.30                                    | 91.12                 |
| tx_clk   | 125.41                                   | 136.24                |

Seed 2, which did not finish routing on 21e5a76 (`runs/router2-speed7-21e5a76.md`),
routed in 938 s. The receive clocks, whose RTL did not change, now set the
least margin.

## Crossings and bitstreams

`scripts/check_crossings.py` found 1,359 endpoints on every seed, none
unsynchronized and no fault. The worst figures are given in the following
table.

| Seed | Gray bus skew (bound 8.00 ns) | Held data (bound 16.00 or 20.00 ns) |
|------|-------------------------------|-------------------------------------|
| 1    | 1.78                          | 1.83 of 16.00                       |
| 2    | 1.60                          | 2.18 of 20.00                       |
| 3    | 2.42                          | 1.84 of 16.00                       |
| 4    | 1.37                          | 2.38 of 16.00                       |

ecppack packed a bitstream for every seed.

## Utilization and run time

Synthesis gave 43,585 LUT4, 5,703 CCU2C, 40,522 TRELLIS_FF and 130 DP16KD
(43,130, 5,650, 40,528 and 130 at 21e5a76). Placed, the image takes 65,227
TRELLIS_COMB (77 %), 900 TRELLIS_RAMW, 130 DP16KD (62 %), 3 EHXPLLL and no
MULT18X18D.

| Seed | Placement (s) | Routing (s) | Wire length after placement |
|------|---------------|-------------|-----------------------------|
| 1    | 587           | 859         | 448,390                     |
| 2    | 540           | 938         | 461,031                     |
| 3    | 546           | 621         | 445,597                     |
| 4    | 601           | 745         | 429,973                     |

The host ran the grade-8 release, `make long`, `make four-state`, the
netlist smoke test and coverage at the same time.

## Floorplan

The lane_ram region is not held: 24 of its 80 block RAMs lie outside it on
the committed seed 1, at the left and right ends of two block RAM rows, and
`make floorplan-picture SPEED=7 SEED=1` fails on that count
(`doc/floorplan.rst` section 6). The control region holds all 2,186 of its
cells. Every clock is met with the regions as they are. No run without the
floorplan was made at grade 7, so its gain there is not measured.

`runs/release-2.0-speed7.png` is the placement density of seed 1, and
`doc/floorplan-speed7-seed1.png` shows its units.
