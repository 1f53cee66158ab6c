# Release 2.6 at speed grade 7, commit 6f71009: made, four of four seeds

`PNR_TIMEOUT=9000 make release SPEED=7` ran on a clean clone of commit
6f71009 (VERSION 0x00020006, BUILD_ID 0xdacc31bb, BUILD_STATE 1) with `BUILD`
set to an empty folder, beside the grade-8 release and the sign-off runs. It
took 63 minutes and ended with status 0.

| Clock    | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Least margin |
|----------|--------|--------------------|--------|--------|--------|--------------|
| ref_clk  | 125.00 | 163.96 | 153.33 | 159.21 | 153.28 | 22.6 % |
| rx_clk_l | 100.00 | 120.79 | 121.07 | 120.86 | 122.73 | 20.8 % |
| rx_clk_r | 100.00 | 125.14 | 121.73 | 120.54 | 121.85 | 20.5 % |
| sort_clk | 83.33  | 90.29  | 94.17  | 86.84  | 89.69  | 4.2 % |
| tx_clk   | 125.00 | 147.80 | 139.33 | 141.52 | 145.43 | 11.5 % |

`scripts/check_timing.py`: "Runs meeting every clock and hold: 4 of 4
(committed seed met, others 3 of 3)", "Release rule (committed seed and at
least one other): met". The routers ended after 1,181 to 1,596 s with no
overused wire. The crossing check passed on every seed: 1,426 endpoints, none
unsynchronized, worst Gray bus skew 2.51 of 8.00 ns over both grades, held
data at most 3.99 of 16.00 ns. Every seed packed, and `make package` of seed 1
wrote the bitstream and SVF with USERCODE 0xdacc31bb, read back by
ecpunpack. Utilization of seed 1: 70,562 TRELLIS_COMB (84.4 %), 46,310 FF,
900 RAMW, 130 DP16KD, 3 PLL.

## Cause and fix

Release 2.5's committed seed 1 missed rx_clk_l at 97.32 MHz on a path from
link 7's receiver decoder through the parser's symbol decode to the enable
of its frame byte counter, with 8.77 ns of routing
(`runs/release-2.5-speed7.md`). The parser now registers the symbol,
link_up and the symbol classes on arrival (`runs/receive-ooc-speed7-2.6.md`).

The first version, 42486f1, also registered link_enabled. It met every clock
on four of four seeds at both grades, but `make unit-size` put the link
receiver unit at +10.3 % against release 2.0 (the kept-hierarchy synthesis
gave the parser 87 LUT4 per link against 80 at 254b9d2, although a synthesis
of the parser alone gave 79 against 83). 6f71009 reads link_enabled directly
again, which gives the parser 79 LUT4 per link in that synthesis and the unit
+9.5 %. Both commits are given in the following table (MHz, committed seed 1
and the least over four seeds).

| Clock    | 254b9d2 seed 1 | 42486f1 seed 1 | 42486f1 least | 6f71009 seed 1 | 6f71009 least |
|----------|----------------|----------------|---------------|----------------|---------------|
| ref_clk  | 164.91 | 146.35 | 142.53 | 163.96 | 153.28 |
| rx_clk_l | **97.32** | 112.89 | 104.72 | 120.79 | 120.79 |
| rx_clk_r | 111.43 | 124.36 | 112.33 | 125.14 | 120.54 |
| sort_clk | 89.17  | 85.16  | 85.06  | 90.29  | 86.84  |
| tx_clk   | 136.07 | 136.76 | 136.76 | 147.80 | 139.33 |

42486f1's release took 70 minutes and ended with status 0 (BUILD_ID
0x71c3190f, package USERCODE 0x71c3190f). Its sort_clk margin was 2.1 %.

The worst paths of 6f71009 seed 1 are

    rx_clk_l: link[8] parser symbol_data_q -> protocol_error_event, 1.92 ns logic, 6.36 ns routing
    rx_clk_r: link[8] receiver tap -> its loss limit register, 1.92 ns logic, 6.07 ns routing
    sort_clk: input_fifos[19] block RAM read -> lane 2 s1_hit, 6.09 ns logic, 4.99 ns routing
    tx_clk:   output FIFO block RAM read -> framer input_word, 5.05 ns logic, 1.72 ns routing

No rx_clk critical path of either candidate runs from the receiver's decoder
into the parser. The least sort_clk margin, 4.2 % on seed 3, is the input
FIFO block RAM read into the lane's S1 register (11.5 ns against 12.0 ns),
which neither release changed. With about 5 ns in the block RAM itself it
depends on where the placer puts each FIFO RAM against its lane (known
issue 6).

`runs/release-2.6-speed7.png` is the placement density of seed 1.

Not done: no other router or setting was tried; hold beyond nextpnr's own
check is bounded by the crossing check only.
