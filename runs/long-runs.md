# Full-length top-level runs

`make long` runs the cases of `tests/cases/top/long_cases.txt` on the whole
image in Verilator, four side by side, and writes `build/long/summary.md`.
Every case first trains all 36 links (TRAIN_STEP 16, TRAIN_DWELL 2^4) and
then zeros the timestamp. The links of `design_load_long`,
`output_capacity` and `design_load_faults` start at random phases and drift
in a triangle of +-100 ps at 1 ps/us, so each one moves across that range
after training. `burst_all_links` and `early_after_young` keep the default
drift of +-40 ps at 0.25 ps/us. Every case reads all drop counters over SPI
at the end (294 reads, 309 with the faulty links' error counters), and the
comparison with the reference model checks both accounting identities of
specification section 11.

The figures below come from `make long` at commit 90af7d7, which holds the
fiber filters, the pipelined sorter and the time-over-threshold histograms.
The same run at commit 4640c18, before the sorter pipeline and histogram
changes, wrote byte-identical records.

## Results

Rates are measured between the first and the last frame header of each
case's window, and latencies over every sent hit of the run. The results
are given in the following table.

| Case               | Window (us)    | Input (Mhit/s) | Output (Mhit/s) | Efficiency | Hit share of line | Latency from timestamp | Latency from pins | DEADLINE | OUT_FULL | Result |
|--------------------|----------------|----------------|-----------------|------------|-------------------|------------------------|-------------------|----------|----------|--------|
| design_load_long   | 10.54 - 221.36 | 35.14          | 24.98           | 78.5 %     | 66.6 %            | 3.832 us               | 3.619 us          | 0        | 0        | pass   |
| output_capacity    | 8.60 - 119.58  | 32.18          | 29.55           | 80.3 %     | 78.8 %            | 4.960 us               | 4.867 us          | 290      | 0        | pass   |
| design_load_faults | 10.54 - 221.42 | 35.42          | 25.14           | 78.7 %     | 67.0 %            | 3.816 us               | 3.705 us          | 0        | 0        | pass   |
| burst_all_links    | 3.14 - 10.44   | 209.32         | 9.86            | 94.3 %     | 26.3 %            | 4.920 us               | 4.807 us          | 1,064    | 0        | miss   |
| early_after_young  | 5.18 - 259.14  | 0              | 0               | -          | 0                 | 3.212 us               | 3.125 us          | 0        | 0        | pass   |

In `design_load_long` the links delivered 7,921 hits, FILTER_A and FILTER_B
dropped 1,129 and 1,180 fiber hits, and all 5,612 others were merged and
sent. Every other drop counter read 0. The case holds 2,319 single fiber
hits, so 10 of them had a chance partner within the window, as the model
predicted exactly. Both identities hold (HITS 7,921 against
7,921 sorter outcomes, MERGED 5,612 against 5,612 tx outcomes), and SENT
equals the 5,612 hits that the testbench decoded.

`output_capacity` offers 32 Mhit/s of pixel hits and fiber pairs, all of
which pass the filter. The output sent 29.55 Mhit/s for 111 us, above the
28.125 Mhit/s of specification section 1. The framer dropped 290 hits as
DEADLINE and the merge none as OUT_FULL. Frame headers left 3.52 to 5.00 us
after the start of their period, against 3.24 to 3.79 us at design load.

The simulated times of the runs are given in the following table. Each
starts with about 260 us of PLL lock and training (77 us in
`early_after_young`, which polls one link) and ends with about 1.6 ms of
final register reads at 12.5 MHz.

| Case               | Traffic   | Simulated | CPU time | Wall time |
|--------------------|-----------|-----------|----------|-----------|
| design_load_long   | 225 us    | 2,035 us  | 320 s    | 638 s     |
| output_capacity    | 125 us    | 1,935 us  | 300 s    | 610 s     |
| design_load_faults | 225 us    | 2,114 us  | 314 s    | 326 s     |
| burst_all_links    | 12 us     | 1,822 us  | 276 s    | 577 s     |
| early_after_young  | 265 us    | 1,891 us  | 285 s    | 605 s     |

## Protocol efficiency

Specification section 5.3 counts as framing the header, the subheaders, the
trailer, the fill of a partial slot and the deskew slot, and sets them
against the line's 150 Mbyte/s. The summary takes the efficiency as the
share of the line left for hits by those items, measured over the window:

    efficiency = 1 - (header + subheader + trailer + fill + L / 64) / L

L is three bytes per slot in the window, header, subheader and trailer
count their K codes and bytes, and fill counts K28.5 in slots that carry
frame symbols. The deskew term charges one idle slot in 64, the most that
section 5.1 requires. Idle slots beyond it are spare capacity and not
framing. With the table's 33 bytes per 1.024 us the formula gives 78.5 %.
The output decoder counts the symbols (`+stream`). The hit share of the
line, the hit bytes over L, equals the efficiency only when the line is
full, and it is checked against 75 % in `output_capacity`.

## Dead and erroring links

In `design_load_faults` link 7 goes dead (held low) at 60 us for the rest of
the run, link 30 is held high from 100 to 120 us and trains again, and link
25 takes one protocol or line error every 2 us from 20 us to 218 us (100
errors of the nine kinds of the scenario format in turn). Links 7 and 30 each
counted one sync loss with 16 code and 16 protocol errors, and link 25
counted 12 code, 20 disparity and 109 protocol errors and no sync loss. Every
frame period in the window had its frame, headers were 0.58 to 1.44 us apart
(mean 1.0237 us) and left 3.20 to 3.77 us after their period start, so the
stream was not held by either fault.

## Overload

In `burst_all_links` every link sends at its 6 Mhit/s line limit for 10 us.
Of 2,160 hits, 1,017 were retired unread at bucket age A, 7 were dropped
by the filters, 1,064 were dropped by the framer as DEADLINE and 72 were
sent. Both identities hold, so the lost-hit fault of review finding DR-10
does not occur. The case stays a listed miss (`tests/misses/long_cases.txt`)
because the stream stalls: during the burst 254 of 365 slots were idle, frame
headers came 1.58 to 3.94 us apart and left up to 7.41 us after their period
start.

The output FIFO is ordered by time, so once it holds more hits than can
leave within the deadline (53 at capacity, specification section 10) the
hits at its head are stale. The framer takes the FIFO word by word and
pushes no symbol for a word it drops, so the line idles while it works
through stale hits, and the merge keeps the backlog long while the burst
lasts. The sent rate falls as the offered load rises, as the following
table shows for three runs. The drop rate of the framer was not measured
directly.

| Run                                     | Offered to the output | Sent        | DEADLINE |
|-----------------------------------------|-----------------------|-------------|----------|
| output_capacity, 90af7d7                | 32.2 Mhit/s           | 29.55 Mhit/s| 290      |
| design_load_long, 16b2436 (no filter)   | 41.2 Mhit/s           | 25.05 Mhit/s| 3,543    |
| burst_all_links, 90af7d7                | 1,136 hits in 10 us   | 9.86 Mhit/s | 1,064    |

A fix would refuse hits at the merge, counted in OUT_FULL, once the output
FIFO holds more than the deadline allows, or let the framer drop several
stale words per slot. Neither is made here, because the RTL belongs to the
transmit and sort units.

## Before and after the filter

The first run at commit 16b2436 had no filter in the sorter, and its fiber
generator sent clusters at 2/3 Mhit/s (2.67 Mhit/s per fiber link in all)
instead of 1/3. Commit 8de3f1c fixed the generator, and 9221dd4 brought the
filters in. The results are given in the following table.

| Case               | Figure              | 16b2436          | 90af7d7        |
|--------------------|---------------------|------------------|----------------|
| design_load_long   | input               | 41.19 Mhit/s     | 35.14 Mhit/s   |
| design_load_long   | sent                | 25.05 Mhit/s     | 24.98 Mhit/s   |
| design_load_long   | DEADLINE            | 3,543            | 0              |
| design_load_long   | comparison          | 4 failed         | 22 passed      |
| design_load_faults | DEADLINE            | 3,444            | 0              |
| design_load_faults | comparison          | 4 failed         | 22 passed      |
| output_capacity    | sent                | 29.50 Mhit/s     | 29.55 Mhit/s   |
| burst_all_links    | sent of merged      | 75 of 914        | 72 of 1,136    |
| burst_all_links    | RETIRE              | 1,246            | 1,017          |

With the filter, lanes 1 and 3 retired 77 and 74 hits in the burst against
438 and 428 in lanes 0 and 2, where they had retired about 300 each before.

## Simulator speed

`tests/run_top.sh` builds with Verilator's default C++ optimization (-Os)
and ran at 2.37 us of simulated time per CPU second (`design_load_pixel`,
889 us in 375 s). The first 60 us of the same stimulus were timed with three
builds, as given in the following table.

| Build                          | Speed           |
|--------------------------------|-----------------|
| -O2 (Verilator), C++ -Os       | 2.58 us/s       |
| -O3, C++ -O2                   | 5.87 us/s       |
| -O3, C++ -O2, --threads 2      | 1.67 us/s       |

`tests/long/run.sh` uses -O3 with C++ -O2 and builds no trace or coverage.
The long runs went at 5.9 to 6.7 us per CPU second. The machine was shared,
so wall times were up to twice the CPU times.

## Checks of the summary

Every `make long` run corrupts copies of the `early_after_young` outputs
and requires the summary to fail on each. In the run above it failed on all
four, with the messages below.

    stream.txt:2: unparsed line 'S 14411000 x 36 35 0 0 0 0 0'
    no stream file build/long/bad_inputs/stream_missing/stream.txt
    record has no ZERO or END line, the simulation did not finish
    | comparison with the model | 21 passed, 1 failed | 0 failed | FAIL |

The first run also showed the read check failing on a real input.
`early_after_young` then read only 25 counters, and the summary reported
`every drop counter, not read rx.0.HIT_ERRORS, ...` until the case was
changed to read them all.

## Not checked

The runs were not repeated with other seeds or phases. Latency from the pins
takes the arrival time of the hit's last bit from the model's stimulus, not
from a probe on the serial line. `early_after_young` carries three hits, so
its rates and efficiency are not meaningful. The design-load output of
24.98 Mhit/s stays below the capacity, so these runs say nothing about
overload at design rates beyond the table above.

## Framer drop rate, before and after

The framer's drop rate was raised at commit a7b53cc (run record
`framer-overload.md`). It now takes one word per tx_clk cycle, against two in
three before, and outside the deciding cycles it drops hits older than
590 ticks. `tests/long/run.sh --jobs 2 burst_all_links output_capacity`
gave the results in the following table, against those above. The summary
names commit a7b53cc. The simulator was built from 9d9ca85, whose RTL differs
from a7b53cc in one comment only.

