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

## Checks of the script

The summary of the script was run on three altered copies of the output
folder of 925d23b and failed on each: with seed 3's report removed (missing
report), with seeds 1 and 2 at 105 MHz (two of four seeds meet 111 MHz), and
with seed 1 at 9 DP16KD (above 8).

## Not checked

The module was not placed in the whole image or in the whole sorter, and
speed grade 7 was not run. Its 2,435 LUT sites are well above what the
register bus and monitoring unit has left beside the counter bank.
