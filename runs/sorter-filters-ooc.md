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

## Merge and frontier decisions from flip-flops

At commit 478d518, with the time-over-threshold histograms in place, the same
script gave 106.4 / 114.0 / 113.3 / 108.1 MHz and failed with 2 of 4 seeds.
The worst paths of the two failing seeds were these.

    seed 1  9.40 ns  lane 0 stream level -> lut_fifo level carry -> filter A upstream bucket
                     multiplexer -> merge_node older() carry -> take_a -> merge_pop[1] -> low
                     node buffer
    seed 4  9.25 ns  lane 3 bucket queue level -> carry (queue_room) -> pass_occupied, through
                     lanes 2, 1 and 0 -> frontier flip-flop enable

Both decisions started with a compare on a FIFO level. In the merge node the
valid flag of a lane stream came out of the level compare, and the busy
bucket of a filter was a multiplexer over the input stage, the lane's busy
bucket and the frontier in front of the node's bucket compare. In the
sequencer the room test of every bucket queue was a carry chain on the queue
level, and the frontier decision waits for all four lanes.

Commit ae161cb holds the fix of both paths. `lut_fifo` keeps its valid flag
in a flip-flop. Each bucket queue keeps two room flags for the next cycle,
with and without a pending push, formed from three equality tests on the
level and the fetch. The filter's busy pair is registered whole, so an idle
filter bounds later items by the frontier of two cycles before, one cycle
more than a lane, and the idle merge follows the frontier of four cycles
before instead of three. The argument that the late bound is safe is in
section 9.5 of the specification and in section 3.4 of the filter datasheet.

That commit met 3 of 4 seeds. Seed 2 failed at 10.00 ns inside filter B
(s0_valid -> insert -> ready -> take_window -> window shift enable, 8.34 ns of
routing). With a flip-flop of its own for the filter's insert flag, seed 2
reached 105.2 MHz, and its worst path then ran from the time step through a
read generator's fetch into the carry chain of the queue level. Commit
f71ff97 keeps the insert flop and steps every `lut_fifo` level by one, chosen
after the increment and decrement carry chains, so that a late pop or fetch
enters no adder.

The figures of each run are given in the following table.

| Run                               | Commit  | sorter Fmax seeds 1 to 4 (MHz)  | sorter_lane Fmax seeds 1 to 4 (MHz) | Script         |
|-----------------------------------|---------|---------------------------------|-------------------------------------|----------------|
| Histograms in, before the change  | 478d518 | 106.4 / 114.0 / 113.3 / 108.1   | 145.1 / 162.0 / 152.6 / 144.0       | fails, 2 of 4  |
| Registered valid, room and busy   | ae161cb | 117.3 / 100.0 / 114.0 / 113.9   | 145.1 / 162.0 / 152.6 / 144.0       | passes, 3 of 4 |
| Insert flop only, seed 2 alone    | not kept | - / 105.2 / - / -              | not run                             | not run        |
| Insert flop and level step        | f71ff97 | 113.8 / 116.1 / 116.7 / 117.5   | 145.1 / 162.0 / 152.6 / 144.0       | passes, 4 of 4 |

The lane's RTL did not change, so its figures are the same. The resources
are given in the following table, from the script's synthesis statistics and
the seed 1 report.

| Unit           | Commit  | LUT4  | CCU2C | FF   | DP16KD | DPR16X4 | TRELLIS_COMB |
|----------------|---------|-------|-------|------|--------|---------|--------------|
| sorter         | 478d518 | 14241 | 902   | 9570 | 93     | 180     | 17907        |
| sorter         | ae161cb | 14207 | 886   | 9601 | 93     | 180     | 17817        |
| sorter         | f71ff97 | 14190 | 935   | 9603 | 93     | 180     | 17950        |
| read_sequencer | 478d518 | 1978  | 281   | 1344 | 0      | 88      | -            |
| read_sequencer | f71ff97 | 2014  | 289   | 1360 | 0      | 88      | -            |

Report lines of the sorter at f71ff97, seed 1:

    Info:               DP16KD:      93/    208    44%
    Info:           TRELLIS_FF:    9603/  83640    11%
    Info:         TRELLIS_COMB:   17950/  83640    21%
    Info:         TRELLIS_RAMW:     180/  10455     1%
    Info: Max frequency for clock 'clk': 113.83 MHz (PASS at 111.00 MHz)

The worst paths of the last run no longer touch the merge decision, the
frontier or the filter.

    seed 1  8.78 ns  histogram lane 3 update_from_first -> forward -> increment -> value memory DIB
    seed 2  8.61 ns  histogram lane 3 update_from_second -> forward -> increment -> value memory DIB
    seed 3  8.57 ns  read generator 0 link walk (current link, slot compare) -> slot enable
    seed 4  8.51 ns  histogram lane 1 update_from_second -> forward -> increment -> read_value

The histogram update, a read-modify-write of the value memory with a 32-bit
increment behind a three-way forwarding multiplexer, is the next limit. The
placement of seed 1 is in `sorter-filters-ooc-registered.png`.

## Checks of this change

The script passed at f71ff97 with 4 of 4 seeds and at ae161cb with 3 of 4.
Its summary, run on the reports of 478d518, fails with "sorter meets 111 MHz
on 2 of 4 seeds". At both commits `tests/unit/sorter/run.sh` passes 587
checks, and every case log equals that of 478d518 line for line, the latency
figures included (lane_latency 57 / 20 / 21 / 22 and filter_latency
11 / 93 / 57 / 58 cycles on lanes 0 to 3). The filter testbench passes 248
checks and `make lint` is clean. The lane testbench (23 checks) and the
histogram testbench (49 checks) pass at ae161cb, and their RTL is the same at
f71ff97.