| Case            | Figure                        | 90af7d7          | a7b53cc          |
|-----------------|-------------------------------|------------------|------------------|
| output_capacity | sent                          | 29.55 Mhit/s     | 30.26 Mhit/s     |
| output_capacity | SENT, DEADLINE of 4,009       | 3,719, 290       | 3,800, 209       |
| output_capacity | idle slots in the window      | not recorded     | 86 of 5,546      |
| output_capacity | frame header spacing          | within target    | 0.680 to 1.440 us|
| output_capacity | comparison with the model     | 22 passed        | 22 passed        |
| burst_all_links | sent of merged                | 72 of 1,136      | 74 of 1,136      |
| burst_all_links | frame header spacing          | 1.58 to 3.94 us  | 1.08 to 3.34 us  |
| burst_all_links | header after period start     | up to 7.41 us    | 3.18 to 6.58 us  |
| burst_all_links | comparison with the model     | 22 passed        | 22 passed        |

`output_capacity` now fails only its output rate, 30.26 Mhit/s against the
range of 28.125 to 30.0 Mhit/s in `tests/long/targets.yaml`. The line was
full in the window apart from one deskew slot in 64.5 slots, and the framing
took 7, 15.6 and 5 bytes per frame, so the hits had the rest of the line. The
frame headers moved from 3.52 to 4.91 us after their period start over the
window, so the window holds 107 frame periods in 110.92 us and the framing per
microsecond is lower than at a constant lag. The upper limit of the target lies
below what the line carries at this mix and was not changed here.

