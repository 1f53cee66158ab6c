# Place and route of commit 03e050f, speed grade 8

Commit 03e050f holds every unit of the specification: both fiber cluster
filters, the time-over-threshold histograms, the pipelined receive side and
sorter, and the bus master with held answers. It was synthesized in a clean
clone (`make synth`, 41,501 LUT4, 5,160 CCU2C, 900 DPR16X4, 130 DP16KD) and
`make pnr-seeds` placed and routed seeds 1 to 4 side by side with
`--placer static` and `--ignore-rel-clk`, without `--timing-allow-fail`. All
four seeds routed and ecppack packed all four bitstreams.

## Timing

`scripts/check_timing.py` over the four runs gave the figures in the
following table, in MHz.

| Clock     | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----------|--------|--------|--------|--------|--------|
| ref_clk   | 125.00 | 171.17 | 154.70 | 135.78 | 130.21 |
| rx_clk_l  | 100.00 | 95.07  | 101.46 | 100.06 | 101.33 |
| rx_clk_r  | 100.00 | 134.17 | 125.87 | 114.56 | 128.58 |
| sort_clk  | 83.33  | 88.03  | 87.68  | 83.79  | 89.94  |
| tx_clk    | 125.00 | 133.00 | 144.47 | 144.49 | 146.50 |

    Runs meeting every clock and hold: 3 of 4 (committed seed missed, others 3 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): NOT MET

Seeds 2, 3 and 4 meet every clock. Seed 1, the seed the Makefile named at
this commit, misses rx_clk_l by 5 %. No run printed a hold violation, which
for nextpnr-ecp5 0.11.1 covers only paths inside one clock net
(`runs/nextpnr-hold-check.md`). The margins are thin: rx_clk_l has 1.5 % at
best and sort_clk 0.5 % on seed 3.

Seed 1's rx_clk_l path is 1.29 ns of logic and 9.22 ns of routing. It starts
at `access[0].time_copy.stage_valid`, placed at (54,53) near the middle of
the device, and runs 3.71 ns to (20,13) and back across the left half through
a link's counter and decoder into `parser.hit_data` enables. The valid flag
of the rx_l time copy fans out to all 18 left links from one register, so the
placer cannot keep it near all of them.

| Seed | Placement (s) | Routing (s) | TRELLIS_COMB | TRELLIS_FF | DP16KD | RAMW |
|------|---------------|-------------|--------------|------------|--------|------|
| 1    | 699           | 1,305       | 61,395       | 40,264     | 130    | 900  |
| 2    | 667           | 1,311       | 61,395       | 40,264     | 130    | 900  |
| 3    | 472           | 1,608       | 61,395       | 40,264     | 130    | 900  |
| 4    | 792           | 2,046       | 61,395       | 40,264     | 130    | 900  |

The image fills 73 % of the LUT sites and 62 % of the block RAMs. Every seed
routed with router1, whereas at commit 365d248 three of four seeds never
finished routing (`runs/release-first-attempt.md`). The machine carried
other runs at a load of 10 to 30 meanwhile.

## Crossings

`scripts/check_crossings.py report.json routed.json` on seeds 2 and 3 found
1,357 crossing endpoints, none unclassified and no fault. The table below
is seed 2's.

| Class                              | Endpoints | Worst figure            |
|------------------------------------|-----------|-------------------------|
| (a) synchronizer first stage       | 1,044     | bus skew 1.34 of 8.00 ns |
| (b) held data, synchronized enable | 250       | 1.79 of 16.00 ns        |
| (c) dual-clock block RAM           | 37        | listed                  |
| (d) asynchronous reset input       | 55        | listed                  |
| (e) unsynchronized crossing        | 0         | pass                    |
| (f) no destination clock           | 8         | listed                  |

Seed 3 gave the same counts with a worst bus skew of 1.93 ns and held data at
2.06 of 16.00 ns.

## Placement

`runs/pnr-speed8-03e050f.png` is the placement density of seed 2 from
`--placed-svg`, drawn by `scripts/svg_density_png.py`.

## Not checked

The run is of commit 03e050f. Later commits change the framer's late-hit
rule, the input FIFO clock wiring (a local wire, no logic change) and the
sorter's pipelining, and were not placed in this run. No floorplan was
applied. Two side runs with `--placer heap --placer-heap-beta 0.75` on seeds
1 and 2 met every clock with far more margin and are compared in
`runs/placer-heap-03e050f.md`. Speed grade 7 was not run.
