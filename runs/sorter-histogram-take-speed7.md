# Histogram take at speed grade 7

The take of each histogram lane (a register read, else the oldest held
write, else the tap) decided a read from a room term that held the tap flag
and its flush. The tap flag is registered next to the sorter lane and the
flush comes from the whole sort domain, so the take sat behind two long
routes and five to seven LUTs before the one-hot row and column of the
lookup. The limiting histogram path of 166e810 ran from that tap flag through
the room term, the take and the index multiplexer into the row register.

The sorter was placed out of context at 111 MHz and speed grade 7 with the
options of `scripts/sorter_ooc.sh`, whose new `SDF=1` writes the routed
delays of every run. Yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`),
nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 7 --out-of-context
--placer static --freq 111 --threads 2`), seeds 1 to 4, two runs at a time.
The runs of 5e1f4db and 81bb9c5 synthesized the sorter alone with the
script's Yosys command and ran nextpnr with the same options.
The worst arrival at every endpoint was taken from the SDF files by a
static timing walk that adds the setup time of the endpoint.

## Change

The held writes of a lane keep their order, and the age plus the place of
each held write never rises from the head to the tail. Only the write at the
head can therefore block a read, a full queue is always blocked, and the
block of the next cycle follows from the take and the registered held state
alone. The read now waits on the registered block flag only, and the flag's
next value is one LUT of four registers. The tap flag and the flush still
set the push, but they no longer reach the take, the lookup row and column,
the count address or the forwarding flags.

The rule is proved for any inputs by SymbiYosys (`abc pdr`) in
`tests/equivalence/histogram_take/`, in `make test` as `histogram-take`.
The property is that the block flag equals the original rule (a held write
whose age plus place plus one exceeds HOLD_DEPTH) and that a full queue is
blocked. Both tasks, at hold depths 2 and 3, take under a second, and two
planted rules are refuted. The same two assertions run in every simulation
of the histograms.

    PASS depth2: DONE (PASS, rc=0), Property proved. Time = 0.11 sec
    PASS depth3: DONE (PASS, rc=0), Property proved. Time = 0.11 sec
    PASS bad_pop: refuted, asserted in frame 6
    PASS bad_take: refuted, asserted in frame 4
    4 passed, 0 failed

Run without `sby` on the path, the script fails with "FAIL depth2: no
result".

## Result

The paths of the take are given in the following table as the worst arrival
per seed in ns, before at 166e810 and after at 5e1f4db.

| Endpoints                                 | 166e810 seeds 1 to 4       | 5e1f4db seeds 1 to 4       |
|-------------------------------------------|----------------------------|----------------------------|
| lookup row and column                     | 8.50 / 8.94 / 8.25 / 9.23  | 7.32 / 7.48 / 7.17 / 6.54  |
| block flag                                | 7.99 / 8.76 / 8.09 / 9.13  | 2.56 / 2.87 / 2.55 / 2.47  |
| count memory address                      | 7.96 / 7.83 / 7.43 / 8.57  | 6.40 / 7.30 / 6.91 / 7.66  |
| forwarding flags                          | 7.51 / 7.40 / 7.07 / 8.65  | 6.61 / 7.65 / 6.93 / 7.16  |
| any histogram endpoint                    | 8.50 / 8.94 / 8.25 / 9.23  | 7.82 / 8.02 / 7.71 / 8.30  |

The whole sorter gave the following figures in MHz. The runs marked tree
were made from a working tree between the commits.

| Commit or tree                                    | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Limiting path of the worst seed            |
|---------------------------------------------------|--------|--------|--------|--------|--------------------------------------------|
| 166e810                                           | 110.2  | 108.4  | 112.7  | 108.3  | histogram take into the lookup row, 9.23 ns |
| block rule (tree, unsigned age compare)           | 114.2  | 111.3  | 116.8  | 110.5  | counter bank saturation, 9.05 ns           |
| 5e1f4db                                           | 109.9  | 110.1  | 114.4  | 113.7  | filter output buffer, 9.10 ns              |
| tap index loaded with the write (tree)            | 109.9  | 110.9  | 110.4  | 113.0  | tap index enable from the lane, 9.10 ns    |
| 069353e                                           | 117.3  | 114.8  | 110.7  | 101.4  | counter bank saturation, 9.86 ns           |
| af99cfe                                           | 107.6  | 100.1  | 109.0  | 115.7  | sequencer load, 9.99 ns                    |
| 81bb9c5                                           | 111.1  | 108.5  | 113.5  | 108.8  | filter output pop, 9.21 ns                 |