`burst_all_links` is still a miss, and the framer is no longer its cause. A
copy of the design whose lane merge printed the age of every hit it took (not
committed, same stimulus and build flags) gave the merge write ages in the
following table, in ticks of 8 ns after the zero.

| Time after the zero | Hits merged | Age at the merge     | Older than 590 ticks |
|---------------------|-------------|----------------------|----------------------|
| 3 to 4 us           | 52          | 383 to 438           | 0                    |
| 4 to 5 us           | 84          | 439 to 525           | 0                    |
| 5 to 6 us           | 81          | 525 to 604           | 14                   |
| 6 to 7 us           | 83          | 603 to 675           | 83                   |
| 8 to 9 us           | 83          | 683 to 749           | 83                   |
| 12 to 13 us         | 81          | 869 to 932           | 81                   |
| 16 to 17 us         | 81          | 906 to 938           | 81                   |

The merge takes one hit per sort_clk cycle, 83.33 Mhit/s, for all four lanes
together, while the lanes read their hits at up to one per cycle each. The
read sequencer retires reads at bucket age A (480 ticks), but hits already read
wait in the lanes' stream FIFOs and in the fiber filters, and nothing limits
their age there. The merge age grows by about 0.6 us per microsecond of burst
up to 7.5 us, so from 6 us on every hit reaches the output FIFO older than the
framer's limit. The first frame sent 74 hits, and the framer dropped every
later hit at the rate the merge wrote it. Frame headers follow the merge's
markers, and the end markers of frames 0 to 9 were written 4.8 to 7.5 us after
the end of their period.

