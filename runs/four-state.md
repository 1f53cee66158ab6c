# Four-state run of the whole image

`make four-state` builds the image, the primitive models of `sim/prims` and the
top-level testbench with Icarus Verilog 13 (`-g2012 -DSYNTHESIS`), adds a
monitor module and plays the cases of `FOUR_STATE_CASES` side by side,
`FOUR_STATE_JOBS` (4) at a time. The default cases are `reset_rx_l`,
`reset_rx_r`, `reset_sort` and `reset_tx`, each of which sets and clears the
soft reset of its domain in mid-traffic and reads a register in the first
SPI frame that the model allows after the release. The monitor takes its
port list from the header of `readout_top`, so every output is watched. These
are the three output lanes `out_tx[2:0]` and `spi_miso`. The image has no
MISO enable, because `spi_miso` is driven low while SPI_CS_N is high, and no
status or LED output.

Each port is judged from the end of the power-up reset of the domain that
drives it (`spi_miso` from `rst_ref`, about 8.2 us, and `out_tx` from
`rst_tx`, about 13.6 us). From then on the monitor samples it on every
`ref_clk` edge and on every change, through every later soft reset, and
counts the samples that hold X or Z. Every SPI frame is judged on the MISO
bits that the master takes at the rising SCK edges. The monitor also logs
each edge of the five domain resets, so the run reports the samples and SPI
frames judged after every release up to the next reset. The first SPI frame
starts at 12 us, after `rst_ref` is released, so no frame is left unjudged.

The run of a case fails when Icarus or vvp is missing, when Icarus cannot
build the image, when the case does not reach its end (testbench line
`readout_tb: done`), when the run limit is reached, when a port is never
armed or never sampled, when any sample or SPI bit is unknown, when no SPI
frame is judged after a soft reset release, when the monitor sees fewer soft
resets than the case holds, or when the comparison with the reference model
fails. The comparison decides the data, with the full final register reads
of each case (no reads were cut, because every case reaches its end in
Icarus). Each case ends with one line that starts with `PASS four-state` or
`FAIL four-state`, and the run with a summary and its wall time.
`SYNTHESIS` drops the assertion blocks, which the Verilator runs check and
one of which (`sorter.sv`, group view against occupancy) Icarus cannot
elaborate.

## 1. Constructs rewritten for Icarus

Seven sites were rewritten earlier (commit bc09548 and before): the member
assignment pattern of the filter window, the conditional clock port of
`readout_top`, the event map of `counter_bank.sv` and `sorter.sv`, two enum
conditionals, and the occupancy select of `read_sequencer.sv`. Icarus 13 then
stopped at three further sites, which are given in the following table. It
reports the abort first and the other errors only once the abort is gone.

| Site | Construct | Icarus 13 message | Rewrite |
|------|-----------|-------------------|---------|
| `sort/fiber_filter.sv` 195 to 216 | member select and member write of `entry[i]`, an unpacked array of packed structs | `elab_expr.cc:2677: failed assertion`, then `the type of the variable doesn't match the context type` on the writes | one packed array per field (`entry_even_pair`, `entry_odd_pair`, `entry_tick`, `entry_age`) |
| `sort/tot_histogram.sv` 255, 256, 262, 284, 286 | `clear_rows[bank][row]`, a packed two-dimensional array with two variable indices | `Array index expressions must be constant here` | one flat vector, bank b at bits b x 16 + row |
| `sort/counter_bank.sv` 389 | conditional of two cast enum constants | `This assignment requires an explicit cast` | one cast around the conditional |

Every rewrite keeps the logic. At ede41c3 `make lint` passes, the fiber filter
testbench passes 248 of 248 checks on both modules (`tests/unit/fiber_filter/run.sh`,
also in the coverage run), and
the filter fault `same-channel-only` follows its rewritten line in
`tests/unit/fiber_filter/faults.py` and is still caught by 58 checks.

## 2. Result

