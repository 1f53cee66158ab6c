# Framer under overload

The framer read the output FIFO through a two-word buffer whose tests were
registered from the entry itself, so a word could be taken only from its
second cycle in the buffer. With `fifo_pop` allowed only below two words, the
framer took at most two words in three tx_clk cycles, 83.33 M/s, which is
exactly the largest rate at which the merge writes. Once the backlog was older
than the 600-tick deadline, the framer dropped stale words no faster than new
ones arrived and pushed nothing for them, so the line idled and nearly every
hit was dropped as DEADLINE (`burst_all_links` in `long-runs.md`).

## Fix

Two changes were made in `rtl/transmit/output_framer.sv`, and specification
sections 9.8, 10 and 11 describe them.

1. An input register now sits between the FIFO and the two buffer entries.
   The tests of an entry are registered from the word that the entry holds in
   the next cycle, so a word can be judged and taken in its first cycle, and
   stale words leave at one per tx_clk cycle (125 M/s). `fifo_pop` and the
   move into the buffer still depend on registers only.
2. Outside the deciding cycles (phases 4 and 1) the age limit is 590 ticks
   instead of 600. With the first change alone the head word sat exactly at
   the deadline, and about half of the deciding cycles found it late and
   dropped it instead of pushing a hit. The lower limit keeps the framer a few
   ticks ahead of the deadline, even where several hits share a tick.

## Transmit testbench

The new case `overload` writes 72 hits per frame period (70.3 Mhit/s, 2.5
times the output capacity) for 24 frames, between two quiet stretches. It
requires at least 28.125 Mhit/s between the frame headers of the overload
and its drain, and frame headers 64 to 192 cycles apart from the time the
first overloaded frame reaches the deadline to the header of the last one.
The figures of the table come from `tests/unit/transmit/run.sh` and, for the
slot and decision counts, a copy of the testbench with counters over cycles
3,400 to 5,600 (not committed). The sent rate is taken between the headers
at cycles 2,679 and 6,134.

| Framer                                         | Sent rate    | SENT | DEADLINE | Idle slots | Deciding cycles that dropped |
|------------------------------------------------|--------------|------|----------|------------|------------------------------|
| 9ea8ad5, two words in three cycles             | 9.62 Mhit/s  | 290  | 1,474    | 628 of 880 | 442 of 804                   |
| 2f1fe54, one word per cycle                    | 19.07 Mhit/s | 551  | 1,213    | 297 of 880 | 362 of 718                   |
| one word per cycle, limit at the next decision | 25.18 Mhit/s | 720  | 1,044    | 132 of 880 | 172 of 655                   |
| 9d9ca85, 590 ticks outside deciding cycles     | 29.59 Mhit/s | 842  | 922      | 14 of 880  | 3 of 583                     |

The third row tested each word for its age at the next deciding cycle, which
drops only hits that could not be pushed anyway. It was not committed. Limits
2, 4 and 8 ticks below that gave 28.15, 29.12 and 29.49 Mhit/s, and the
committed rule uses a flat 10 ticks. Frame headers of the overload came 125 to
133 cycles apart with the fix. Before the overload reached the deadline two
spacings were 267 and 220 cycles, and after it the quiet frames left 30 and 33
cycles apart, which is why the spacing check has its window.

The old framer passes the spacing check and fails the rate check with
9.62 Mhit/s. The new bad input `spacing` of `run.sh` widens the spacing window
to cycle 6,334, over the drain, and the check fails with
`23 spacings from cycle 3390 to 6334, 30 to 133 cycles, 2 outside 64 to 192`.
The `deadline` case had its sent hit written 590 ticks old, at the new limit,
and it now writes it 580 ticks old. All 8 cases and 9 bad inputs pass, and
`make lint` is clean.

## Top-level cases

`tests/run_top.sh --list ci --jobs 2` at a7b53cc matched the reference model
in all 20 short cases (22 comparisons each). `design_load`, `spi_domains` and
`fiber_clusters` pass although they are listed as expected failures, as they
did before the change. The full-length cases are recorded in `long-runs.md`.

## Out of context

`JOBS=2 scripts/transmit_ooc.sh` at commit 9d9ca85 (Yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--85k --package CABGA381 --speed 8
--out-of-context --placer static --freq 166`, seeds 1 to 4). The script now
runs JOBS seeds side by side and requires 166 MHz on three of the four seeds
of `transmit`. The results are given in the following table, against those of
`transmit-ooc.md`.

| Unit          | Framer  | LUT4 | FF  | TRELLIS_COMB | Fmax seeds 1 to 4 (MHz)       |
|---------------|---------|------|-----|--------------|-------------------------------|
| transmit      | before  | 1457 | 846 | 1791         | 183.4 / 186.1 / 190.5 / 178.0 |
| transmit      | 9d9ca85 | 1408 | 881 | 1742         | 186.6 / 192.1 / 180.1 / 185.4 |
| output_framer | before  | 609  | 434 | 763          | 192.0 / 206.8 / 187.9 / 195.7 |
| output_framer | 9d9ca85 | 623  | 466 | 777          | 178.4 / 184.6 / 183.9 / 183.8 |

The critical path of transmit seed 3 (5.55 ns) runs from the input register's
valid flag through the move multiplexer of buffer entry 1 and the 7-bit age
compare into `entry_late`:

    Info:      setup  0.00  5.55 Source framer.entry_late_TRELLIS_FF_Q_1.DI
    Info: 1.48 ns logic, 4.08 ns routing

`transmit-overload-ooc.png` shows the tiles used by transmit seed 1, drawn by
`scripts/svg_density_png.py` from nextpnr's `--placed-svg`.

## Not checked

The OOC runs report no hold analysis, and the FIFO was not attached. Speed
grade 7 was not run. The limits of 590 and 600 ticks were not varied in the
full-length runs.
