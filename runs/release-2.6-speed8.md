# Release 2.6 at speed grade 8, commit 6f71009: made, four of four seeds

`PNR_TIMEOUT=9000 make release SPEED=8` ran on a clean clone of commit
6f71009 (VERSION 0x00020006, BUILD_ID 0xdacc31bb, BUILD_STATE 1) with `BUILD`
set to an empty folder and ended with status 0 after 63 minutes.

| Clock    | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | Least margin |
|----------|--------|--------|--------------------|--------|--------|--------------|
| ref_clk  | 125.00 | 160.38 | 161.81 | 198.41 | 185.32 | 28.3 % |
| rx_clk_l | 100.00 | 138.16 | 134.12 | 132.63 | 136.72 | 32.6 % |
| rx_clk_r | 100.00 | 124.29 | 143.72 | 140.94 | 143.02 | 24.3 % |
| sort_clk | 83.33  | 103.53 | 106.78 | 101.79 | 107.03 | 22.2 % |
| tx_clk   | 125.00 | 145.48 | 148.30 | 152.11 | 150.58 | 16.4 % |

`scripts/check_timing.py`: "Runs meeting every clock and hold: 4 of 4
(committed seed met, others 3 of 3)", release rule met. The routers ended
after 1,018 to 1,556 s. Crossing check on every seed: 1,426 endpoints, none
unsynchronized. Every seed packed; `make package` of seed 2 wrote the
bitstream and SVF, USERCODE 0xdacc31bb read back by ecpunpack. Utilization of
seed 2: 70,562 TRELLIS_COMB (84.4 %), 46,310 FF, 130 DP16KD.

The least rx_clk margins rose from 17.2 % and 22.8 % (release 2.5) to 32.6 %
and 24.3 %, and the least tx_clk margin fell from 20.0 % to 16.4 %. The first
candidate 42486f1 (`runs/release-2.6-speed7.md`) met every clock on four of
four seeds at this grade too: least margins ref_clk 25.1 %, rx_clk_l 29.5 %,
rx_clk_r 29.0 %, sort_clk 24.1 %, tx_clk 28.7 %, 63 minutes.

`runs/release-2.6-speed8.png` is the placement density of seed 2.
