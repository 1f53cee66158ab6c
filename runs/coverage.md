# Line coverage

`make coverage` copies the checkout into `build/coverage/tree` and runs every
unit testbench of `tests/ci_checks.txt` (`tests/unit/*/run.sh`) and the 29
short top-level cases (`tests/run_top.sh --list ci`) there. A wrapper placed
first on the path adds `--coverage-line` to every Verilator build and gives
each simulation its own data file. The data are merged with
`verilator_coverage` and counted per file of `rtl/` (`scripts/coverage.py`).
The target fails when the total is below 90 %, when a file with procedural
code has no coverage point, or when a run built testbenches but wrote no
data. The generated report is `runs/coverage-report.md`.

## 1. Run

The run was made from a clean clone of commit ede41c3, which holds both fiber
filters, the histograms and the later pipelining, with

    make coverage BUILD=<cache>/cov-build COVERAGE_JOBS=2

(Verilator 5.046) on two cores shared with other work. It took about 5,100 s,
2,665 s for the unit testbenches and 2,456 s for the top cases. Every run
exited 0. The top list ended with `28 passed, 0 failed` and `1 expected
failures` (first_cycle_core, whose coverage data are counted). The report was
merged again with `--report-only` after two exclusions were added
(section 3), and the script ended with `coverage: PASS`.

The totals are given in the following table.

| Data | Commit | Lines covered | Of | % |
|------|--------|---------------|----|---|
| unit testbenches and top cases | 21e5a76 (release) | 2,750 | 2,764 | 99.5 |
| top cases alone | 21e5a76 (release) | 2,699 | 2,764 | 97.6 |
| unit testbenches and top cases | ede41c3 | 2,676 | 2,690 | 99.5 |
| the same, before the two histogram exclusions | ede41c3 | 2,676 | 2,699 | 99.1 |
| top cases alone | ede41c3 | 2,625 | 2,690 | 97.6 |
| unit testbenches and top cases | c6a2dff | 2,422 | 2,438 | 99.3 |

Every file is at or above 90 % with all data merged, and every file but
`pulse_sync.sv` is at or above 90 % from the top cases alone. The lowest are
`merge_node.sv` (93.3 %), `link_receiver.sv` (97.0 %) and `bus_master.sv`
(98.5 %). `pulse_sync.sv` is not instantiated in `readout_top` and is covered
by its unit testbench only.

Verilator places line points in procedural blocks only. Instances,
continuous assignments and package functions have none, so `control.sv`,
`domain_reset.sv`, `link_input.sv`, `lane_output.sv` and the two packages have
no line points and are listed as such. `readout_top.sv` now has two.

## 2. Lines never reached

The following table lists the 14 lines that no test reaches and the
behaviour behind each.

| File and lines | Behaviour not tested |
|----------------|----------------------|
| `sort/merge_node.sv` 102, 103 | take and pop in the same cycle with both output buffer entries full |
| `sort/fiber_filter.sv` 504, 505 | the same case in the filter's output buffer (move and pop with two items held) |
| `receive/link_receiver.sv` 366 to 370 | search limit reached while approaching a boundary, which restarts training from tap 0 |
| `receive/link_receiver.sv` 438 | `default` of the training state machine (no reachable state) |
| `control/bus_master.sv` 259, 260 (292, 293 at 21e5a76) | `default` of the bus master state machine (no reachable state) |
| `receive/frame_parser.sv` 107 | K28.0 while a frame is open and its header is not yet complete |
| `sort/read_sequencer.sv` 176 | frontier age saturated at 255 (input far ahead of the read frontier) |

The RC_ERRORS and RC_RESETS snapshot reads of `global_registers.sv` and the
undecoded sorter register write, which the c6a2dff run missed, are now
reached by the unit cases added for them. No test was added in this run.

The two output-buffer cases need either a test that stalls the consumer
while the producer keeps offering, or a proof that a full buffer never
takes. The two `default` branches are unreachable for a complete state
encoding.

## 3. Exclusions