A fix belongs to the sort domain. Stale hits must leave the lanes faster than
the merge takes them, for example by a retirement at age A at each lane's
stream head, four per cycle in parallel, or by smaller buffers behind the read.
Refusing stale hits at the merge itself would count them in the sort domain
but would not send more, because the merge would still take one hit per cycle.

## Other cases after the framer change

`tests/long/run.sh --jobs 2 design_load_long design_load_faults
early_after_young` at commit 725f25c (same RTL as a7b53cc) passed all three
cases. Their figures equal those of the results table above: 24.98 and
25.14 Mhit/s sent, efficiency 78.5 and 78.7 %, latency 3.832 and 3.816 us,
headers 3.20 to 3.79 us after their period start, no DEADLINE, 22 comparisons
passed in each. At design load the framer never reaches either age limit, so
the change does not show there. The runner's four bad inputs failed the
summary, as they must. The change of the upper output limit of
`output_capacity` is left open.

## Output-rate bound of output_capacity

The upper end of the output-rate range of `output_capacity` was 30.0 Mhit/s,
a bound of the test's own and no figure of the specification. With the late-
hit rule of the framer the line is full apart from deskew slots, and the
measured 30.26 Mhit/s lay above it. The upper end is now the line limit of
three lanes at 500 Mb/s with every slot a hit, 37.5 Mhit/s. The lower end
stays at the specification's output capacity of 28.125 Mhit/s.
`tests/long/run.sh output_capacity burst_all_links` at commit 7454fb5 plus
this change gave output_capacity 0 failed checks, and burst_all_links one
failed check, the listed miss.

