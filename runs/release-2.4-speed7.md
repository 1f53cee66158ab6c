# Release 2.4 at speed grade 7, commit b1077c1: not made

`PNR_TIMEOUT=9000 make release SPEED=7` ran on a clean clone of commit
b1077c1 with `BUILD` set to an empty folder, beside the grade-8 release and
the other sign-off runs, with the flow of release 2.3. It synthesized the
image with BUILD_ID 0xde75ec5f and placed and routed seeds 1 to 4 side by
side. The target took 158 minutes and ended with status 2: the committed
seed 1 and seeds 3 and 4 were stopped unrouted by their 9,000 s limit, so
the release rule is not met and no package was made.

## Timing

| Clock    | Target | Seed 1 (committed) | Seed 2 | Seed 3   | Seed 4   | Margin of seed 2 | 2.3 least margin |
|----------|--------|--------------------|--------|----------|----------|------------------|------------------|
| ref_clk  | 125.00 | unrouted           | 172.83 | unrouted | unrouted | 38.3 %           | 18.2 %           |
| rx_clk_l | 100.00 | unrouted           | 107.31 | unrouted | unrouted | 7.3 %            | 10.6 %           |
| rx_clk_r | 100.00 | unrouted           | 113.46 | unrouted | unrouted | 13.5 %           | 2.5 %            |
| sort_clk | 83.33  | unrouted           | 93.71  | unrouted | unrouted | 12.5 %           | 12.1 %           |
| tx_clk   | 125.00 | unrouted           | 135.91 | unrouted | unrouted | 8.7 %            | 8.2 %            |

`scripts/check_timing.py` ended with

    MISS  not routed: pnr.sh: seed 1 stopped after 9000 s, unrouted
    MISS  not routed: pnr.sh: seed 3 stopped after 9000 s, unrouted
    MISS  not routed: pnr.sh: seed 4 stopped after 9000 s, unrouted
    Runs meeting every clock and hold: 1 of 4 (committed seed missed, others 1 of 3)
    Runs with faults: 0
    Release rule (committed seed and at least one other): NOT MET

Seed 2 routed in 1,653 s. Seeds 1, 3 and 4 stopped with 216,146, 123,447
and 190,546 overused wires after about 8,000 s of routing. In each of them
router1 took about 1 s per thousand arcs for the first half hour and then
100 to 500 s, the stall seen on grade-7 seed 2 of release 2.3 (127,794
overused wires). After placement the estimates of the stalled seeds were
within about 16 % of seed 2's on every clock (seed 1 sort_clk 64.77 against
76.77 MHz, the lowest), and the stall was not traced to a region or a net. The rx_clk_l
path of seed 2 is the family of known issue 2 (a link's receiver data through
its parser to a register of its hit decoder, 1.92 ns of logic and 7.40 ns of
routing); the tx_clk path starts at the tx domain reset, as at grade 8.

## Crossings

The crossing check of `make release` failed on seed 2 with the four faults
of the grade-8 record, the second stage of each soft-reset synchronizer,
which the check did not know as a stage. With the check of 1722ac4 it passed
on seed 2: 1,371 endpoints, none unsynchronized, worst Gray bus skew 2.58 of
8.00 ns, held data at most 2.77 ns.

`runs/release-2.4-speed7.png` is the placement density of the committed
seed 1 from its `placed.svg`, the placement that did not route.

## What follows

Release 2.3 (b6c9381) stays the last image made at grade 7. A grade-7 image
of the release 2.4 RTL needs the committed seed to route: the per-iteration
stall of router1 was not analysed, and no other router, placer setting or
seed was tried for this record.
