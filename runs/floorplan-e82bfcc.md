# Floorplan on commit e82bfcc, speed grade 8

The netlist of commit e82bfcc (`make synth`, SHA-256 f7dd20ec...61, the same
file as the four-seed run of `runs/pnr-speed8-9d938af.md`) was placed and
routed with the regions of `doc/floorplan.rst` on seeds 1 to 4, side by side,
with the flow of `scripts/pnr.sh` (analytic placer, density 0.75,
`--threads 2`, no `--timing-allow-fail`):

    FLOORPLAN=1 NETLIST=build/synth/readout_top.json \
        scripts/pnr.sh 8 <seed> build/pnr-fpA/speed8_seed<seed>

The first set used all four regions of commit ebe176f (receive_l, receive_r,
lane_ram, control). A second set, with lane_ram and control only
(`FLOORPLAN_REGIONS="lane_ram control"`, commit e4d56de), ran on seeds 1 to
4 to separate the effect of the receive halves. Later commits made the
second set the default of `scripts/floorplan.py` and the floorplan the
default of the flow, without changing a region, so `make pnr-seeds` at
53c973a applies the same constraints as the second set.

## Timing

The figures are given in the following table, in MHz. "none" is the run
without a floorplan of `runs/pnr-speed8-9d938af.md` and "all" the run with
the four regions.

| Clock    | Target | Seed 1 none | Seed 1 all | Seed 2 none | Seed 2 all | Seed 3 none | Seed 3 all | Seed 4 none | Seed 4 all |
|----------|--------|-------------|------------|-------------|------------|-------------|------------|-------------|------------|
| ref_clk  | 125.00 | 129.87      | 136.54     | 138.81      | 133.35     | 119.79      | 135.06     | 136.35      | 149.86     |
| rx_clk_l | 100.00 | 120.96      | 131.49     | 117.21      | 125.36     | 130.28      | 124.86     | 123.55      | 122.59     |
| rx_clk_r | 100.00 | 120.26      | 130.24     | 124.13      | 117.40     | 117.95      | 127.05     | 120.95      | 121.30     |
| sort_clk | 83.33  | 111.42      | 111.79     | 105.46      | 105.42     | 106.58      | 102.40     | 109.76      | 100.26     |
| tx_clk   | 125.00 | 124.24      | 131.32     | 137.93      | 127.80     | 140.25      | 144.49     | 131.63      | 144.57     |

The worst of the four seeds is given in the following table, in MHz, for no
floorplan, all four regions and the two regions lane_ram and control (the
default set, whose seeds are in the next table).

| Clock    | Worst, none | Worst, all | Change  | Worst, two | Change  |
|----------|-------------|------------|---------|------------|---------|
| ref_clk  | 119.79      | 133.35     | +11.3 % | 127.15     | +6.1 %  |
| rx_clk_l | 117.21      | 122.59     | +4.6 %  | 123.90     | +5.7 %  |
| rx_clk_r | 117.95      | 117.40     | -0.5 %  | 117.32     | -0.5 %  |
| sort_clk | 105.46      | 100.26     | -4.9 %  | 102.36     | -2.9 %  |
| tx_clk   | 124.24      | 127.80     | +2.9 %  | 127.36     | +2.5 %  |

With either set every seed meets every clock, where seed 1 missed tx_clk and
seed 3 ref_clk without a floorplan. The committed seed 2 meets every clock
but loses 3.9 % on ref_clk, 5.4 % on rx_clk_r and 7.3 % on tx_clk, and keeps
2.2 % of margin on tx_clk where it had 10.3 %. The spread between seeds
without a floorplan is 16 MHz on tx_clk and 19 MHz on ref_clk, so a change of
that size on one seed is within the seed noise, but it is a loss on the seed
that a release is made from.

The two-region set (lane_ram and control) is compared with the run without a
floorplan in the following table, in MHz.

| Clock    | Seed 1 none | Seed 1 two | Seed 2 none | Seed 2 two | Seed 3 none | Seed 3 two | Seed 4 none | Seed 4 two |
|----------|-------------|------------|-------------|------------|-------------|------------|-------------|------------|
| ref_clk  | 129.87      | 142.19     | 138.81      | 155.93     | 119.79      | 149.23     | 136.35      | 127.15     |
| rx_clk_l | 120.96      | 129.02     | 117.21      | 126.07     | 130.28      | 123.90     | 123.55      | 131.89     |
| rx_clk_r | 120.26      | 117.32     | 124.13      | 129.27     | 117.95      | 126.94     | 120.95      | 124.15     |
| sort_clk | 111.42      | 105.67     | 105.46      | 102.36     | 106.58      | 104.44     | 109.76      | 110.24     |
| tx_clk   | 124.24      | 127.36     | 137.93      | 137.12     | 140.25      | 146.13     | 131.63      | 135.98     |