`make four-state` was run from a clean clone of commit ede41c3, whose RTL and
scripts are those of the branch head, with `BUILD` in the cache folder. It
passed:

    make four-state BUILD=<cache>/fs-build

    case bucket_one_link: vvp exit 0, 2595 s
        four-state: every domain reset released at 13675000 ps
        four-state summary: ports out_tx spi_miso, armed 1 at 13675000 ps, 84483 samples, 0 unknown
        comparison with the model: 22 passed, 0 failed
    PASS four-state: bucket_one_link, 84483 samples of out_tx spi_miso after reset, none unknown

The case ends at 233.65 us with 7 hits and 212 frames decoded and no decoder
error. The 2,595 s were taken on one core shared with synthesis and place
and route, which is about 0.09 us of simulated time per second.

After main was merged (commit 30e20d3, with the lane merge, framer and
histogram changes of main), Icarus still built the image and `make
four-state` passed again from a clean clone in 1,003 s with the same 84,483
samples, none unknown, and the model comparison at 23 passed, 0 failed.

An earlier run on commit 53e4d48, whose filter window used unpacked per-field
arrays, gave the same samples and the same comparison in 1,366 s.

The following table gives the outcome of each run.

| Run | Commit | Result |
|-----|--------|--------|
| `make four-state` | ede41c3 | PASS, 84,483 samples after reset, none unknown, model comparison 22 passed |
| `make four-state` | 30e20d3 (main merged) | PASS, 84,483 samples after reset, none unknown, model comparison 23 passed |
| `make four-state` | 53e4d48 | PASS, 84,483 samples after reset, none unknown, model comparison 22 passed |
| `run.py bucket_one_link --plant miso_unknown_in_header --limit-us 40` | ede41c3 with the fault | FAIL, 6,598 of 10,116 samples unknown |
| `run.py bucket_one_link --plant disparity_no_reset --limit-us 40` | ede41c3 with the fault | FAIL, 3,390 of 3,390 samples unknown |

## 3. Planted faults

Two faults were planted by `tests/four_state/run.py` in a copy of `rtl/`
at first. Section 7 gives their results with the present monitor. Both
runs were cut at 40 us to save time, so the run limit is among the reasons
for failure, and the count of unknown values is the reason that the fault
adds. The first, `miso_unknown_in_header`, drives `spi_miso` to X in the
command and address bits of every SPI frame. The testbench starts a register
read every 5.24 us from 13 us on, and the frame that is under way when the
resets end is caught in the first cycle:

    python3 tests/four_state/run.py bucket_one_link --plant miso_unknown_in_header --limit-us 40

    four-state: every domain reset released at 13675000 ps
    four-state: 13675000 ps spi_miso = x (output change)
    four-state summary: ports out_tx spi_miso, armed 1 at 13675000 ps, 10116 samples, 6598 unknown
    FAIL four-state: the run did not reach the end of the case, the run limit was reached,
         6598 unknown output values after reset

The second, `disparity_no_reset`, removes the reset of the running disparity
of `encoder_8b10b`, so the output lanes are unknown from reset on:

    python3 tests/four_state/run.py bucket_one_link --plant disparity_no_reset --limit-us 40

    four-state: every domain reset released at 13675000 ps
    four-state: 13683000 ps out_tx = xxx (ref_clk sample)
    four-state summary: ports out_tx spi_miso, armed 1 at 13675000 ps, 3390 samples, 3390 unknown
    FAIL four-state: the run did not reach the end of the case, the run limit was reached,
         3390 unknown output values after reset

## 4. Fiber filter out of context

The filter window rewrite was synthesized and placed out of context with the
options of `scripts/fiber_filter_ooc.sh` (module A, `synth_ecp5 -nowidelut`,
`--out-of-context --placer static --freq 111`), next to the filter of commit
e82bfcc. The figures are given in the following table.

| Filter                     | LUT4 | CCU2C | FF  | TRELLIS_COMB | Fmax seeds 1 to 4 (MHz)       |
|----------------------------|------|-------|-----|--------------|-------------------------------|
| e82bfcc, array of structs  | 993  | 58    | 937 | 1275         | 173.1 / 174.2 / 173.6 / 174.1 |
| ede41c3, packed per field  | 987  | 58    | 937 | 1269         | 173.2 / 162.6 / 168.2 / 169.4 |