The histogram RTL of the last commit, 6f23a80, is that of 5e1f4db, so the
5e1f4db row gives its figures. The sorter meets 111 MHz on two seeds of
four there, against one at 166e810, and its mean rose from 109.9 to 112.0
MHz. No histogram path limits a seed. The limiting paths lie in the
filters (seeds 1 and 4) and the read generator's queue (seeds 2 and 3),
8.74 to 9.10 ns. The histograms' worst
endpoint is below 8.2 ns on three seeds and 8.30 ns on seed 4, where the
count update's carry-in from `update_write` reaches the forwarded count.
Between runs the seeds moved by up to 15 % on paths outside the histograms,
so the figure of one run decides little.

## Tried and taken back

Loading the tap index only with a write kept Yosys from merging it with the
sorter lane's own register of the hit, but it put the lane's write decision
on the register's enable (9.10 ns on seed 1), so it was not committed.

At 069353e the row and bin halves of the lookup flags and both banks were
registered apart and joined at the update, which took one LUT off the path
behind the distributed RAM. At af99cfe the count written and forwarded was
zeroed by the CLEAR flag alone, which shortened the select in front of the
count bits again. Both lengthened the update's paths into the count memory
and the forwarded count (9.04 ns on seed 3 at 069353e, 8.58 ns on seed 2 at
af99cfe), and the sorter met 111 MHz on fewer seeds, so 81bb9c5 takes both
back.

The snapshot words of the four lanes are joined by an OR in front of one
register, behind the block RAMs' outputs, which lie far apart (8.60 ns on
seed 2 of the first run). At 069353e and 81bb9c5 each lane's word was
registered on its own with the OR behind those registers, which is the same
function. At 81bb9c5 that path dropped out of the worst list, but the
forwarding flags came to 8.37 and 8.31 ns on seeds 1 and 3, against at most
7.65 ns at 5e1f4db, so 6f23a80 takes it back too.

## Checks

At 5e1f4db, 069353e, af99cfe and 81bb9c5 the sorter testbench passes 837
checks in 32 cases and the counter bank testbench, and every case log
equals that of e9df150 once the paths and run times are left out. The
histogram testbench passes 49 checks, and a copy of it that writes the read
strobe, the read data, the take decision and the lookup valid flags of
every cycle gave the same file as e9df150 at each of those commits (143,654
cycles at 32 bits, 162,378 at 6 bits). At 6f23a80 the sorter case logs are
again equal to those of e9df150, the histogram testbench passes 49 checks,
`make lint` is clean, `histogram-take` and `sorter-copies` pass 4 of 4
each, and the histogram faults are caught (10 caught, the listed equivalent
one passes). The fault hold-unbounded follows the rewritten block rule and
is now caught by the new assertions ("full and not blocked"), which stop the
run before the testbench's own summary.

## Resources

The histograms alone were synthesized at each commit. LUT sites count a
CCU2C as two.

| Commit  | LUT4 | CCU2C | LUT sites | FF   |
|---------|------|-------|-----------|------|
| e9df150 | 1879 | 76    | 2031      | 1144 |
| 5e1f4db | 1742 | 76    | 1894      | 1116 |
| 81bb9c5 | 1806 | 76    | 1958      | 1215 |

The block rule removes the age registers and the full flag of each lane
(28 flops) and the room logic, so 5e1f4db is 6.7 % smaller in LUT sites.

## Not checked

The sorter was placed only out of context with the static placer. No hold
check was made, and the full image, line coverage, the four-state run, the
netlist smoke test and the CI top cases were not run. The block rule is
proved on the histograms with every other unit cut, and the proof covers
hold depths 2 and 3 only. The other changes were checked by simulation
only. The sequencer, filter and counter bank paths that limit the sorter
were not changed here. The forwarding flags still compare the tap index,
which Yosys merges with the sorter lane's own register of the hit, and they
came to 8.31 to 8.47 ns in three runs of other trees.
