# Release 2.2 at speed grade 7, commit 358d8bd

`make release SPEED=7` ran on a clean clone of commit 358d8bd with `BUILD` set
to an empty folder and `PNR_TIMEOUT=9000`, beside the grade-8 release and the
other sign-off runs (host load 2 to 31), with the flow of
`runs/release-2.2-speed8.md`: BUILD_ID 0x6152d006, analytic placer at density
0.75, router1, lane_ram and control regions, no allow-fail option. A first
start was lost when the host's disk filled, and the run was made again from
an empty folder. The target took 101 minutes and ended with status 1, because
the committed seed 1 missed rx_clk_l.

## Timing

The figures are given in the following table, in MHz, with the least margin
over the seeds that met every clock and the least margins of releases 2.1
and 2.0.

| Clock    | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Least margin, seeds 2 to 4 | Release 2.1 | Release 2.0 |
|----------|--------|--------------------|--------|--------|--------|----------------------------|-------------|-------------|
| ref_clk  | 125.00 | 154.18             | 160.93 | 156.54 | 159.06 | 25.2 %                     | 13.0 %      | 14.6 %      |
| rx_clk_l | 100.00 | **98.73**          | 108.53 | 106.15 | 103.79 | 3.8 %                      | 5.8 %       | 4.6 %       |
| rx_clk_r | 100.00 | 115.93             | 110.01 | 112.27 | 108.97 | 9.0 %                      | 8.0 %       | 9.2 %       |
| sort_clk | 83.33  | 96.54              | 97.49  | 86.87  | 93.74  | 4.2 %                      | 12.9 %      | 9.3 %       |
| tx_clk   | 125.00 | 147.71             | 146.69 | 143.31 | 139.16 | 11.3 %                     | 11.4 %      | 9.0 %       |

`scripts/check_timing.py` ended with

    Runs meeting every clock and hold: 3 of 4 (committed seed missed, others 3 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): NOT MET

So release 2.2 is not made at speed grade 7. Seed 1 missed rx_clk_l by 1.3 %
(`ERROR: Max frequency for clock '$glbnet$domain_clk[0]': 98.73 MHz (FAIL at
100.00 MHz)`), so nextpnr wrote no bitstream and no `done` mark for it, and
the target printed `release: seed 1 did not finish, a missed seed in the
timing check` and `release: no package, the committed seed's run did not
finish`. No seed printed a hold line. Router1 took 4,628, 2,113, 4,370 and
1,502 s on seeds 1 to 4 (1,240 to 2,905 s at 7af22f6). Seed 1 stayed near
16,000 to 19,600 unrouted arcs between 1,470 and 4,100 s of routing before it
finished.

## Cause

Seed 1's failing path is the one that limits rx_clk_l on the committed seeds
of both grades (seed 2 at grade 7 gives the same path at 9.21 ns, seed 2 at
grade 8 at 9.05 ns). It starts at link 8's synchronized state at the left
edge (4,45) and runs through the training enable and the time copy's valid
flag at (9,41) to the enable of the link's counter accumulator, with routes
of 2.53 and 2.77 ns between LUTs (1.71 ns of logic, 8.42 ns of routing,
10.13 ns against 10.00). The receive-side out-of-context runs at a18bdda met
133 MHz on three of four seeds with this logic. In the whole image the
accumulator's enable logic lies several tiles from the link at the crowded
left edge, and its two long routes detour. A first try at the fix, after this run and not in the image, registered
the counter events of each link in front of its accumulators (cleared with
the group's clear). The receive-side unit test then failed 8 of 3,776 checks
with "snapshot of 1 links matching no single cycle". LOST_FRAMES is added
apart from the accumulators and was not delayed with them, which is the
likely cause, though the failing checks were not traced further. The fix
left for the next release delays both by the same rx_clk cycle and needs the
snapshot rule of specification 8.4 checked against it.

Seed 3's sort_clk margin of 4.2 % (86.87 MHz) comes from an input FIFO's
block RAM (input FIFO 35 at (55,70)) read without an output register into
lane 3's grant at (79,56), 5.05 ns of clock-to-output and a 2.70 ns route,
which is the block RAM placement of known issue 6 and not the sort core.

## Crossings

The crossing check passed on seeds 2 to 4 within the target and on seed 1 by
hand (`scripts/check_crossings.py` on its `report.json`): 1,359 endpoints on
each, none unsynchronized, worst Gray bus skew 2.85 of 8.00 ns (seed 3) and
held data at most 2.60 ns against 16 ns.

## Floorplan

`make floorplan-picture SPEED=7 SEED=1` drew `runs/release-2.2-speed7.png`
and stopped on the lane_ram region, which holds 48 of its 80 block RAMs on
this seed (32 outside, as at 7af22f6), with none of the control region's
2,222 cells outside it.

## Not checked

No package was made at grade 7. Hold between clocks is bounded by the
crossing check only. A diagnostic router2 run of seed 1 was started while
router1 was still routing and was stopped unfinished when router1 ended, so
it decided nothing.
