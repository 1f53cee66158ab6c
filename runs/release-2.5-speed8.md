# Release 2.5 at speed grade 8, commit 254b9d2: made, four of four seeds

`PNR_TIMEOUT=9000 make release SPEED=8` ran on a clean clone of commit
254b9d2 (VERSION 0x00020005, BUILD_ID 0x5e87ca46, BUILD_STATE 1) with `BUILD`
set to an empty folder and ended with status 0 after 57 minutes.

| Clock    | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | Least margin |
|----------|--------|--------|--------------------|--------|--------|--------------|
| ref_clk  | 125.00 | 156.79 | 175.35 | 190.69 | 198.45 | 25.4 % |
| rx_clk_l | 100.00 | 117.15 | 126.92 | 133.64 | 121.32 | 17.2 % |
| rx_clk_r | 100.00 | 122.79 | 131.75 | 126.02 | 123.24 | 22.8 % |
| sort_clk | 83.33  | 107.79 | 103.78 | 104.70 | 103.97 | 24.5 % |
| tx_clk   | 125.00 | 149.95 | 158.28 | 174.52 | 170.33 | 20.0 % |

`scripts/check_timing.py`: "Runs meeting every clock and hold: 4 of 4
(committed seed met, others 3 of 3)", release rule met. Crossing check on
every seed: 1,426 endpoints, none unsynchronized, worst Gray bus skew 1.94 of
8.00 ns, held data at most 2.90 ns. Every seed packed; `make package` of seed
2 wrote the bitstream and SVF, USERCODE 0x5e87ca46 read back by ecpunpack.
Utilization of seed 2: 70,389 TRELLIS_COMB (84 %), 45,770 FF, 130 DP16KD.
In release 2.4 seed 4 stopped unrouted at 9,000 s and the release took 159
minutes.

`runs/release-2.5-speed8.png` is the placement density of seed 2.