## Stale merge heads retired at age A

Commit b505f87 lets every merge input drop a head whose bucket has reached
age A unless its merge node takes it in that cycle, and counts the drop in
RETIRE of the lane (specification 9.5, run record `merge-stale-heads.md`).
`tests/long/run.sh --jobs 2` on all five cases at b505f87 gave the figures in
the following table. design_load_long, design_load_faults, output_capacity and
early_after_young pass and retire no hit at the merge, and their figures
equal those of the earlier runs. burst_all_links fails one check, the frame
header spacing.

| Case               | Figure                        | before (a7b53cc)  | b505f87             |
|--------------------|-------------------------------|-------------------|---------------------|
| burst_all_links    | frame header spacing          | 1.08 to 3.34 us   | 0.66 to 2.80 us     |
| burst_all_links    | header after period start     | 3.18 to 6.58 us   | 3.20 to 5.00 us     |
| burst_all_links    | SENT of MERGED                | 74 of 1,136       | 282 of 851          |
| burst_all_links    | DEADLINE                      | 1,062             | 569                 |
| burst_all_links    | RETIRE, all lanes             | 1,017             | 1,309               |
| burst_all_links    | output rate in the window     | not recorded      | 25.07 Mhit/s        |
| burst_all_links    | largest latency               | 4.92 us           | 4.94 us             |
| burst_all_links    | comparison with the model     | 22 passed         | 22 passed           |
| output_capacity    | sent, frame header spacing    | 30.26 Mhit/s, 0.68 to 1.44 us | 30.26 Mhit/s, 0.68 to 1.44 us |
| design_load_long   | sent, largest latency         | 24.98 Mhit/s, 3.832 us | 24.98 Mhit/s, 3.832 us |
| design_load_faults | sent, largest latency         | 25.14 Mhit/s, 3.816 us | 25.14 Mhit/s, 3.816 us |

The merge no longer falls behind during the burst. Frame headers leave 4.5
to 5.0 us after their period start from the second frame of the burst on,
0.66 to 1.36 us apart, and three times as many hits are sent. Every hit is
still sent or counted once. The case stays a listed miss for one spacing,
that of the first two frames of the burst, shown in the following table
(header times after the zero).

| Frame | Header   | After period start | Spacing  |
|-------|----------|--------------------|----------|
| 0     | 3.200 us | 3.200 us           |          |
| 1     | 6.000 us | 4.976 us           | 2.800 us |
| 2     | 6.780 us | 4.732 us           | 0.780 us |
| 3     | 8.000 us | 4.928 us           | 1.220 us |
| 4     | 8.760 us | 4.664 us           | 0.760 us |

Frame 0 opened before the burst reached the merge, so its header left at the
idle lag of 3.2 us. Under overload the header of a frame waits until the
hits of the frame before it have been sent or dropped. The merge now writes
them at about age A (3.84 us), and the framer sends or drops them by its
limit of 590 ticks (4.72 us), so the lag of later headers settles at 4.5 to
5.0 us. The spacing across the onset is one period plus this rise of the lag,
about 1.024 + 1.8 us. Any limit that keeps the reads up to age A leaves a
rise of at least (A - R) x 16 ns = 0.99 us over the idle lag, so the 1.536 us
target cannot be met at the onset of an overload from an idle stream while an
idle merge writes its markers at about age R.
Section 9.8 of the specification describes this single lengthening. Meeting
the target there would need a header lag at low load within 0.512 us of the
lag under overload, for example by holding every frame header, and the hits
behind it, until a fixed lag near 4.3 us after its period start, at the cost
of about 1 us of latency for every hit at design load. Neither that nor a
change of the target was made here.

