# First release 2.3 candidate, commit 557dd63, speed grades 7 and 8

`PNR_TIMEOUT=9000 make release SPEED=7` and `SPEED=8` ran side by side on
clean clones of 557dd63 (the rx counter events registered per link, VERSION
0x00020003; `runs/receive-ooc-speed7-2.3.md`), each with `BUILD` set to an
empty folder, beside the sign-off runs (host load 2 to 15), with the flow of
release 2.2: BUILD_ID 0x4a6182c1, analytic placer at density 0.75, router1,
lane_ram and control regions, no allow-fail option.

## Timing

The figures are given in the following table, in MHz. A dash is a seed that
was still routing when it was stopped (below).

| Clock    | Target | G7 seed 1 (committed) | G7 seed 2 | G7 seed 3 | G7 seed 4 | G8 seed 1 | G8 seed 2 (committed) | G8 seed 3 | G8 seed 4 |
|----------|--------|-----------------------|-----------|-----------|-----------|-----------|-----------------------|-----------|-----------|
| ref_clk  | 125.00 | **117.38**            | -         | 147.12    | 152.32    | 141.74    | 171.82                | 180.80    | -         |
| rx_clk_l | 100.00 | 106.19                | -         | 107.76    | 105.69    | 130.79    | 126.71                | 121.95    | -         |
| rx_clk_r | 100.00 | 115.55                | -         | 108.21    | 103.39    | 121.02    | 133.51                | 132.10    | -         |
| sort_clk | 83.33  | 92.30                 | -         | 91.40     | 92.96     | 110.12    | 110.46                | 109.23    | -         |
| tx_clk   | 125.00 | 135.34                | -         | 140.61    | 137.46    | 164.28    | 173.43                | 162.00    | -         |

Grade 7: seeds 3 and 4 meet every clock, and the committed seed 1 misses
ref_clk by 6.1 %, so `scripts/check_timing.py` printed `Release rule
(committed seed and at least one other): NOT MET` and no grade-7 package was
made. Grade 8: seeds 1 to 3 meet every clock, the rule was printed as met,
and the package of seed 2 was made (USERCODE 0x4a6182c1 read back by
ecpunpack). The target still ended with status 1, because the stopped seed 4
left no report and counts as a run with a fault.

The rx_clk_l fix gained what it was made for: the committed seeds' rx_clk_l
rose from 98.73 to 106.19 MHz at grade 7 and from 110.56 to 126.71 MHz at
grade 8 (release 2.2, `runs/release-2.2-speed7.md`,
`runs/release-2.2-speed8.md`), and no rx_clk path of these runs ends at a
counter accumulator.

## Cause of the grade-7 miss

Grade-7 seed 1's ref_clk path is one route, from the shared power-up hold at
(9,43) to the reset of the tx start-up sequencer at (124,90):

    clocks.power_up_hold_TRELLIS_FF_Q.Q -> clocks.tx_start.eclk_stop_TRELLIS_FF_Q.LSR, 0.82 ns logic, 7.70 ns routing, 8.52 ns

Grade-8 seed 1's ref_clk figure (141.74 MHz) comes from the same route
(6.37 ns to the tx sequencer's lock synchronizer). The hold sits beside the
PLLs and domain resets at the left, and the tx sequencer beside the tx edge
clock at the right edge of the device. The next candidate gives each
start-up sequencer its own power-up counter and hold, equal to the shared
one cycle for cycle (commit b6c9381).

## Stopped seeds

Grade-7 seed 2 had 155,761 overused wires after 5,036 s of routing and
grade-8 seed 4 86,178 after 5,086 s. Both were stopped by hand when the runs
of the next candidate started, because neither could change the verdicts
above. Router1 took 2,278, 1,098 and 1,861 s on grade-7 seeds 1, 3 and 4, and
1,810, 2,880 and 1,103 s on grade-8 seeds 1 to 3.

## Crossings

Every finished seed that met its clocks passed `scripts/check_crossings.py`:
1,359 endpoints, none unsynchronized, worst Gray bus skew 3.46 of 8.00 ns
(grade 7) and 2.64 of 8.00 ns (grade 8), held data at most 2.33 ns against
16 ns. Grade-7 seed 1 missed a clock and was not checked.

`runs/release-2.3-557dd63-speed7.png` is the placement density of grade-7
seed 1.

## Not checked

No bitstream of grade-7 seeds 1 and 2 or grade-8 seed 4. Hold between
clocks is bounded by the crossing check only.
