# Sorter out of context at speed grade 7

The whole sort domain (four lanes, read sequencer, merge, counter bank, both
fiber filters and the time-over-threshold histograms) and one sorter lane
were synthesized and placed out of context at 111 MHz, a third above the
83.33 MHz sort clock, at speed grade 7:

    SPEED=7 OUT=<dir> scripts/sorter_ooc.sh png runs/sorter-ooc-speed7.png

Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 7 --out-of-context --placer static
--freq 111 --threads 2`), seeds 1 to 4, two runs at a time. The run before
the change is commit c91eaf6, whose RTL is that of release 1.0 (21e5a76). The
run after it is commit 62d50d5.

## Result

The sorter does not meet 111 MHz at speed grade 7. It meets it on one seed of
four after the change, against none before, and the worst seed rose from
88.4 to 105.1 MHz. The lane meets 111 MHz on every seed before and after. The
figures are given in the following table, in MHz.

| Unit        | Commit  | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Script        |
|-------------|---------|--------|--------|--------|--------|---------------|
| sorter      | c91eaf6 | 101.0  | 88.4   | 105.8  | 97.4   | fails, 0 of 4 |
| sorter      | 62d50d5 | 105.7  | 111.4  | 107.6  | 105.1  | fails, 1 of 4 |
| sorter_lane | c91eaf6 | 132.9  | 130.2  | 132.9  | 132.5  | 4 of 4        |
| sorter_lane | 1e94b11 | 146.3  | 146.9  | 144.1  | 144.2  | 4 of 4        |

The lane's RTL is the same at 1e94b11 and 62d50d5.

The script's summary failed on the before run with "sorter meets 111 MHz on
0 of 4 seeds at speed grade 7" and on the after run with the same line for 1
of 4. Report lines of the sorter at 62d50d5, seed 2:

    Info:               DP16KD:      93/    208    44%
    Info:           TRELLIS_FF:    9570/  83640    11%
    Info:         TRELLIS_COMB:   18399/  83640    21%
    Info:         TRELLIS_RAMW:     180/  10455     1%
    Info: Max frequency for clock 'clk': 111.38 MHz (PASS at 111.00 MHz)

`sorter-ooc-speed7.png` is the placement density of the sorter at 62d50d5,
seed 1.

## Causes and fixes

At speed grade 7 the block RAM output comes 4.85 to 5.05 ns after the clock
in these reports, against about 4.1 ns at speed grade 8. The worst paths before the change were these.

    seed 1   9.90 ns (2.12 logic)  frontier -> pass decision -> 256 registered occupancy clear bits
    seed 2  11.31 ns (1.71 logic)  filter A insert flag -> judgement stall term -> window shift enable
    seed 3   9.45 ns (3.08 logic)  read generator link walk, carry chain of the lowest-link search -> walk enables
    seed 4  10.27 ns (3.00 logic)  the same path in read generator 1

Each of the following changes keeps the behaviour cycle for cycle. Where a
copy or a rewritten term rests on an invariant, the testbench asserts it.

| Unit           | Change                                                                                                                |
|----------------|-----------------------------------------------------------------------------------------------------------------------|
| read_sequencer | occupancy clear registered as a row and a column of 16 (32 flops instead of 256), ANDed at each bit                   |
| read_sequencer | link walk by a prefix OR with a last-slot test per link, no carry chain, image link number encoded without an adder   |
| read_sequencer | frontier position also held one-hot and as a mask, so the group bits are read through an AND-OR                       |
| read_sequencer | frontier copies for each lane and the merge, each stepped from its own value, so that synthesis does not merge them   |
| read_sequencer | a load takes per-group bit counts and zero and one flags (one or two LUTs behind the count block RAM) instead of sums |
| read_sequencer | the load is written as a term without the expiry and the expiry's own term, since the expiry comes last               |
| sorter_lane    | occupancy read as a row of 16 at S1 and its bit at S2                                                                 |
| merge_node     | head and busy compares formed in parallel, the valid flags select the result                                          |
| fiber_filter   | flag pop and window shift written without the stall term, which never applies to them                                 |
| tot_histogram  | saturation from the carry out of the increment instead of a 32-bit AND in front of the carry chain                    |
| sorter         | histogram flush from a copy of the datapath reset, held counter with the retire count and the stale drop as own terms |

In a small test, Yosys 0.69 merged a flip-flop with an identical one even
with `keep` on its signal or on the cell, so a plain copy does not survive
synthesis. The frontier copies step from their own value under the shared
decision. The histogram's flush copy takes an extra term (the discard stays
pending until after release) that changes nothing.

The worst paths after the change are these.

    seed 1   9.46 ns (2.12 logic)  histogram lane 1 lookup index -> row flags (distributed RAM) -> column select -> update_zero
    seed 2   8.98 ns (2.85 logic)  merge copy of the frontier -> root take -> filter B output pop -> output buffer
    seed 3   9.29 ns (2.12 logic)  histogram lane 0 column -> row flags -> column select -> update_zero
    seed 4   9.51 ns (1.92 logic)  time register -> read generator 1 expiry -> load -> active bucket registers' enable

Routing takes 77 to 80 % of the three failing paths, none of which is longer
than six LUTs. The histogram's row flag lookup is inside `tot_histogram`,
whose own out-of-context margin at speed grade 8 is about 10 %. At 1e94b11
the histogram's take into its value memory address limited seed 1 (10.02 ns,
the block RAM 4.09 ns away), as it did seed 3 at 6f209ff (4.43 ns on the last
net) and seed 3 at a7d536a (the tap flag 45 columns from its take logic).

## Intermediate runs

The runs between the two commits are given in the following table, in MHz.
Runs marked stopped were ended once the next change was ready.

| Commit or tree                                      | Seed 1 | Seed 2 | Seed 3  | Seed 4  |
|-----------------------------------------------------|--------|--------|---------|---------|
| clear split, link walk, frontier copies (tree)      | 94.1   | 97.1   | stopped | stopped |
| d7697f5 (one-hot position, histogram carry as well) | 102.9  | 107.0  | 101.9   | 105.2   |
| count load (tree of 9188a09)                        | 102.4  | 103.4  | stopped | stopped |
| filter judgement added (tree)                       | 110.3  | 102.2  | stopped | stopped |
| a7d536a (merge compares, link number, flush copy)   | 106.7  | 107.9  | 96.9    | stopped |
| 6f209ff (lane occupancy row)                        | 105.4  | 104.5  | 93.7    | 109.4   |
| 1e94b11 (held counter terms)                        | 99.8   | 109.0  | 111.0   | 107.8   |
| 62d50d5 (load without the expiry)                   | 105.7  | 111.4  | 107.6   | 105.1   |

The first tree lost seed 1 to the histogram update, which the carry out of
d7697f5 removed. At 6f209ff seed 1 was limited by the read generator's expiry
from the time register into the bucket queue pop (9.49 ns, 7.37 ns routing)
and seed 2 by the held counter (9.57 ns), which 1e94b11 took off.

## Speed grade 8

The same RTL was run at speed grade 8 with `SPEED=8`, the sorter and the lane
each on seeds 1 to 4. The figures are given in the following table, in MHz,
with those of the last record at speed grade 8 (`sorter-filters-ooc.md`,
which ran without `--threads`).

| Unit        | Commit  | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------|---------|--------|--------|--------|--------|
| sorter      | b505f87 | 114.6  | 114.2  | 111.5  | 113.8  |
| sorter      | 1e94b11 | 111.3  | 125.1  | 115.1  | 116.2  |
| sorter      | 62d50d5 | 111.6  | 120.8  | 122.9  | 125.1  |
| sorter_lane | f71ff97 | 145.1  | 162.0  | 152.6  | 144.0  |
| sorter_lane | 1e94b11 | 172.7  | 174.8  | 168.3  | 168.0  |

Both units meet 111 MHz on four of four seeds. At 1e94b11 seed 1 of the
sorter kept 0.03 ns, on the read generator's expiry from the time register
through the load and the fetch into the enable of a count block RAM 2.61 ns
away (8.98 ns, 1.91 ns logic), which 62d50d5 shortened. At 62d50d5 seed 1
keeps 0.05 ns, on the histogram's row flag lookup of lane 1 into update_zero
(8.96 ns, 1.84 ns logic).

## Resources

The units were synthesized alone by the script. The figures are given in the
following table. LUT sites count a CCU2C as two.

| Unit           | LUT sites c91eaf6 | LUT sites 62d50d5 | Change | FF c91eaf6 | FF 62d50d5 |
|----------------|-------------------|-------------------|--------|------------|------------|
| sorter         | 16,046            | 16,459            | +2.6 % | 9,617      | 9,570      |
| sorter_lane    | 1,564             | 1,553             | -0.7 % | 908        | 923        |
| read_sequencer | 2,560             | 2,745             | +7.2 % | 1,360      | 1,242      |
| lane_merge     | 659               | 693               | +5.2 % | 373        | 373        |
| counter_bank   | 2,154             | 2,154             | 0      | 1,294      | 1,294      |
| fiber_filter   | 1,103             | 1,113             | +0.9 % | 937        | 937        |
| tot_histogram  | 2,032             | 2,060             | +1.4 % | 1,126      | 1,126      |

Every unit stays within a tenth of its release 1.0 size. The block RAM and
distributed RAM counts did not change (93 DP16KD and 180 DPR16X4 in the
sorter).

## Checks

At 62d50d5 the sorter testbench passes 688 checks, and the lane (23),
histogram (49) and filter (248) testbenches pass on their RTL, unchanged
since 6f209ff. Every case log equals that of c91eaf6 line for line once the
paths and run times are left out (33 logs). The top cases design_load,
bucket_one_link, overflow_nine, stale_count, late_wrap and reset_sort pass
against the model.
`make lint` is clean, and Icarus 13 builds the sort RTL with `-DSYNTHESIS`.

The planted faults whose lines were rewritten follow them with the same
fault: merge-ignores-b, no-s4-forward, no-s3-forward and no-s4-forward-lane
(sorter), wrapping-count (histogram). Rerun at 6f209ff, they are caught,
merge-ignores-b by the merge node's order assertion in design_load, and so
are stale-busy-ignored, ored-occupancy, late-retire and the filter faults
flag-reload-not-awaited, enable-ignored and flag-fifo-ignored. At 1e94b11
every one of the 64 rows of the three fault lists matches its line exactly
once, and 62d50d5 changes none of those lines. No row of
`tests/mutations/table.csv` plants into `rtl/sort`, and every row's line is
still found.

## Not checked

The sorter was placed only out of context with the static placer, not in the
whole image, on the analytic placer or in the floorplan, and no hold check
was made. Line coverage, the four-state run of the whole image, the netlist
smoke test and the Murphi models were not rerun, and the models still leave
out the read generator's load and the frontier's stepping. The intermediate
runs stopped early give only the seeds shown. The counter bank's
pre-counters and the registered discard counts were not changed, because no
counter-bank path limited any run. The lane was not placed again at
62d50d5, because its RTL did not change.