The worst path of e82bfcc seed 2 runs from the insert flag through the bucket
step compare into `s0_step`, and that of ede41c3 seed 2 from the insert flag
through the judgement and the read-ahead pop into the flag FIFO's clock
enable, 4.67 of 6.15 ns in routing. Neither passes through the window
compare. Two other forms were synthesized only: unpacked per-field arrays
gave 1,004 LUT4 (1,286 TRELLIS_COMB, 173.0 / 157.0 MHz on seeds 1 and 2), and
the struct array read through a local copy and written as whole words gave
1,006 LUT4. The placement of ede41c3 seed 1 is in
`runs/four-state-fiber-filter-ooc.png`.

## 5. Release commit

The register-bus change added a table of read addresses to
`rtl/transmit/transmit.sv` as an array parameter, which Icarus 13 rejects in
both its unpacked and packed forms (`sorry: unpacked array parameters are
not supported yet`, then the same for packed). The run failed at its build
step on 297e0f6 and on 1c7a2f0. Commit 21e5a76 decodes the counters from
their consecutive addresses instead, and `make four-state` on a clean clone
of 21e5a76 gave the lines below (779 s of simulation).

    four-state summary: ports out_tx spi_miso, armed 1 at 13675000 ps, 84483 samples, 0 unknown
    comparison with the model: 23 passed, 0 failed
    PASS four-state: bucket_one_link, 84483 samples of out_tx spi_miso after reset, none unknown

The build failure on 297e0f6 printed "0 error lines at 0 sites", because
Icarus words such stops as "sorry". The run now counts those lines too.

## 6. Soft reset of each domain

Sections 2 to 5 played `bucket_one_link` only, which has no soft reset after
the zero, and judged nothing before every domain reset had ended. The run now
plays the four domain reset cases of the top-level set, judges each port from
its own domain's power-up release and compares every case with the model.

`make four-state` was run twice with `BUILD` in the cache folder, on a host
at a load of 10 to 19. The first run, on a09de6d with four jobs, passed every
case in 1,511 s of wall time, but its verdict printed the soft reset
assertions as releases. The second, on d1d1a82 (whose run script and RTL are
those of the branch head) with two jobs because four other Icarus runs
were planned next to it, passed every case again in 2,615 s and gave the
same samples, frames and comparisons. Its lines for `reset_sort` follow.

    make four-state BUILD=<cache>/final FOUR_STATE_JOBS=2

    case reset_sort: 1504 s
        rst_rx_l asserted at -171.12 us
        rst_rx_r asserted at -171.12 us
        rst_rx_l released at -165.87 us, then 93336 samples and 31 SPI frames judged up to the next reset, 0 and 0 unknown
        rst_rx_r released at -165.87 us, then 93336 samples and 31 SPI frames judged up to the next reset, 0 and 0 unknown
        rst_sort asserted at 14.95 us
        rst_sort released at 25.77 us, then 363510 samples and 133 SPI frames judged up to the next reset, 0 and 0 unknown
        armed: out_tx at 13643000 ps, spi_miso at 8219000 ps
        482746 samples, 0 unknown; 174 SPI frames judged, 0 with unknown bits, 0 started before arming
        comparison with the model: 23 passed, 0 failed
    PASS four-state reset_sort: 482746 samples and 174 SPI frames after reset, none unknown, model comparison passed
    four-state: 4 cases, 4 passed, 0 failed, 2615 s wall with 2 jobs
    PASS four-state: 4 cases

The releases before the zero are those of the retraining in the testbench
setup. The results of the four cases are given in the following table. Times
of the soft reset are in us after the zero edge, and the samples and frames
after the release count to the end of the case.

