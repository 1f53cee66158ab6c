# Release 2.5 at speed grade 7, commit 254b9d2: every seed routed, committed seed misses rx_clk_l

`PNR_TIMEOUT=9000 make release SPEED=7` ran on a clean clone of commit
254b9d2 (VERSION 0x00020005, BUILD_ID 0x5e87ca46, BUILD_STATE 1) with `BUILD`
set to an empty folder, beside the grade-8 release and the sign-off runs. It
took 57 minutes and ended with status 2: every seed routed, but the committed
seed 1 misses rx_clk_l, so the release rule is not met and no package was
made.

| Clock    | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|----------|--------|--------------------|--------|--------|--------|
| ref_clk  | 125.00 | 164.91 | 151.42 | 162.42 | 160.31 |
| rx_clk_l | 100.00 | **97.32** | 108.57 | 108.35 | 108.37 |
| rx_clk_r | 100.00 | 111.43 | 112.92 | 113.68 | 112.99 |
| sort_clk | 83.33  | 89.17  | 90.64  | 91.45  | 90.27  |
| tx_clk   | 125.00 | 136.07 | 137.85 | 141.12 | 148.21 |

`scripts/check_timing.py`: "Runs meeting every clock and hold: 3 of 4
(committed seed missed, others 3 of 3)", "Release rule (committed seed and at
least one other): NOT MET". Least margins over seeds 2 to 4: ref_clk 21.1 %,
rx_clk_l 8.4 %, rx_clk_r 12.9 %, sort_clk 8.3 %, tx_clk 10.3 %.

The routers of the four seeds ended between about 1,160 and 1,400 s with no
overused wire, against three of four seeds stopped unrouted at 9,000 s in
release 2.4. The crossing check passed on seeds 2 to 4 (seed 1 has no finished
run): 1,426 endpoints each, none unsynchronized, worst Gray bus skew 2.41 of
8.00 ns, held data at most 2.80 ns.

The rx_clk_l path of seed 1 is the family of known issue 2: from link 7's
receiver state through the parser's counter and error decode to a clock
enable, 1.50 ns of logic and 8.77 ns of routing, with the link's cells spread
from (9,26) over (31,41) and (41,12) back to (34,41). The tx_clk path starts
inside the framer now (136.07 MHz, 122.50 on candidate 6a68efa), and no
critical path of the grade-7 seeds starts at a reset copy.

`runs/release-2.5-speed7.png` is the placement density of seed 1.

Not done: the committed seed was not changed; no other router or setting was
tried; hold beyond nextpnr's own check is bounded by the crossing check only.