A run of the same case with the limit at 264 buckets (commit 42050a2, record
`merge-stale-heads.md`) gave spacings of 0.58 to 3.02 us and 245 hits sent.
The bad inputs of the runner failed the summary as they must.

## Release commit 21e5a76

`make long` on a clean clone of 21e5a76, which holds the stale-head drop,
the line cut at a PLL_CORE lock loss and the register-bus change, ended with
`Known misses: 1, other failures: 0` in 934 s wall (four jobs). The five bad
inputs of the summary failed as they must. Every case's comparison with the
model gave 23 passed, 0 failed, and both accounting identities held in every
case. The figures are given in the following table.

| Case               | Input (Mhit/s) | Output (Mhit/s) | Efficiency | Header spacing (us) | Latency (us) | DEADLINE | OUT_FULL | Result |
|--------------------|----------------|-----------------|------------|---------------------|--------------|----------|----------|--------|
| design_load_long   | 35.14          | 24.98           | 78.5 %     | 0.800 - 1.420       | 3.832        | 0        | 0        | pass   |
| output_capacity    | 32.19          | 30.26           | 80.7 %     | 0.680 - 1.440       | 4.936        | 209      | 0        | pass   |
| design_load_faults | 35.42          | 25.14           | 78.7 %     | 0.580 - 1.440       | 3.816        | 0        | 0        | pass   |
| burst_all_links    | 199.47         | 25.07           | 85.6 %     | 0.660 - 2.800       | 4.940        | 569      | 0        | listed miss |
| early_after_young  | 0              | 0               | 90.6 %     | 1.000 - 1.040       | 3.212        | 0        | 0        | pass   |

The latency is the largest from the corrected timestamp over every sent
hit. `burst_all_links` gave the figures of b505f87 exactly (RETIRE 1,309,
DEADLINE 569, SENT 282 of 851 merged). Its only failed check is the header
spacing at the onset of the burst, as the listed miss states.

## Drift rate

Every run in this record was made with the testbench serializer that applied
1,000 times the configured drift rate (drifting-links run record). The links of
`design_load_long`, `output_capacity` and `design_load_faults` therefore moved
at 1,000 ps/us in their +-100 ps triangle instead of 1 ps/us, and those of
`burst_all_links` and `early_after_young` at 250 ps/us within +-40 ps. The
full-length cases were not repeated at the true rates.

## At the release 2.0 commit

`make long` on a clean clone of 042a5e1 (the grade-7 timing fixes of the
control, framer and sorter RTL, and the serializer drift at its configured
rate), with `BUILD` set to an empty folder, took 553 s wall while two
place-and-route releases ran on the same host. Lines of its summary:

| Case               | Output (Mhit/s) | Input (Mhit/s) | Efficiency | Largest latency | Header spacing      | Model     | Result |
|--------------------|-----------------|----------------|------------|-----------------|---------------------|-----------|--------|
| design_load_long   | 24.98           | 35.14          | 78.5 %     | 3.832 us        | 0.800 to 1.420 us   | 24 pass   | pass   |
| output_capacity    | 30.26           | 32.19          | 80.7 %     | 4.936 us        | 0.680 to 1.440 us   | 24 pass   | pass   |
| design_load_faults | 25.14           | 35.42          | 78.7 %     | 3.816 us        | 0.580 to 1.440 us   | 24 pass   | pass   |
| burst_all_links    | 25.07           | 199.47         | 85.6 %     | 4.940 us        | 0.660 to 2.800 us   | 24 pass   | miss   |
| early_after_young  | 0               | 0              | 90.6 %     | 3.212 us        | 1.000 to 1.040 us   | 24 pass   | pass   |

The run ended with `Known misses: 1, other failures: 0`, the miss being the
first header spacing of `burst_all_links` as before. The rates and latencies
of the design-load and capacity cases equal those of release 1.0, so the
timing fixes changed no outcome at the stream. The bad-input self-tests of
the summary (an unparsed stream line, a missing stream, a cut record, a
missing final read) each failed as expected.