Verilator 5.046 does not count a function whose branches end in `return`.
A small test with a four-item case function, called on every cycle from
`always_comb`, showed 0 on every item, and the same function with
assignments to its name was counted. The lines of eleven functions are left
out for this reason or because the function runs at elaboration only
(`scripts/coverage_exclusions.txt`). Two functions of `tot_histogram.sv`,
`lane_of` and `local_of`, were added at ede41c3. Both run on every bin read,
and their nine lines showed 0 although the histogram testbench reads every
bin of links 0 to 35 and compares each value. Each table function
that is left out is checked entry by entry by its unit testbench, as the
list states.

## 4. Failing on bad input

The script was run once on incomplete data, only the hit decoder testbench
and no top cases:

    python3 scripts/coverage.py --build <dir> --only hit-decoder-unit --skip-top
    FAIL rtl/sort/sorter.sv has procedural blocks but no coverage points, so no test built it
    ...
    coverage: FAIL              (28 failures, exit 1)

and once with a bar of 99 % on the full data:

    python3 scripts/coverage.py --report-only --minimum 99
    FAIL total line coverage 98.8 % is below 99 %

Both runs were made at c6a2dff, the second before the exclusions of
counter_bank next_sweep and receive_side fiber_links were added. On the data
of ede41c3 a bar of 99.6 % fails in the same way:

    python3 scripts/coverage.py --report-only --minimum 99.6 --report <tmp>
    FAIL total line coverage 99.5 % is below 99.6 %
    coverage: FAIL

The bar was printed rounded to a whole percent before (`below 100 %`), and
is now printed as given.

## 5. Not checked

- The RTL of commit 30e20d3, which merges changes of the lane merge, sorter,
  histograms, framer and transmit path into ede41c3. Coverage was not rerun
  there, but `make coverage` (four jobs) on a clean clone of the release
  commit 21e5a76, which holds those changes and the register-bus change,
  ended with `coverage: PASS` in 2,265 s wall and found the same 14 lines
  unreached, with the bus master's `default` branch moved to lines 292 and 293.
  `runs/coverage-report.md` is that run's report.
- Branch, toggle and expression coverage were not measured.
- The link training sweep (`tests/unit/link_training`, about 25 minutes) and
  the long top cases are outside CI and were not part of the run.
- Icarus runs in the unit scripts (control reset, I/O, testbench parts) add
  no data.

## At the release 2.0 commit

`make coverage COVERAGE_JOBS=3` on a clean clone of 042a5e1 with `BUILD` set
to an empty folder took 1,469 s of wall time, on a host that also ran both
place-and-route releases and other sign-off runs, and ended with
`coverage: PASS`. It ran the unit testbenches and the 32 short top cases of
the CI list, the drifting-link cases and `burst_one_lane` among them. The
generated `runs/coverage-report.md` is that run's report.

| Data | Commit | Lines covered | Of | % |
|------|--------|---------------|----|---|
| unit testbenches and top cases | 042a5e1 (release 2.0) | 2,900 | 2,914 | 99.5 |
| top cases alone | 042a5e1 (release 2.0) | 2,852 | 2,914 | 97.9 |

Every file is at or above 90 %, the lowest being `merge_node.sv` at 93.3 %.
The 14 lines never reached are the same branches as at 21e5a76 (section 2 of
the report), at the line numbers of the changed RTL. The 150 lines more than
at 21e5a76 come from the grade-7 timing fixes.

## At the release 2.1 commit

`make coverage` on a clean clone of 7af22f6 with `BUILD` set to an empty
folder, run as `scripts/coverage.py --jobs 3 --timeout-scale 4` (the script
of 5b6ae54, whose only change is that option), ended with `coverage: PASS`
after about 1,900 s of wall time. A first run at the CI time-outs stopped
when the receive-side unit test passed its 900 s under coverage at a host
load of 38, which is why the option was added. The run covered the unit
testbenches and the 34 short top cases of the CI list. The generated
`runs/coverage-report.md` is that run's report.

