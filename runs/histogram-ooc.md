# Histograms out of context

`tot_histogram` was synthesized and placed out of context at 111 MHz, a third
above the 83.33 MHz sort clock, with `scripts/histogram_ooc.sh png`: Yosys
0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 8 --out-of-context --placer static
--freq 111`), seeds 1 to 3 side by side and then seed 4.

## Result

The module meets 111 MHz on every seed at commit 467fad3. The figures are
given in the following table.

| Commit  | LUT4 | CCU2C | FF   | TRELLIS_COMB | RAMW | DP16KD | Fmax seeds 1 to 4 (MHz)       |
|---------|------|-------|------|--------------|------|--------|-------------------------------|
| 925d23b | 2050 | 72    | 996  | 2560         | 56   | 8      | 125.7 / 130.2 / 126.7 / 129.8 |
| 467fad3 | 1925 | 72    | 1126 | 2435         | 56   | 8      | 124.5 / 123.9 / 126.5 / 125.5 |

Report lines of seed 2 at 467fad3:

    Info:               DP16KD:       8/    208     3%
    Info:           TRELLIS_FF:    1126/  83640     1%
    Info:         TRELLIS_COMB:    2435/  83640     2%
    Info:         TRELLIS_RAMW:      56/  10455     0%
    Info: Max frequency for clock 'clk': 123.90 MHz (PASS at 111.00 MHz)

The worst path of seed 2 runs from the forwarding select of lane 0 through
the forwarding multiplexer and the saturation test into the carry chain of
the count, 8.07 ns (2.86 ns logic, 5.22 ns routing). The eight DP16KD are
the count and snapshot memories of the four lanes, 288 words each. The 56
DPR16X4 hold the row flags, 16 rows of 54 bits per lane.

## Change between the runs

Between the two commits the answer multiplexer of the four lanes was
replaced by an OR, because every lane that is not read now answers zero
(the snapshot word through the block RAM's output reset). That saved 125
LUT4 and cost 130 flops. The row flags had already been rewritten as flops
with synchronous resets at 925d23b, which saved 66 LUT4 against the working
tree before it.

A breakdown by removal at 925d23b put the flag subsystem (row flags, flag
extraction and row updates) at about 950 LUT4, the forwarding of the two
writes in flight at about 380 LUT4, and the rest at about 700 LUT4. These
removal builds were synthesis only and are not part of the script.

## Diagnostic runs of the sorter with histograms

These runs are not part of the script. The whole sort domain (`sorter`, with
the histograms in its register section, filter position still passing
through) was synthesized at commit 467fad3 with the same options and placed
on seeds 1 and 2 side by side. The figures are given in the following table,
next to the unchanged sorter of `runs/sorter-ooc.md`, which was placed at an
earlier commit.

| Sorter                         | LUT4  | CCU2C | TRELLIS_COMB | DP16KD | DPR16X4 | Fmax seeds 1 / 2 (MHz) |
|--------------------------------|-------|-------|--------------|--------|---------|------------------------|
| Without histograms (earlier)   | 10158 | 773   | 12834        | 81     | 72      | 120.2 / 114.9          |
| With histograms, 467fad3       | 12065 | 858   | 15275        | 89     | 128     | 107.0 / 110.0          |

Both seeds miss 111 MHz. The worst path of seed 1 runs from the sequencer's
frontier to the write enable of a bucket queue, 9.35 ns (2.10 ns logic,
7.25 ns routing), and that of seed 2 from a flop of the sequencer's read
stream of lane 3 through carry chains and merge logic back into the
sequencer, 9.09 ns (3.41 ns logic, 5.68 ns routing). Neither passes through
the histograms, but the sorter grew by 2,441 LUT sites and the sequencer's
paths now carry more routing than logic.

## Checks of the script

The summary of the script was run on three altered copies of the output
folder of 925d23b and failed on each: with seed 3's report removed (missing
report), with seeds 1 and 2 at 105 MHz (two of four seeds meet 111 MHz), and
with seed 1 at 9 DP16KD (above 8).

## Not checked

The module was not placed in the whole image, and speed grade 7 was not
run. The unchanged sorter was not placed again at 467fad3's parent, so the
loss of 5 to 13 MHz in the table above compares runs of different commits. Its 2,435 LUT sites are well above what the
register bus and monitoring unit has left beside the counter bank.