## At the release 2.1 commit

`make long` on a clean clone of 7af22f6 (LOST_FRAMES, the identification
registers and the grade-7 receive and sorter fixes), with `BUILD` set to an
empty folder, took about 2,600 s of wall time while eight place-and-route
runs and the other sign-off runs shared the host (load 23 to 38). Lines of
its summary:

| Case               | Output (Mhit/s) | Input (Mhit/s) | Efficiency | Largest latency | Header spacing      | Model     | Result |
|--------------------|-----------------|----------------|------------|-----------------|---------------------|-----------|--------|
| design_load_long   | 24.98           | 35.14          | 78.5 %     | 3.832 us        | 0.800 to 1.420 us   | 26 pass   | pass   |
| output_capacity    | 30.26           | 32.19          | 80.7 %     | 4.936 us        | 0.680 to 1.440 us   | 26 pass   | pass   |
| design_load_faults | 25.14           | 35.42          | 78.7 %     | 3.816 us        | 0.580 to 1.440 us   | 26 pass   | pass   |
| burst_all_links    | 25.07           | 199.47         | 85.6 %     | 4.940 us        | 0.660 to 2.800 us   | 26 pass   | miss   |
| early_after_young  | 0               | 0              | 90.6 %     | 3.212 us        | 1.000 to 1.040 us   | 26 pass   | pass   |

The run ended with `Known misses: 1, other failures: 0`, the listed miss
being the first header spacing of `burst_all_links`. Every rate, latency and
spacing equals that of release 2.0, so the sorter and receive changes moved
no hit at the stream. The model comparison has two more checks per case (26
against 24), from the checks added in this release; which two was not read
from the logs. The four bad-input self-tests of the summary failed as
expected.

## At the release 2.2 commit

`make long` on a clean clone of 358d8bd (the receive-side flags and the
sort-domain timing changes of release 2.2), with `BUILD` set to an empty
folder, took 571 s of wall time beside the two release runs. Its summary
equals that of 7af22f6 line for line once the commit, the simulation wall
times and the build paths are left out (compared with `diff`), so every
rate, latency, spacing and counter above holds at 358d8bd. The run ended
with `Known misses: 1, other failures: 0`, the listed miss again being the
first header spacing of `burst_all_links`.

## At the release 2.3 commit

`make long` on a clean clone of b6c9381 (the registered rx counter events
and the start-up sequencers' own power-up holds), with `BUILD` set to an
empty folder, took 481 s of wall time beside the two release runs and ended
with `Known misses: 1, other failures: 0`, the listed miss again being the
first header spacing of `burst_all_links`. Its summary equals that of the
first candidate 557dd63 once the commit, the simulation wall times and the
build paths are left out (compared with `diff`; the only other difference is
trailing space on the cut line of one bad-input message), and the rates,
latencies, header spacings and model comparison counts of 557dd63 equal those
of the release 2.1 table above, so every figure of that table holds at
b6c9381. The summary of
358d8bd was not kept, so the line-for-line comparison with release 2.2 was
not made.

## At the release 2.4 commit

`make long` on a clean clone of b1077c1, with `BUILD` set to an empty folder,
took 616 s of wall time beside the two release runs. The miss gate now names
one check of a case (`runs/long-gate.md`), and the run ended with
`Known misses: 1, other failures: 0`, the miss being
`burst_all_links/frame_header_spacing` (0.660 to 2.800 us against 0.512 to
1.536 us) while the other seven checks of that case passed: the model
comparison (26 of 26), frame periods, the deadline (4.940 us), final reads
and the three identities. Design load gave 35.14 Mhit/s in, 24.98 out,
78.5 % efficiency and 3.832 us largest latency, output capacity 30.26 Mhit/s,
the figures of release 2.3. The same run on the first candidate 286f2e7 gave
the same lines.
