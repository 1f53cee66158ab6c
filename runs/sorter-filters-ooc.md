# Sorter with both fiber filters out of context

The whole sort domain with fiber filters A and B in place was synthesized and
placed out of context at 111 MHz, a third above the 83.33 MHz sort clock, with
`scripts/sorter_ooc.sh` (folder set by `OUT`): Yosys 0.69 (`read_slang`,
`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA381
--speed 8 --out-of-context --placer static --freq 111`), the sorter on seeds 1
to 4 side by side, then the lane on seeds 1 to 4. The script fails when a unit
meets 111 MHz on fewer than three of its four seeds.

## Result

The sorter meets 111 MHz on three of four seeds at commit 74cac25. The
figures of each run are given in the following table.

| Run                          | Commit  | sorter Fmax seeds 1 to 4 (MHz) | sorter_lane Fmax seeds 1 to 4 (MHz) | Script    |
|------------------------------|---------|--------------------------------|-------------------------------------|-----------|
| Filters wired, no other change | 8f724e9 | 103.3 / 110.6 / 108.1 / 111.8 | 147.8 / 133.2 / 145.0 / 142.3       | fails, 1 of 4 |
| Count test moved to S2       | not kept | 105.1 / 102.2 / 102.8 / 79.8  | 119.8 / 116.4 / 120.1 / 108.8       | fails, 0 of 4 |
| Four fixes below             | 74cac25 | 112.0 / 113.9 / 110.7 / 113.0  | 158.2 / 164.0 / 163.3 / 161.4       | passes, 3 of 4 |
| Occupancy row split, LUT priority encoders | not kept | 112.3 / 112.0 / 108.4 / 109.8 | 169.6 / 173.7 / 166.4 / 170.1 | fails, 2 of 4 |

The resources of commit 74cac25 are given in the following table, from the
script's synthesis statistics and the seed 1 report. LUT sites count a CCU2C
as two.

| Unit           | LUT4  | CCU2C | FF   | DP16KD | DPR16X4 | TRELLIS_COMB |
|----------------|-------|-------|------|--------|---------|--------------|
| sorter         | 12241 | 853   | 8390 | 85     | 124     | 15457        |
| sorter_lane    | 1511  | 26    | 908  | 20     | 0       | 1589         |
| read_sequencer | 1978  | 281   | 1344 | 0      | 88      | -            |

Against commit 8f724e9 the sorter has 98 more LUT4, 42 fewer CCU2C, 204 more
flip-flops and 16 more DPR16X4 (the bucket queues hold 10-bit buckets instead
of 8-bit ring indices). Report lines of the sorter, seed 1:

    Info:               DP16KD:      85/    208    40%
    Info:           TRELLIS_FF:    8390/  83640    10%
    Info:         TRELLIS_COMB:   15457/  83640    18%
    Info:         TRELLIS_RAMW:     124/  10455     1%
    Info: Max frequency for clock 'clk': 111.99 MHz (PASS at 111.00 MHz)

The placement of seed 1 is in `sorter-filters-ooc.png`
(`scripts/svg_density_png.py` on the `--placed-svg` output).

## Causes and fixes

With the filters wired, the worst path of each seed lay in the sorter's own
logic, as follows.

    seed 1  9.68 ns  lane 1 s3_link -> count select -> overflow -> s3_write -> link memory write enable
    seed 2  9.05 ns  sequencer frontier -> own_here / pass_occupied -> bucket queue push -> DPRAM WRE
    seed 3  9.25 ns  lane 0 run_q (one flop for all lanes) -> lane 2 arbiter choice (two carry chains) -> above_last
    seed 4  8.94 ns  sequencer frontier -> staged bucket from ring index -> age flag compare

The four fixes of commit 74cac25 are these. The arbiter's run flag gates only
the grant registers, and the round-robin mask is a prefix OR of the requests.
The count copies are written for every passing hit (an overflow writes its
word back unchanged), and the hit is written at a new stage S4 from registers.
A passed bucket enters the read queues one cycle after the pass, the queues
hold the whole bucket number, and the lane's busy bucket covers the pending
push. The sorter's held counter takes a registered pop flag from each lane.

The first attempt moved the count select and overflow test to S2, where the
count word leaves the block RAM unregistered at 4.10 ns, and made every seed
slower (seed 4, 12.53 ns from `count_w` DOA to the S3 write enables). It was
withdrawn before commit.

After commit 74cac25 the worst paths were the 256:1 occupancy multiplexer at
S1 (seed 1, 8.93 ns), the link walk priority encoder of a read generator
(seeds 2 and 4, 8.78 and 8.85 ns) and the merge node decision from a lane
stream head against filter B's busy bucket (seed 3, 9.03 ns). Splitting the
occupancy read into a row at S1 and a bit at S2 and writing both priority
encoders as prefix ORs removed the first two, but the merge node decisions
then limited three seeds (108.4 to 112.0 MHz), so the change was not kept.
The merge node decision, which compares a registered stream head with the
other input's busy bucket and drives the pop and the buffer, is the next
limit.

## Latency

The queue push register reads every bucket one cycle later. The sorter
testbench (`tests/unit/sorter/run.sh`) measures the most cycles from the pass
of a bucket to the output write per lane; the figures are given in the
following table, for the RTL of commit 8f724e9 and of commit 74cac25 with the
same testbench.

| Case           | 8f724e9 lanes 0 to 3 | 74cac25 lanes 0 to 3 |
|----------------|----------------------|----------------------|
| age_limits     | 10 / 16 / 10 / 16    | 11 / 17 / 11 / 17    |
| lane_latency   | 56 / 19 / 20 / 21    | 57 / 20 / 21 / 22    |
| filter_latency | 10 / 92 / 56 / 57    | 11 / 93 / 57 / 58    |

## Checks

The script's summary failed on the run of commit 8f724e9 ("sorter meets
111 MHz on 1 of 4 seeds") and passed on that of commit 74cac25. All sorter
cases, the lane testbench and the filter testbench pass at commit 74cac25.

## Not checked

The sorter was not placed in the whole image or in the floorplan's region, no
hold or speed grade 7 run was made, and the lane and sequencer changes were
not put through the Murphi pipeline model, which still writes the hit at S3.
