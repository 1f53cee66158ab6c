# FIFO discard bound for closely spaced discards

The common-block unit tests had two listed misses at 125/83.33 MHz write/read:
`discard_pair_free_time` and `write_level_high`. A second discard four read
cycles after the first freed its space up to 117 ns after its edge, against
the 7 Tw + 4 Tr (104 ns) that the datasheet gave for every discard.

## Cause

The bound was derived for a discard that finds the hold handshake idle. A
discard that lands on the edge where the release pointer jumps for an earlier
discard, or after it, freezes the pointer again. Its request may rise only
once the read side has seen the acknowledge fall, because the write side must
have reloaded its second synchronizer stage before it holds it again. That
adds the closing half of the earlier handshake (3 Tw + 3 Tr) and one read
cycle before the new handshake of 7 Tw + 4 Tr, 10 Tw + 8 Tr in all. A handshake
is idle again at most 9 Tw + 12 Tr after the previous discard.

## Fix

The datasheet (Common Blocks, section 8.7) now gives both bounds with their
steps. The block is unchanged. The testbench takes 10 Tw + 8 Tr for a discard
within 9 Tw + 12 Tr of the previous one, and 7 Tw + 4 Tr otherwise, both for the
pair timing and for the release deadlines behind `write_level_high`. The two
lines left tests/misses/common_unit.txt. A held-data crossing of the discarded
count would bound every discard near 4 Tw, but it puts an adder into the
write-side full path, which is the input FIFO's rx_clk side with about 12 %
timing margin on the full image. It was not tried.

## Result

Run at commit f347b54 with
`python3 scripts/expect_misses.py tests/misses/common_unit.txt -- tests/unit/common/run.sh --short`:
355 passed, 0 failed, 0 known misses. The pair figures are given in the
following table (76 trials each).

| Write / read clock | Longest pair | Old bound | New bound |
|--------------------|--------------|-----------|-----------|
| 100 / 83.33 MHz    | 116.3 ns     | 118.0 ns  | 196.1 ns  |
| 83.33 / 100 MHz    | 123.7 ns     | 124.0 ns  | 200.1 ns  |
| 83.33 / 125 MHz    | 103.5 ns     | 116.0 ns  | 184.1 ns  |
| 125 / 83.33 MHz    | 116.7 ns     | 104.0 ns  | 176.1 ns  |

A single discard of a full FIFO took at most 84.0 ns against its 7 Tw + 4 Tr.
The planted fault `fifo_slow_release`, which holds level and full 12 write
cycles back, still fails against the new bounds
(`tests/unit/common/run.sh --planted --only fifo_slow_release`, quick runs):
`write_level_high` and `discard_free_time` in all six FIFO runs,
`discard_pair_free_time` in four of six, by 1.6 ns at 100/83.33 MHz.

The 20 planted FIFO faults were run again with
`tests/unit/common/run.sh --planted --record --only <the fifo faults>`. Each is
caught as before except `fifo_zero_2`, which no check caught before either. Its
line was read this time (see its note in the fault table). The recorded counts
of `write_level_high` rose by one run for seven faults and
`discard_pair_free_time` fell from five runs to four for `fifo_slow_release`.

## Not checked

Zero-delay simulation never resolves a synchronizer late, so the extra edge
counted in each step is not exercised.