| Case | Soft reset set, released (us) | Samples after power-up | Samples after the soft release | SPI frames judged (after the release) | Unknown | Model comparison | Simulation, 4 / 2 jobs (s) |
|------------|---------------|-----------|-----------|-----------|---|---------------------|---------------|
| reset_rx_l | 14.95, 31.16  | 319,739   | 248,090   | 111 (88)  | 0 | 23 passed, 0 failed | 1,014 / 1,144 |
| reset_rx_r | 9.55, 20.36   | 314,577   | 251,737   | 107 (87)  | 0 | 23 passed, 0 failed | 987 / 1,106   |
| reset_sort | 14.95, 25.77  | 482,746   | 363,510   | 174 (133) | 0 | 23 passed, 0 failed | 1,507 / 1,504 |
| reset_tx   | 9.55, 20.36   | 292,107   | 213,732   | 102 (76)  | 0 | 23 passed, 0 failed | 875 / 961     |
| Total      |               | 1,409,169 | 1,077,069 | 494 (384) | 0 |                     | wall 1,511 / 2,615 |

Every case reached its end, so the final register reads were not cut, and
the accounting identities were checked on them. The write that clears each
soft reset is a 48-bit frame that ends before its status byte. The model
leaves its status unchecked, but its MISO bits are judged like every other
frame. `reset_tx` saw one decoder error, a frame without trailer at
20.94 us, 0.58 us after the tx release, and the model excuses decoder errors
up to 3 us after a tx reset. The HITS and FIFO_DISCARD counters of
links without traffic are not read and are taken as zero (8 to 22 links per
case).

The ref_clk soft reset case was run on its own with the same script on
d1d1a82 (`tests/four_state/run.py reset_ref`, one job, 1,079 s). It pulses the ref_clk
soft reset 17 times between 43.90 and 299.04 us and starts the next SPI frame
one ref_clk cycle later on each turn. It passed with 327,513 samples and 120
SPI frames judged, none unknown, two or three frames after each pulse and 49
after the last, and the model comparison at 23 passed, 0 failed. It is not in
the default list of `make four-state`, which would otherwise take a fifth
run of about 18 minutes after the first four.

## 7. Planted faults of the self-test

`make four-state-plants` runs every planted fault of `tests/four_state/run.py`
on its own copy of `rtl/` and requires the check named with it to catch it:
`unknown` for an X or Z output sample or SPI bit, `model` for a failed
comparison with the model, on a case that reaches its end. A fault that is
not caught fails the target unless it is listed in
`tests/misses/four_state_plants.txt` with its reason. The faults and their
results are given in the following table.

| Fault | Edit in the copy of `rtl/` | Case, run limit | Result | Caught by |
|-------|----------------------------|-----------------|--------|-----------|
| `disparity_no_reset` | running disparity of `encoder_8b10b` left out of its reset | `bucket_one_link`, 40 us | 3,378 of 7,369 samples unknown, `out_tx` X from 13.67 us | unknown |
| `miso_unknown_in_header` | `spi_miso` driven X in the command and address bits | `bucket_one_link`, 40 us | 2,358 of 14,095 samples unknown, 5 of 5 SPI frames with unknown bits | unknown |
| `target_tag_no_reset` | `taken_tag` and `finished_tag` of every `bus_target` left out of the power-up reset | `reset_sort`, 40 us | 33 of 14,083 samples unknown, 3 of 5 SPI frames with unknown bits from 27.46 us | unknown |
| `framer_mode_no_reset` | framer `mode` left out of its reset | `reset_tx`, whole case (1,020 s) | no unknown sample or bit, 0 hits and 0 frames decoded, comparison 19 passed, 4 failed (`frames.present`, `hits.required`, `registers.counters`, `identity.tx`: MERGED 209 against tx outcomes 0) | model |
| `framer_mode_power_up_only` | framer `mode` cleared by power-up only, not by the tx reset | `reset_tx`, whole case (1,019 s) | no unknown sample or bit, comparison 23 passed, 0 failed | not caught, listed miss |