With its earlier promise of the frontier of one cycle before for an idle
filter, the filter testbench's busy check failed on the registered busy pair
in 34 scenario checks of both modules (for example "flag_handover.busy 480
heads older than a busy bucket promised before"), and the promise was moved
to the frontier of two cycles before. The new planted fault
idle-ignores-lane-busy, which takes the idle flag from the input stage alone,
fails that check in 20 scenarios. The sorter's fault table gained
queue-room-wrong-level and fifo-valid-late.

`tests/unit/sorter/faults.py` at f71ff97 caught 18 of its 19 faults. It
missed queue-room-wrong-level, whose wrong room flag appears only when a
queue holding one bucket takes a push without a fetch, which case
design_load never does. Case burst_all, now listed for that fault as well,
fails it through the room flag assertion ("lane 0 queue room flags disagree
with level 2"), and the rerun of that fault passes. fifo-valid-late fails
case lane_latency through the pop-while-empty assertion of `lut_fifo`.
`tests/unit/fiber_filter/faults.py` caught every fault but
flag-reload-not-awaited, whose original text no longer matched, because
f71ff97 names the falling entry `fall` in the judgement. The row now follows
that line with the same fault, and its rerun is caught by flag_handover.order.
Every check of module A fails on at least one fault.

After main at 3a6e013 was merged (commit 78bd138), the sorter testbench
passes 612 checks with every case log equal to that of 3a6e013, the filter
testbench passes 248 and `make lint` is clean. The merge changed no sort RTL,
so the placement was not repeated.

## Not checked in this change

The sorter was again placed only out of context, with no hold, whole-image or
speed grade 7 run. The filter was not placed on its own after the change, so
the figures of its datasheet predate it. No test tells an idle merge delay of
three cycles from one of four, because passing an occupied bucket moves the
frontier by one, which keeps three cycles safe as well. The Murphi bucket
model takes a merge read as one atomic event without a busy bound, so it was
neither changed nor rerun. The comment-only edit of fiber_filter.sv after
f71ff97 was not rerun.

## Stale merge heads and the histogram tap

Commit b505f87 drops the head of every merge input whose bucket has reached
age A, unless its merge node takes it in that cycle, and masks the histogram
tap during the datapath reset (run record `merge-stale-heads.md`). The age
compare is a 10-bit subtraction from two flip-flops, the head's bucket and a
limit bucket registered from the time of the next cycle, so it runs beside
the merge node decision and only an OR of its result with the node's pop
follows that decision. `OUT=<dir> scripts/sorter_ooc.sh png` at b505f87 gave
the figures in the following table.

| Run                           | Commit  | sorter Fmax seeds 1 to 4 (MHz)  | sorter_lane Fmax seeds 1 to 4 (MHz) | Script         |
|-------------------------------|---------|---------------------------------|-------------------------------------|----------------|
| Insert flop and level step    | f71ff97 | 113.8 / 116.1 / 116.7 / 117.5   | 145.1 / 162.0 / 152.6 / 144.0       | passes, 4 of 4 |
| Stale merge heads, tap mask   | b505f87 | 114.6 / 114.2 / 111.5 / 113.8   | 145.1 / 162.0 / 152.6 / 144.0       | passes, 4 of 4 |

The lane's RTL did not change. The resources are given in the following
table, from the script's synthesis statistics and the seed 1 report. The
lane_merge row of f71ff97 was synthesized on its own from that commit's
sources with the same command.

| Unit       | Commit  | LUT4  | CCU2C | FF   | DP16KD | DPR16X4 | TRELLIS_COMB |
|------------|---------|-------|-------|------|--------|---------|--------------|
| sorter     | f71ff97 | 14190 | 935   | 9603 | 93     | 180     | 17950        |
| sorter     | b505f87 | 14151 | 952   | 9617 | 93     | 180     | 17961        |
| lane_merge | f71ff97 | 446   | 79    | 359  | 0      | 0       | -            |
| lane_merge | b505f87 | 455   | 102   | 373  | 0      | 0       | -            |

Report lines of the sorter at b505f87, seed 1:

    Info:           TRELLIS_FF:    9617/  83640    11%
    Info:         TRELLIS_COMB:   17961/  83640    21%
    Info:         TRELLIS_RAMW:     180/  10455     1%
    Info: Max frequency for clock 'clk': 114.60 MHz (PASS at 111.00 MHz)

The worst path of each seed is given below. Only that of seed 1 passes the
new logic, through the OR of the stale drop into the pop of lane 0's stream.

    seed 1  8.73 ns  filter A output head -> merge node bucket compare -> take -> merge_pop[0] -> lane 0 stream head enable
    seed 2  8.76 ns  sequencer frontier -> lane 3 S2 occupancy multiplexer
    seed 3  8.97 ns  histogram lane 1 first written value -> forward -> increment -> value memory DIB
    seed 4  8.79 ns  lane 2 count copy S DOB -> read generator 2 issue_read

Seed 3 meets 111 MHz with 0.04 ns to spare, on the histogram update that was
already the next limit. The placement of seed 1 is in `sorter-filters-ooc.png`.

## Not checked in this change

No hold, whole-image or speed grade 7 run was made. The placement of
commit 42050a2 (limit 264) was not run, and its RTL differs from b505f87 only
in the constant.
