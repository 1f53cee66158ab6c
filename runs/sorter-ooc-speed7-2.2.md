# Sorter out of context at speed grade 7, release 2.2

The three sets of sort-domain timing changes of release 2.2 (the frontier
decision and lane copy of `runs/sorter-frontier-speed7.md`, the histogram
take of `runs/sorter-histogram-take-speed7.md`, and the merge side, filter
output and counter bank of `runs/sorter-ooc-speed7-merge-counters.md`) were
made side by side on e9df150 and merged in 358d8bd. Each record gives the
whole sorter with its own change alone (three, two and two of four seeds).
The merged sorter was placed out of context at both grades:

    SDF=1 SPEED=7 UNITS=sorter JOBS=4 BUILD=<dir> scripts/sorter_ooc.sh
    SPEED=8 UNITS=sorter JOBS=4 BUILD=<dir> scripts/sorter_ooc.sh

Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1
(`--out-of-context --placer static --freq 111 --threads 2`), seeds 1 to 4,
on the working tree of 358d8bd with the host at a load of about 11.

## Result

The sorter meets 111 MHz at speed grade 7 on three seeds of four, and the
script passes. The figures are given in the following table, in MHz.

| Commit  | Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Script        |
|---------|-------|--------|--------|--------|--------|---------------|
| 39bc8e2 | 7     | 105.7  | 111.4  | 107.6  | 105.1  | fails, 1 of 4 |
| 166e810 | 7     | 110.2  | 108.4  | 112.7  | 108.3  | fails, 1 of 4 |
| 358d8bd | 7     | 112.1  | 110.4  | 111.7  | 119.2  | passes, 3 of 4 |
| 166e810 | 8     | 124.4  | 118.6  | 128.0  | 128.2  | passes, 4 of 4 |
| 358d8bd | 8     | 104.4  | 126.6  | 134.4  | 134.2  | passes, 3 of 4 |

Report lines of 358d8bd at grade 7, seed 2:

    Info:               DP16KD:      93/    208    44%
    Info:           TRELLIS_FF:    9659/  83640    11%
    Info:         TRELLIS_COMB:   18744/  83640    22%
    ERROR: Max frequency for clock 'clk': 110.44 MHz (FAIL at 111.00 MHz)

The margin is thin. Two of the three meeting seeds at grade 7 lie within 1 %
of the bar, so a later change anywhere in the sorter can take it back below
three of four.

## Paths left

Static timing over every endpoint of the four grade-7 runs (from the SDF
files) leaves these families above 8.5 ns, by the registers at their ends.

| Family                                                        | Worst arrival, seeds 1 to 4 (ns) |
|---------------------------------------------------------------|----------------------------------|
| lane S1 fate -> read generator slot and active bucket         | 8.54 / 9.05 / 8.95 / -           |
| generator queue read pointer -> filter pop and upstream bucket | 8.92 / 8.96 / 8.69 / -           |
| lane S3 link -> lane S4 write                                  | - / - / 8.60 / -                 |

The first is the read generator's load from the count block RAM, the second
the bucket queue's distributed-RAM read into `busy_bucket`, and neither
changed in release 2.2. The grade-8 miss of seed 1 is the third family, 9.57
ns (1.48 ns logic) from a lane's S3 link register through the count word's
write data and `s3_write` to `s4_write`, with the lane spread from column 15 to
column 73 by the placer. The lane alone met 111 MHz at grade 7 on every
seed at 27dbd39 (140.7 MHz worst), before its S1 copy, and was not placed
alone after it.

`sorter-ooc-speed7-2.2.png` is the placement density of grade 7, seed 2.

## Not checked

The merged sorter was placed out of context only, with the static placer,
and without a hold check. The SDF families at grade 8 were not formed. The
checks of the merged tree are those of `make test` at 358d8bd (27 of 27,
`runs/release-2.2-speed7.md`), and the case-log comparisons of each change
were made on its own tree, not on the merge.
