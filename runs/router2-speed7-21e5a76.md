# Router2 on seed 2 at speed grade 7, commit 21e5a76

Seed 2 of the first grade-7 run (`runs/pnr-speed7-21e5a76.md`) was stopped
after about 2,700 s of routing with router1 and about 105,000 arcs left. The
same netlist (a fresh synthesis of 21e5a76, which placed and routed at grade 8
to the release figures exactly) was placed again at grade 7, seed 2, with the
release flow and nextpnr's second router:

    ROUTER=router2 PNR_TIMEOUT=5400 FLOORPLAN=1 NETLIST=<synth>/readout_top.json scripts/pnr.sh 7 2 <dir>

## Result

Router2 finished in 298 s after 85 iterations, with no overused wire, so
the seed can be routed. Its timing is far from met, as the following table
shows (MHz).

| Clock    | Target | Router2, grade 7 | Router1, grade 8 (release seed 2) |
|----------|--------|------------------|-----------------------------------|
| ref_clk  | 125.00 | 125.41           | 139.47                            |
| rx_clk_l | 100.00 | 82.51            | 120.92                            |
| rx_clk_r | 100.00 | 88.35            | 128.14                            |
| sort_clk | 83.33  | 67.27            | 93.40                             |
| tx_clk   | 125.00 | 111.88           | 146.33                            |

The worst sort_clk path is one net of 10.68 ns, from a lane 3 pipeline
register at (102,55) to its occupancy logic at (48,27). Router2 takes the
congested placement as it is and detours, while router1 rips up by timing and
did not converge on it. The placement of seed 2 ends at a wire length of
478,142 against 463,259 for the same seed at grade 8, so the grade-7 timing
weights pull this seed into a denser and longer placement.

## Decision

Router1 stays the release router. Router2 is no fix for seed 2, because it
trades the unrouted run for misses of 10 to 19 % on four of the five clocks. The cause is
the placement, and the fix is in the RTL and the floorplan of release 2.0.
`pnr.sh` now takes `ROUTER` for such comparisons and stops a run after
`PNR_TIMEOUT` seconds (7,200 unless set) with status 124, so that a seed that
does not route is a failed seed in the record rather than a run that has to
be stopped by hand.

Placement took 650 s and routing 298 s with `--threads 2`, on a host running
other simulations. The bitstream was not packed, because the run failed
timing. `runs/router2-speed7-21e5a76.png` is the placement density.