All four seeds meet every clock. The worst of four rises on ref_clk, rx_clk_l
and tx_clk, stays within 0.5 % on rx_clk_r and falls 2.9 % on sort_clk, which
keeps 23 % of margin. Seed 4 loses 6.7 % on ref_clk on the bus master round trip, whose select
logic sits 17 columns from its tag registers inside the control region. On the committed seed 2 the two-region set gains
on ref_clk and both receive clocks and loses 2.9 % on sort_clk, which keeps
23 % of margin, and 0.6 % on tx_clk. The receive halves are therefore the
part of the four-region set that cost seed 2 its margin, and the four-region
set also lost the most on sort_clk and took 6,405 s to route seed 4.
`scripts/floorplan.py` applies lane_ram and control unless
`FLOORPLAN_REGIONS` names others, and the flow now applies the floorplan by
default (`FLOORPLAN ?= 1` in the Makefile, `FLOORPLAN=0` leaves it out),
because the two-region set meets the release rule on all four seeds against
two, raises the worst of four on three clocks and keeps the committed seed
within noise on the clocks it loses.

`scripts/check_timing.py` over the floorplan runs, the committed seed first,
ended with

    Runs meeting every clock and hold: 4 of 4 (committed seed met, others 3 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): met

for each set.

No run printed a hold violation or a post-placement validity warning.
`scripts/check_crossings.py` on all eight runs found 1,357 endpoints each,
none unsynchronized and no fault. The worst Gray bus skew was 1.68 of
8.00 ns and the worst held data 2.38 of 16.00 ns.

## Critical paths

The misses of seeds 1 and 3 without a floorplan were a tx_clk path from the
framer's frame state to the tx target's finished tag and a ref_clk round trip
through the bus master. With the floorplan the same tx_clk path is still the
worst of every seed, but shorter on seeds 1 and 3:

    seed 1 tx_clk 8.05 ns (6.04 routing) -> 7.61 ns (5.60 routing)
      transmitter.framer.close_frame ... -> access[3].target.finished_tag
    seed 3 ref_clk 8.35 ns (7.04 routing) -> 7.40 ns (6.10 routing)
      access[0].target.answer_error -> bus_master.target_remote (57,38)
      -> bus_master.issued_tag (78,24)

The ref_clk round trip remains on seed 3 with four regions. With two it is
no longer the worst ref_clk path on seeds 2 and 3, where the run-control
decoder (6.41 ns on seed 2) and the SPI slave (6.70 ns on seed 3) are. The control region holds the bus
master in columns 50 to 80, so the select logic that the placer pulls
towards the rx_l target still sits 21 columns from the tag registers. The
region bounds that detour but cannot remove it. Registering the select in the
RTL removes it.

Seed 2 loses on tx_clk on the same framer path (7.25 to 7.82 ns, 5.22 to
5.81 ns routing) and on rx_clk_r on a link receiver path whose fan-out
crosses to column 83 (8.52 ns, 6.88 ns routing). The sort_clk worst of seed 3
is a new path from input FIFO 33's freeze to the counter bank's saturation
logic (9.77 ns, 8.12 ns routing, from column 82 over row 9 to column 61). The
input FIFO reads into the lanes, the sort_clk worst of seed 2 without a
floorplan, keep their delay (9.49 against 9.48 ns).

## Run time

The placement and routing times are given in the following table, in
seconds. The floorplan runs shared the machine with two more nextpnr runs and
other work at a load of 13 to 40 on 15 cores, so their times are not
comparable with the run without a floorplan. The router's iteration count
does not depend on load: the floorplan runs needed 4 to 17 % more
iterations, and seed 4 with the floorplan had 18 % more overused arcs than
without it at the same iteration (116,067 against 98,534 at 316,000).

| Seed | HeAP, none | HeAP, all | Router, none | Router, all | Iterations, none | Iterations, all |
|------|------------|-----------|--------------|-------------|------------------|-----------------|
| 1    | 562        | 748       | 1,295        | 2,280       | 441,000          | 461,000         |
| 2    | 795        | 592       | 1,269        | 2,801       | 420,000          | 492,000         |
| 3    | 517        | 660       | 1,392        | 2,580       | 446,000          | 475,000         |
| 4    | 629        | 565       | 2,222        | 6,405       | 498,000          | 540,000         |

The two-region runs took 324, 549, 845 and 347 s of HeAP placement and
1,756, 2,754, 1,803 and 1,221 s of routing on seeds 1 to 4, with about
436,000, 513,000, 469,000 and 419,000 router iterations (1 % fewer, 22 % and
5 % more, and 16 % fewer than without a floorplan). Seeds 1 and 4 of that set
ran at a lower load than the others.

## Placement

`runs/floorplan-e82bfcc.png` is the placement density of seed 2 with lane_ram
and control (`scripts/svg_density_png.py` on its `placed.svg`). Unit spans of
the routed netlists are printed by `scripts/floorplan_report.py`. With four
regions, seed 1 kept the bus master in columns 66 to 79 (10th to 90th
percentile) against 53 to 77 without a floorplan.

## Not checked

`make release` was not run with the floorplan on. Tighter regions, regions for the transmitter and
the bus targets, and fixed block RAM sites were not tried. The floorplan was
not run on speed grade 7. The exit status of the `scripts/pnr.sh` wrapper
of the four-region runs was lost because the script was edited while they
ran; nextpnr finished normally and ecppack wrote each bitstream
(`done` marker of `scripts/stage.sh`).
