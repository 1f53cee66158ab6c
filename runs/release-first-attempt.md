# First release run at speed grade 8

`make release` was started in a fresh clone of commit 365d248, the commit
that added the target. Synthesis took 11 minutes, and the four seeds were
then placed and routed side by side with `--placer static` and
`--ignore-rel-clk`, without `--timing-allow-fail`.

## Seeds

The state of each seed is given in the following table.

| Seed | Result                                                                     |
|------|----------------------------------------------------------------------------|
| 1    | router1 did not converge: 16,174 arcs left after 7,481 s; a second run alone stood at 16,362 after 7,840 s and ended with the session |
| 2    | router1 did not converge: 42,290 arcs left after 7,739 s, flat for an hour; stopped |
| 3    | router1 did not converge: 164,190 arcs left after 7,978 s, flat for two hours; stopped |
| 4    | routed in 982 s after 641 s of annealing; rx_clk_l and rx_clk_r miss 100 MHz |

The first seed 1 run and the make process itself were ended from outside the
flow at 15:04, after 7,481 s of routing with 16,174 arcs left. Seed 1 was
then run again alone with `scripts/pnr.sh 8 1`, and the checks were run by
hand with the commands of the release target.

## Timing

The Fmax of each routed seed is given in the following table, in MHz.

| Clock     | Target | Seed 1 | Seed 4 |
|-----------|--------|--------|--------|
| ref_clk   | 125.00 | -      | 149.48 |
| rx_clk_l  | 100.00 | -      | 95.33  |
| rx_clk_r  | 100.00 | -      | 95.49  |
| sort_clk  | 83.33  | -      | 101.28 |
| tx_clk    | 125.00 | -      | 143.25 |

`scripts/check_timing.py` over the four run folders printed the lines below.
Seed 1 has no routed result, so the committed seed counts as missed.

    Runs meeting every clock and hold: 0 of 4 (committed seed missed, others 0 of 3)
    Runs with faults: 3
    Release rule (committed seed and at least one other): NOT MET

On seed 4 both receive clocks miss by about 5 %. Their worst paths run
from the receivers at the device edges towards the middle, where the
placement is densest.

## Crossings

The crossing check was run on seed 4, since the committed seed never
routed. It found 1,257 crossing endpoints and one fault: one bit of the bus
master's status path, reached from several domains through logic and then a
register that is no synchronizer.

    Crossings: 1257 endpoints, 1 unsynchronized, 1 fault(s)

## Not checked

Seeds 2 and 3 never finished routing, so the release rule was judged on
seeds 1 and 4 alone. The long Verilator cases, coverage, the netlist smoke
test and the four-state run are not yet part of the release target.