| Data | Commit | Lines covered | Of | % |
|------|--------|---------------|----|---|
| unit testbenches and top cases | 7af22f6 (release 2.1) | 3,033 | 3,044 | 99.6 |
| top cases alone | 7af22f6 (release 2.1) | 2,980 | 3,044 | 97.9 |

Every file is at or above 90 %, the lowest being `merge_node.sv` at 93.3 %,
then `link_receiver.sv` at 97.0 %. The eleven lines never reached are listed at the end of the report:
`merge_node.sv` 113-114, `link_receiver.sv` 366-370 and 438,
`bus_master.sv` 306-307 and `read_sequencer.sv` 210.

## At the release 2.2 commit

`make coverage COVERAGE_JOBS=3 COVERAGE_TIMEOUT_SCALE=4` on a clean clone of
358d8bd with `BUILD` set to an empty folder ended with `coverage: PASS` after
1,925 s of wall time beside the two release runs. A first start of the same
run stopped when the host's disk filled, and it was run again from an empty
folder. The generated `runs/coverage-report.md` is now that run's report.

| Data | Commit | Lines covered | Of | % |
|------|--------|---------------|----|---|
| unit testbenches and top cases | 358d8bd (release 2.2) | 3,074 | 3,083 | 99.7 |
| top cases alone | 358d8bd (release 2.2) | 3,021 | 3,083 | 98.0 |

Every file is at or above 90 %, the lowest being `link_receiver.sv` at
97.0 %. The merge node's buffer of release 2.2 loads an entry every cycle, so
its two unreached lines of release 2.1 are gone. The nine lines never reached
are `link_receiver.sv` 366-370 and 438, `bus_master.sv` 306-307 and
`read_sequencer.sv` 269, the same code as at 7af22f6 in the receiver and bus
master, and in the sequencer the saturated frontier age, which moved from line
210 with the frontier rework.

## At the release 2.3 commit

`make coverage COVERAGE_JOBS=3 COVERAGE_TIMEOUT_SCALE=4` on a clean clone of
b6c9381 with `BUILD` set to an empty folder ended with `coverage: PASS` after
1,506 s of wall time beside the two release runs. The generated
`runs/coverage-report.md` is now that run's report.

| Data | Commit | Lines covered | Of | % |
|------|--------|---------------|----|---|
| unit testbenches and top cases | b6c9381 (release 2.3) | 3,089 | 3,098 | 99.7 |
| top cases alone | b6c9381 (release 2.3) | 3,036 | 3,098 | 98.0 |

The 15 new lines (the registered events and lost-frames inputs of the
receive side, the start-up sequencers' power-up counters) are all reached.
Every file is at or above 90 %, the lowest being `link_receiver.sv` at
97.0 %, and the nine lines never reached are those of 358d8bd
(`link_receiver.sv` 366-370 and 438, `bus_master.sv` 306-307,
`read_sequencer.sv` 269). The first candidate 557dd63 gave 3,083 of 3,092 in
the same way.

## At the release 2.4 commit

`make coverage BUILD=<empty folder>` on a clean clone of b1077c1 ended with
`coverage: PASS` after 1,651 s of wall time beside the two release runs. The
generated `runs/coverage-report.md` is now that run's report.

| Data | Commit | Lines covered | Of | % |
|------|--------|---------------|----|---|
| unit testbenches and top cases | b1077c1 (release 2.4) | 3,106 | 3,115 | 99.7 |
| top cases alone | b1077c1 (release 2.4) | 3,053 | 3,115 | 98.0 |

The 17 new lines (the soft-reset synchronizer, the epoch flag of run control
and the reset terms of the framer, sorter, receive side and bus targets) are
all reached. Every file is at or above 90 %, the lowest being
`link_receiver.sv` at 97.0 %, and the nine lines never reached are those of
b6c9381.

A first run of the same target with `BUILD` left as the checkout's `build`
link failed with "rtl/common/pulse_sync.sv has procedural blocks but no
coverage points". The unit runs recorded their sources under the link's
target path while the report looked them up under the link, and
`pulse_sync.sv`, which only a unit testbench instantiates, was found under
neither. With `BUILD` given as the real folder every path agrees. The script
was not changed.