`make four-state-plants` took 1,022 s of wall time (four jobs, same host
load) and ended with the lines below.

    PASS plant.disparity_no_reset: caught by the unknown check
    PASS plant.framer_mode_no_reset: caught by the model check
    FAIL plant.framer_mode_power_up_only: not caught by the model check
    PASS plant.miso_unknown_in_header: caught by the unknown check
    PASS plant.target_tag_no_reset: caught by the unknown check
    four-state self-test: 4 of 5 planted faults caught
    MISS plant.framer_mode_power_up_only: reset_tx passes with the framer mode cleared by power-up only ...
    Known misses: 1, other failures: 0

The runs cut at 40 us also fail on the run limit and on the incomplete
record. The count of unknown values is the reason that the fault adds.

The framer mode without a reset shows the weakness of the X check in Icarus.
The mode is X from power-up, and Icarus takes the false branch of an `if`
on X and the default branch of a `case`, so the framer takes no word from
the output FIFO, sends idle symbols and leaves `out_tx` known. The tx
outcome counters read 0, OUT_FULL reads 80 and no frame leaves, which the
model comparison finds. A fault
of this kind in a path that the model does not observe would pass.

The framer mode cleared by power-up alone is not caught. It stays in RUN
through the tx reset while the reset holds the frame state at NO_FRAME, so
the framer pops the output FIFO during the reset and counts each hit in
FLUSH as a drop outside a frame, which is the count that DRAIN gives after
the release. What the fault removes is the 16 idle slots before the first
header after the release, and neither the output decoder nor the model
checks that gap. This explanation comes from reading `output_framer.sv` and
was not traced in a waveform.

## 8. Not checked

- Internal signals. Only the output ports and the SPI frames are watched. A
  missing reset whose X stops at an `if` or `case` is found only when the
  model sees its effect, as with `framer_mode_no_reset`.
- Cases other than the four domain resets and `reset_ref`, among them
  `bucket_one_link`, which the earlier sections ran with the earlier monitor.
  PLL lock losses cannot be played in Icarus, which has no `bind`.
