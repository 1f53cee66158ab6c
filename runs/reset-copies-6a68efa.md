# Reset copies, candidate 6a68efa: every seed routes at both grades, grade 7 misses tx_clk on the committed seed

Commit 6a68efa split the large reset nets into identical copies of the last
synchronizer stage (rx domain resets in 19 copies, rx power-up resets in two,
sort power-up reset in three, a sequencer copy of the sorter's datapath
reset). `PNR_TIMEOUT=9000 make release SPEED=7` and `SPEED=8` ran on clean
clones of 6a68efa side by side; the sign-off chains started beside them were
stopped once the grade-7 result was known, and none of their results is used.

## Cause of the router stall of release 2.4

`python3 scripts/net_fanout.py` on the synthesized netlists (clock nets left
out), b1077c1 against 6a68efa:

    b1077c1                                  6a68efa
    8393  rst_rx_l        (8329 FF.LSR)      1690  sort.merge.rst (1689 FF.LSR)
    8392  rst_rx_r        (8329 FF.LSR)      1370  por_sort       (1366 FF.LSR)
    3675  por_sort        (3671 FF.LSR)      1268  por_ref        (1268 FF.LSR)
    2448  sort.merge.rst  (2447 FF.LSR)      1205  por_rx_l       (1199 FF.LSR)
    1943  por_rx_l        (1937 FF.LSR)      1153  input_fifos[0].fifo.drop

nextpnr's router1 (common/router1.cc, read for this record) routes one arc of
a net by first walking the routed path of every other load of that net back
to the source, and a conflict on a wire it cannot share rips up the whole
conflicting net, whose arcs all go back into the queue. The work of one
rip-up of a net therefore grows with the square of its loads: about
8,400 x 8,400 path walks for an rx domain reset. That matches the stalled
seeds of release 2.4, where router1 took about 1 s per thousand arcs for half
an hour and then 100 to 500 s.

## Routing

| Grade, seed | Router time | Result |
|-------------|-------------|--------|
| 7, seed 1 (committed) | 1,526 s | routed, misses tx_clk and rx_clk_r |
| 7, seed 2 | 1,546 s | routed, misses tx_clk |
| 7, seed 3 | 1,650 s | routed, meets every clock |
| 7, seed 4 | 2,178 s | routed, meets every clock |
| 8, seeds 1 to 4 | 1,304 to 1,633 s | routed, every clock met |

Release 2.4 (b1077c1) left grade-7 seeds 1, 3 and 4 and grade-8 seed 4
unrouted at 9,000 s. `make release SPEED=8` took 55 minutes.

## Timing (MHz, routed, from check_timing.py in make release)

| Run | ref_clk | rx_clk_l | rx_clk_r | sort_clk | tx_clk |
|-----|---------|----------|----------|----------|--------|
| target | 125.00 | 100.00 | 100.00 | 83.33 | 125.00 |
| grade 7 seed 1 | 169.15 | 105.76 | **99.44** | 87.58 | **122.50** |
| grade 7 seed 2 | 147.34 | 109.06 | 103.12 | 92.72 | **124.60** |
| grade 7 seed 3 | 160.49 | 106.33 | 106.33 | 94.29 | 126.44 |
| grade 7 seed 4 | 152.77 | 121.40 | 102.49 | 92.76 | 130.82 |
| grade 8 seed 1 | 178.13 | 131.56 | 119.16 | 105.67 | 142.98 |
| grade 8 seed 2 (committed) | 179.08 | 127.18 | 111.19 | 110.33 | 139.04 |
| grade 8 seed 3 | 169.12 | 133.00 | 123.17 | 107.96 | 150.13 |
| grade 8 seed 4 | 170.01 | 128.63 | 120.22 | 100.65 | 135.32 |

Grade 7: "Runs meeting every clock and hold: 2 of 4 (committed seed missed,
others 2 of 3)", release rule NOT MET, no package. Grade 8: 4 of 4, rule
met; the crossing check passed on every seed of both grades (1,411
endpoints, none unsynchronized).

The tx_clk critical path of every seed at both grades starts at the one tx
reset flip-flop (`tx_reset.sync_reset_stages_last`), 2.9 ns of route on
grade-7 seed 1 from (64,61) to the framer at (83,89), then seven LUTs of the
framer's drop decision. The rx_clk_r path of grade-7 seeds 1 and 2 and the
rx_clk_l path of seed 3 start at copy 0 of the rx power-up reset, which also
serves the bus access near the centre: 4.5 ns of route to link 10's counter
clear on seed 1, then the events' synchronous clear. The next commit gives
the transmitter its own tx reset copy and each group of three links its own
power-up copy.

`runs/reset-copies-6a68efa-speed7.png` is the placement density of grade-7
seed 1.

Not checked on this candidate: coverage, four-state, netlist smoke, long
cases, models and unit size (stopped), and hold beyond nextpnr's own check.
