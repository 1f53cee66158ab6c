# Sorter frontier decision and lane age tests at speed grade 7

The read sequencer's frontier decision and the sorter lane's S1 age tests
were reworked to take fewer LUTs and shorter nets between registers, and the
whole sort domain was placed out of context at 111 MHz and speed grade 7:

    SDF=1 SPEED=7 UNITS=sorter JOBS=2 BUILD=<dir> scripts/sorter_ooc.sh
    tests/equivalence/sorter_copies/run.sh

Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1
(`--placer static --freq 111 --threads 2`), seeds 1 to 4, SymbiYosys 0.68
with `abc pdr`. `SDF=1` is new in the script and writes each routed run's
delays, and the worst arrival at every endpoint was taken from them. The
run before the changes is that of the release 2.1 record of the sorter at
speed grade 7 (commit 166e810, whose sort RTL is that of e9df150 but for four
lines of the lane). The run after them is commit 8199e17.

## Result

The sorter meets 111 MHz on three seeds of four at 8199e17, so the script
passes, against one of four at 166e810. The worst seed is limited by a
histogram path (9.16 ns, seed 1), which is outside these changes. The
figures are given in the following table, in MHz.

| Commit or tree                                 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Script         |
|------------------------------------------------|--------|--------|--------|--------|----------------|
| 166e810                                        | 110.2  | 108.4  | 112.7  | 108.3  | fails, 1 of 4  |
| 8199e17 without the lane copy (tree)           | 111.4  | 111.1  | 109.7  | 111.6  | passes, 3 of 4 |
| 66df45d (frontier flags, expiry per time step) | 113.4  | 103.1  | 107.4  | 101.5  | fails, 1 of 4  |
| set flags from S2, on 8a07160 (tree)           | 99.7   | 109.7  | 113.8  | 105.7  | fails, 1 of 4  |
| 8199e17                                        | 109.2  | 111.7  | 111.8  | 113.6  | passes, 3 of 4 |

Report lines of 8199e17, seed 4:

    Info:               DP16KD:      93/    208    44%
    Info:           TRELLIS_FF:    9609/  83640    11%
    Info:         TRELLIS_COMB:   18548/  83640    22%
    Info: Max frequency for clock 'clk': 113.56 MHz (PASS at 111.00 MHz)

The worst arrival of each path family in the sequencer and lane is given in
the following table, in ns, before (166e810) and after (8199e17). A family
is named by the registers at its ends, and "-" is below 7.8 ns.

| Family                                               | Before, seeds 1 to 4 | After, seeds 1 to 4 |
|------------------------------------------------------|----------------------|---------------------|
| frontier decision: state, copies, view flags         | 9.08 8.62 8.87 8.66  | 8.77 8.57 8.12 8.46 |
| time to the read generator's active bucket registers | 8.12 7.87 8.44 8.83  | 8.67 8.56 8.06 -    |
| lane S1 to S2 fate and pass                          | 8.42 8.02 8.22 8.78  | 8.03 - 8.50 -       |
| merge from the merge copy of the frontier            | - - - 8.67           | 7.92 - - -          |
| held count in the sorter from fate, discard, merge   | 8.60 9.01 8.00 8.66  | 8.19 8.87 8.38 8.59 |

No family is below 8.2 ns on every seed. The frontier decision lost 0.05 to
0.75 ns on every seed and the lane's S1 paths lost time on three of four. The
generator's paths from the time moved by up to 0.8 ns either way without a
change to their RTL, which is the spread that placement alone gives.

## Causes and fixes

The frontier decision read each lane's group of eight occupancy bits through
one-hot masks, so the bucket's own bit, the rest of the group and the queue
room took three LUTs before the decision and one after it, with the decision
driving about 200 flip-flops. The decision now reads registered flags: each
lane's bit at the frontier, whether the lane holds a bucket from there to the
group end, and the sign of a second running sum, the age margin of the
group's last bucket. The flags are formed beside the decision for each of the
three outcomes (stay, step, move) and the decision only selects. A move takes
its flags from a view of the next group that is read from the lane one group
early and kept with the writer's sets. The copies and flags are proved equal
to the forms they replace by the sorter-copies proof, and a flag that drops
the writer's set is refuted.

The lane's age and busy tests took the hit's bucket from s1_hit, whose ring
index also drives the occupancy row multiplexer and the count memory address,
so the route to the first carry chain was 2.5 to 2.7 ns. The tests now take
their own copy of the bucket, held inverted so that synthesis keeps it, and
the subtractions take it as ~bucket + 1. The copy is proved equal to its
source on the lane alone (task lane), and an uninverted copy is refuted
(task bad_lane) and caught by the lane testbench.

## Changes that did not gain

A read generator expiry kept for each value of the time's two low bits, so
that the time selected it with no subtractor in front, left the generator's
paths at 8.0 to 9.2 ns and cost about 60 LUTs. It was taken out again in
8199e17.

Set flags formed from the lane's S2 stage a cycle ahead (set_valid and
set_index from S2, registered in the sequencer against the three next
frontiers) shortened the frontier decision to 8.09 to 8.68 ns, but the S2
registers then also reached the sequencer, and the lane's S3 paths to the
count memory and the fate rose to 8.4 to 9.4 ns (9.36 ns on seed 4 against
8.34 ns at 166e810). It was not committed.

Keep boundaries on the decision and on the stepped values, tried in
synthesis alone, made some flags one LUT deeper and were not placed.

## Checks

At 8199e17 the sorter testbench passes 837 checks in 32 cases and the
counter bank testbench, and every case log equals that of e9df150 once the
paths and run times are left out. The lane testbench passes 23 checks and its
log equals that of e9df150. `make lint` is clean, and the lane and the
sequencer build in Icarus Verilog. The sorter-copies proof gives these lines.

    PASS prove: DONE (PASS, rc=0), Property proved. Time = 7.70 sec
    PASS redundant: DONE (PASS, rc=0), Property proved. Time = 7.94 sec
    PASS lane: DONE (PASS, rc=0), Property proved. Time = 0.03 sec
    PASS bad_frontier: refuted, asserted in frame 8
    PASS bad_flush: refuted, asserted in frame 5
    PASS bad_flag: refuted, asserted in frame 8
    PASS bad_lane: refuted, asserted in frame 2
    7 passed, 0 failed

The sorter faults ored-occupancy, late-retire, busy-as-stated and
queue-room-wrong-level follow their lines and are caught, as are the new
faults group-end-age-off (design_load) and bucket-copy-uninverted (lane
testbench).

## Resources

The units were synthesized alone by the script. LUT sites count a CCU2C as
two.

| Unit           | LUT sites 166e810 | LUT sites 8199e17 | Change | FF 166e810 | FF 8199e17 |
|----------------|-------------------|-------------------|--------|------------|------------|
| sorter         | 16,352            | 16,542            | +1.2 % | 9,518      | 9,609      |
| read_sequencer | 2,584             | 2,807             | +8.6 % | 1,130      | 1,181      |
| sorter_lane    | 1,587             | 1,582             | -0.3 % | 935        | 945        |

`sorter-frontier-speed7.png` is the placement density of the sorter at
8199e17, seed 1.

## Not checked

The group-end flag equals the old test only while avail stays within its
range of -690 to 333, which the simulation asserts at every cycle but the
proof does not cover. The sorter was placed only out of context with the
static placer. The CI top cases, `make unit-size`, line coverage, the
four-state run and the hold check were not run.