- The check that an SPI frame is judged after every soft reset release and
  the check that the monitor sees every soft reset of the case were seen to
  fail only on runs cut short, never on one that reached its end. The first
  failed on `reset_tx` cut at 166 us, 0.43 us after the tx release and before
  the next frame ends (`run.py reset_tx --limit-us 166`, "no SPI frame judged
  after the release of rst_tx at 20.36 us"). The second failed on the runs
  cut at 40 us, before the reset.

## At the release 2.0 commit

`make four-state` on a clean clone of 042a5e1 with `BUILD` set to an empty
folder ran the four soft-reset cases side by side in Icarus (four jobs) and
passed in 1,796 s of wall time:

    PASS four-state reset_rx_l: 319761 samples and 111 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_rx_r: 314567 samples and 107 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_sort: 482736 samples and 174 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_tx: 292105 samples and 102 SPI frames after reset, none unknown, model comparison passed

That is 1,409,169 samples of `out_tx` and `spi_miso` and 494 SPI frames,
none unknown, with the model comparison at 24 of 24 checks in each case.

`make four-state-plants` on the same clone of 042a5e1 took 931 s and ended
with `Known misses: 1, other failures: 0`: disparity_no_reset,
miso_unknown_in_header and target_tag_no_reset were caught by the unknown
check, framer_mode_no_reset by the model check, and
framer_mode_power_up_only was not caught (the listed miss of known issue 7).

## After release 2.0

The decoder now counts the idle slots after every tx release, and the model
check `output.release_gap` fails a header after fewer than 16. The fault
`framer_mode_power_up_only` still passes `reset_tx`, whose next start marker
reaches the framer late enough that the faulty framer sends 20 idle slots. On
the new case `reset_tx_gap`, whose release comes 130 ns before a start
marker, the same edits (`framer_mode_power_up_only_gap`) are caught with 12
idle slots in Icarus (transmit checks run record).

## At the release 2.1 commit

`make four-state` on a clean clone of 7af22f6 stopped before simulating:
`FAIL four-state: Icarus cannot build the image`. Icarus 13 takes no
variable part-select of a struct member (`s3_word.counts[k*COUNT_WIDTH +:
COUNT_WIDTH]` in `sorter_lane.sv`, three lines) and no assignment pattern of
a packed struct (`'{total: ..., counts: ...}`), both added by the sorter's
grade-7 count word in 27dbd39. Yosys and Verilator take both. So the
four-state run did not pass on the release commit itself.

Commits 87252b7 and 7fbe281 rewrite those four lines for Icarus (a
concatenation, and the counts taken through a plain vector first) and change
nothing else. `sorter_lane` alone then synthesizes to 2,510 cells against
2,512 at 7af22f6, so the two are not shown to be the same netlist. On a
clean clone of 7fbe281, with four jobs on a host at a load of 12 to 38:

    PASS four-state reset_rx_l: 319761 samples and 111 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_rx_r: 314567 samples and 107 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_sort: 482736 samples and 174 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_tx: 292105 samples and 102 SPI frames after reset, none unknown, model comparison passed

That is 1,409,169 samples and 494 SPI frames, none unknown, the same counts
as at 042a5e1. `make four-state-plants` on the same clone took about 29
minutes and ended with `Known misses: 1, other failures: 0`: 5 of 6 planted
faults caught (disparity_no_reset, miso_unknown_in_header and
target_tag_no_reset by the unknown check, framer_mode_no_reset and
framer_mode_power_up_only_gap by the model check), and
framer_mode_power_up_only on `reset_tx` not caught, the listed miss of known
issue 7.

## At the release 2.2 commit

Icarus builds the release commit again. `make four-state` on a clean clone of
358d8bd, with four jobs beside the two release runs, passed in 1,911 s:

    PASS four-state reset_rx_l: 319761 samples and 111 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_rx_r: 314567 samples and 107 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_sort: 482736 samples and 174 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_tx: 292105 samples and 102 SPI frames after reset, none unknown, model comparison passed

The counts are those of 7fbe281 and 042a5e1. `make four-state-plants` on the
same clone took 931 s and ended with `Known misses: 1, other failures: 0`,
with the same five faults caught and framer_mode_power_up_only on `reset_tx`
the listed miss of known issue 7. A first start of both runs stopped when the
host's disk filled, and they were run again from empty folders.

## At the release 2.3 commit

`make four-state` on a clean clone of b6c9381, with four jobs beside the two
release runs, passed in 1,363 s:

    PASS four-state reset_rx_l: 319761 samples and 111 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_rx_r: 314567 samples and 107 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_sort: 482736 samples and 174 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_tx: 292105 samples and 102 SPI frames after reset, none unknown, model comparison passed

The counts are those of 358d8bd. `make four-state-plants` on the same clone
took 842 s and ended with `Known misses: 1, other failures: 0`, with the same
five faults caught and framer_mode_power_up_only on `reset_tx` the listed
miss of known issue 7.

## At the release 2.4 commit

`make four-state` on a clean clone of b1077c1, with four jobs beside the two
release runs, passed in 1,880 s:

    PASS four-state reset_rx_l: 319761 samples and 111 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_rx_r: 314567 samples and 107 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_sort: 482709 samples and 174 SPI frames after reset, none unknown, model comparison passed
    PASS four-state reset_tx: 292109 samples and 102 SPI frames after reset, none unknown, model comparison passed

The first candidate 286f2e7 did not build in Icarus, which refused the enum
ternaries of the new sort-event and framer-mode masks ("This assignment
requires an explicit cast"). b1077c1 writes them as `if` statements.

`make four-state-plants` on the same clone (1,151 s) caught four of the six
faults and missed both framer_mode_power_up_only cases. The framer now reads
its mode through the tx reset, so a mode register cleared by power-up alone
steps to DRAIN while the reset holds, leaves it at the release one cycle
ahead of the design, and the 16 idle slots still come. On `reset_tx_gap`,
where release 2.3 caught the fault with 12 idle slots, the model comparison
now passes. Both cases are listed misses in
`tests/misses/four_state_plants.txt` from the next commit on, and no
replacement fault was drawn.
