# Sorter out of context at speed grade 7, release 2.1

The whole sort domain (four lanes, read sequencer, merge, counter bank, both
fiber filters and the time-over-threshold histograms) was placed out of
context at 111 MHz and speed grade 7, and the register copies of the sorter
were proved equal to their sources:

    SPEED=7 UNITS=sorter JOBS=4 BUILD=<dir> scripts/sorter_ooc.sh
    tests/equivalence/sorter_copies/run.sh

Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 7 --out-of-context --placer static
--freq 111 --threads 2`), seeds 1 to 4, and SymbiYosys 0.68 with `abc pdr`.
The run before the changes is commit 39bc8e2, whose sort RTL is that of
62d50d5, and it gave the figures of `sorter-ooc-speed7.md` to the last digit.
The run after them is commit 166e810, made from a clean clone with `JOBS=2`.

## Result

The sorter still does not meet 111 MHz at speed grade 7. It meets it on one
seed of four after the changes, as before, but the worst seed rose from 105.1
to 108.3 MHz and the mean of the four from 107.5 to 109.9 MHz. The figures
are given in the following table, in MHz.

| Commit  | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Script        |
|---------|--------|--------|--------|--------|---------------|
| 39bc8e2 | 105.7  | 111.4  | 107.6  | 105.1  | fails, 1 of 4 |
| 166e810 | 110.2  | 108.4  | 112.7  | 108.3  | fails, 1 of 4 |

The script's summary failed on both runs with "sorter meets 111 MHz on 1 of
4 seeds at speed grade 7". Report lines of the sorter at 166e810, seed 3:

    Info:               DP16KD:      93/    208    44%
    Info:           TRELLIS_FF:    9518/  83640    11%
    Info:         TRELLIS_COMB:   18342/  83640    21%
    Info:         TRELLIS_RAMW:     180/  10455     1%
    Info: Max frequency for clock 'clk': 112.71 MHz (PASS at 111.00 MHz)

The lane alone was placed at 27dbd39, after its count word change, and meets
111 MHz on every seed (143.6 / 144.7 / 143.7 / 140.7 MHz, against 146.3 /
146.9 / 144.1 / 144.2 at 1e94b11). Its RTL did not change after 27dbd39.
`sorter-ooc-speed7-2.1.png` is the placement density of the sorter at
166e810, seed 1.

## Causes and fixes

The worst paths before the changes were these.

    seed 1   9.46 ns (2.12 logic)  histogram lane 1 lookup index -> row flags (distributed RAM) -> column select -> update_zero
    seed 2   8.98 ns (2.85 logic)  merge copy of the frontier -> root take (two carry chains) -> filter B output pop -> output buffer
    seed 3   9.29 ns (2.12 logic)  histogram lane 0 column -> row flags -> column select -> update_zero
    seed 4   9.51 ns (1.92 logic)  time register -> read generator 1 expiry -> load -> active bucket registers' enable

Each path runs through six or seven LUTs behind its register or memory, with
77 to 80 % in routing. The fixes shorten the logic between registers and
keep every output cycle for cycle. The changes are given in the following
table.

| Unit           | Change                                                                                                                       |
|----------------|------------------------------------------------------------------------------------------------------------------------------|
| tot_histogram  | bin flags picked by one-hot row and column masks through AND-OR trees, the zero choice made behind the carry chain            |
| tot_histogram  | the count before the update chosen at the lookup, so that the carry chain starts at a register                               |
| tot_histogram  | pending read held per lane; room flags registered from the next held state; forwarding flags and masks formed at the take     |
| sorter_lane    | count words carry the lane's total of the bucket, and copy S a flag that the total is one, kept by the writer at S3            |
| read_sequencer | the load takes the total and the flag from the block RAM, so that the bit-count planes, the first-cycle sums and their carry chains go |
| read_sequencer | one set of age flags; the load formed from a held term and a time-step term; reservation and remaining counts select sums     |
| lane_merge     | take tested on the sign and upper bits of one difference; crossing tested on each source, the last passed bucket registered   |
| fiber_filter   | output buffer, tag slots and released flags formed for both values of the pop, which selects                                 |
| lut_fifo       | registered head and read pointer formed for both values of the pop                                                            |

The count word change adds a 6-bit adder at S3, the total to both count
words and the flag to copy S (256 x 33 and 256 x 34 bits), inside the same
block RAMs. The specification's section 9 states the word. The read generator asserts at
every load that the total equals the sum of the counts and that the flag
equals a total of one, and the lane testbench checks both on every count
word it reads.

The worst paths after the changes are these.

    seed 1   9.08 ns (1.92 logic)  frontier decision: group view -> occupied bucket -> pass -> move -> group view
    seed 2   9.22 ns (2.12 logic)  stale merge head -> RETIRE sum (carry chain) -> counter bank event selection
    seed 3   8.87 ns (1.92 logic)  the frontier decision of seed 1
    seed 4   9.23 ns (2.12 logic)  histogram lane 3 room flags -> take -> one-hot row of the lookup

The histogram's lookup and update and the read generator's load from the
count block RAM stay below 8.5 ns on every seed. The merge decision into a
lane's stream head comes to 8.98 ns on seed 1.

## Intermediate runs

The runs between the two commits are given in the following table, in MHz,
with the path that limited the worst seed.

| Commit or tree                                   | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path                                              |
|--------------------------------------------------|--------|--------|--------|--------|---------------------------------------------------------|
| masks, zero choice, age flags, merge take (tree) | 101.8  | 108.6  | 105.9  | 93.4   | histogram take into its value memory address, 10.71 ns |
| 27dbd39 (count load, count before the update)    | 108.5  | 104.5  | 103.7  | 104.1  | histogram count choice at the lookup, 9.64 ns           |
| per-lane reads, take-stage flags (tree)          | 111.8  | 99.8   | 109.5  | 112.3  | held ages -> room -> take -> column mask, 10.02 ns      |
| registered room flags (tree)                     | 114.9  | 105.6  | 113.0  | 104.5  | frontier decision, 9.57 ns                              |
| frontier flags registered (tree)                 | 105.7  | 101.0  | 104.1  | 101.2  | those flags' next-state select, 9.90 ns                 |
| 166e810 (pop-last buffers, frontier flags undone)| 110.2  | 108.4  | 112.7  | 108.3  | histogram take -> row mask, 9.23 ns                     |
| counter bank carry-in, take masks kept (tree)    | 110.3  | 107.7  | 109.7  | 102.0  | histogram room flags -> row mask, 9.80 ns               |
| counter bank carry-in (tree)                     | 105.1  | 104.9  | 110.3  | 106.2  | time -> load -> slot enable, 9.53 ns                    |

Registering the frontier's occupancy flags from their next state put a
chain of selects after the decision and lost 3 to 7 %, so it was undone.
Keeping the histogram's take masks apart with `keep` made its take path
longer on seed 4. A counter bank that takes the stale heads as the carry in
of its RETIRE adders removed the counter bank path from every seed, but that
run came out lower on three seeds through other paths, so neither change is
in 166e810. Between runs that differ in one unit, the seeds move by up to
8 % on paths in other units, so the figure of one run decides little.

## Speed grade 8

The same commit was run with `SPEED=8` on seeds 1 to 4. The figures are given
in the following table, in MHz.

| Commit  | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---------|--------|--------|--------|--------|
| 62d50d5 | 111.6  | 120.8  | 122.9  | 125.1  |
| 166e810 | 124.4  | 118.6  | 128.0  | 128.2  |

The sorter meets 111 MHz on four of four seeds at both commits, and the
least margin rose from 0.5 to 6.8 %. The lane was not placed at grade 8
after its change.

## Proof of the register copies

The frontier copies of the four lanes and the merge step from their own
value, and the histogram's copy of the datapath reset carries a redundant
term, so that Yosys keeps them. `tests/equivalence/sorter_copies/run.sh`
proves them equal to their sources with SymbiYosys. The sorter is read with
free inputs and both resets in the first cycle, the lanes, merge, filters,
counter bank, histograms and the sequencer's FIFOs are cut so that their
outputs are free, and the assertions under `FORMAL` in `sorter.sv` and
`read_sequencer.sv` are proved by PDR. The run takes under 10 s and is in
`make test` as `sorter-copies`. The result lines at 166e810 are these.

    PASS prove: DONE (PASS, rc=0), Property proved. Time = 0.44 sec
    PASS redundant: DONE (PASS, rc=0), Property proved. Time = 0.22 sec
    PASS bad_frontier: refuted, asserted in frame 8
    PASS bad_flush: refuted, asserted in frame 5
    4 passed, 0 failed

The redundant task proves the flush copy without its extra term, which shows
that the term changes nothing. The two bad tasks plant a copy that steps a
group move as one bucket and a flush copy without the epoch change, and PDR
refutes both. Run without `sby` on the path, the script fails with "FAIL
prove: no result".

## Checks

At 166e810 the sorter testbench passes 837 checks in 32 cases and the
counter bank testbench, and every case log equals that of f0d6e6c, which has
the same testbench with the sort RTL of 39bc8e2, once the paths and run times
are left out. The 30 logs of 39bc8e2's own cases were also equal at 27dbd39.
The lane (23), histogram (49) and filter (248) testbenches pass, and `make
lint` is clean. The histogram faults (10 caught, the listed equivalent one
passes), the filter fault output-buffer-order and the sorter faults
late-retire, merge-ignores-b, stale-busy-ignored, queue-room-wrong-level,
stale-drop-disabled, stale-limit-late, histogram-tap-unflushed and
fifo-valid-late follow their rewritten lines and are caught. The histogram
fault snapshot-zero-ignored had named a signal that 27dbd39 removed, so its
copy did not build and was counted as caught. Its faulty line now follows the
new code and is caught by the testbench. The 34 CI top cases
(`tests/run_top.sh --list ci --jobs 2`) pass against the model at 166e810.

## Resources

The units were synthesized alone by the script. The figures are given in
the following table. LUT sites count a CCU2C as two.

| Unit           | LUT sites 39bc8e2 | LUT sites 166e810 | Change | FF 39bc8e2 | FF 166e810 |
|----------------|-------------------|-------------------|--------|------------|------------|
| sorter         | 16,459            | 16,352            | -0.7 % | 9,570      | 9,518      |
| sorter_lane    | 1,553             | 1,587             | +2.2 % | 923        | 935        |
| read_sequencer | 2,745             | 2,584             | -5.9 % | 1,242      | 1,130      |
| lane_merge     | 693               | 687               | -0.9 % | 373        | 367        |
| fiber_filter   | 1,113             | 1,110             | -0.3 % | 937        | 937        |
| tot_histogram  | 2,060             | 2,031             | -1.4 % | 1,126      | 1,144      |

The block RAM and distributed RAM counts did not change (93 DP16KD and 180
DPR16X4 in the sorter). `make unit-size` was not rerun.

## Not checked

The sorter was placed only out of context with the static placer, not in the
whole image, on the analytic placer or in the floorplan, and no hold check
was made. Line coverage, the four-state run, the netlist smoke test, the
long runs and the Murphi models were not rerun. The pipeline model reads the
count word and leaves out the total that the writer now keeps, which only
the read generator's assertion and the lane testbench check. The proof
covers the copies with the units around them cut, not the units themselves.
