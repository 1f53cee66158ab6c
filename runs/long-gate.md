# Long-case miss gate keyed by check

`make long` runs `tests/long/run.sh` under `scripts/expect_misses.py` with the
miss list `tests/misses/long_cases.txt`. Up to commit a1fd203 the list named
the miss by case alone (`burst_all_links`), and `run.sh` printed one line per
case, "FAIL burst_all_links: N failed checks", whatever checks had failed.
The gate matched that line on the case name, so a burst_all_links run that
also missed its 5 us deadline, an accounting identity or the model comparison
still came out as the one known miss, exit 0. The old gate on such an output
gave:

```
PASS design_load_long: 0 failed checks
FAIL burst_all_links: 3 failed checks (frame spacing, largest latency 7.4 us against 5.0 us, identity.tx)
MISS burst_all_links: frame 0 opens before the burst reaches the merge ...
Known misses: 1, other failures: 0
```

## Change

Every check of `tests/long/summarize.py` now has a short name, shown in a
Check column of the case table. A passing case ends with one line
("early_after_young: PASS, 0 failed of 8 checks"). A failing case ends with
one PASS or FAIL line per check, named case/check, and with a FAIL line of
the bare case name for an error that stops the summary (missing stream,
unparsed record line, simulation not finished). `run.sh` keeps the exit
status of each simulation and fails the case on any status other than 0 or
on a missing status. A missing summary is a FAIL of the bare case name, as
before.

`expect_misses.py` still matches the name of each PASS and FAIL line against
the list. A listed case/check also counts as passing when its whole case
passes, so that the fault reads "now passes" instead of "did not run". Lists
keyed by name alone behave as before. The long-case list now holds
`burst_all_links/frame_header_spacing`, with its reason unchanged.

The outcome of the gate for each kind of output is given in the following
table.

| Output of the long cases                                    | Before        | Now                    |
|-------------------------------------------------------------|---------------|------------------------|
| only frame_header_spacing of burst_all_links fails          | MISS, exit 0  | MISS, exit 0           |
| frame_header_spacing and deadline, identity.tx fail         | MISS, exit 0  | FAULT, exit 1          |
| frame_header_spacing fails, summary error or crash          | MISS, exit 0  | MISS and FAULT, exit 1 |
| old one-line case verdict, any checks                       | MISS, exit 0  | FAULT, exit 1          |
| spacing check passes, another check of the case fails      | MISS, exit 0  | FAULT, exit 1          |
| burst_all_links passes                                      | FAULT, exit 1 | FAULT, exit 1          |
| burst_all_links not run                                     | FAULT, exit 1 | FAULT, exit 1          |

## Self-tests

`tests/unit/flow/run.sh` gained seven cases on the list
`tests/cases/flow/misses/listed_check.txt`. All 145 cases pass:

```
PASS misses_check_still_fails (exit 0)
PASS misses_check_case_line (exit 1)
PASS misses_check_other_checks (exit 1)
PASS misses_check_case_error (exit 1)
PASS misses_check_now_passes (exit 1)
PASS misses_check_passes_alone (exit 1)
PASS misses_check_not_run (exit 1)
145 passed, 0 failed
```

misses_check_other_checks gives "FAULT unlisted failure
burst_all_links/deadline" and "FAULT unlisted failure
burst_all_links/identity.tx". misses_check_case_line is the output quoted
above and gives "FAULT unlisted failure burst_all_links". With the previous
`expect_misses.py` in place, only misses_check_now_passes failed, because it
printed "did not run". The other cases depend on the new list and output
format.

On the records of the run below, the summary was also run with the
burst_all_links deadline set to 4.0 us in a scratch copy of
`tests/long/targets.yaml`, and `run.sh --summary-only` with a simulation exit
status of 139 written over the real one. Both failed the gate:

```
FAULT unlisted failure burst_all_links/deadline
Known misses: 1, other failures: 1
FAULT unlisted failure burst_all_links
Known misses: 1, other failures: 1
```

## make long

`make long` at commit 3f8243f took 7 min 4 s and exited 0:

```
PASS burst_all_links/model_comparison: 26 passed, 0 failed; target 0 failed
FAIL burst_all_links/frame_header_spacing: 0.660 to 2.800 us, mean 1.2633 us; target 0.512 to 1.536 us
PASS burst_all_links/frame_periods: 7 frames; target one per period
PASS burst_all_links/deadline: 4.940 us (link 34 hit 2061); target <= 5.0 us
PASS burst_all_links/final_reads: 294 read; target every drop counter
PASS burst_all_links/identity.sort: HITS 2160 against sorter outcomes 2160 over links 0..35 (36 read); target equal
PASS burst_all_links/identity.tx: MERGED 851 against tx outcomes 851; target equal
PASS burst_all_links/identity.sent_recorded: SENT 282, 282 hits recorded, 0 may leave unseen; target equal
PASS early_after_young: 0 failed of 8 checks
PASS design_load_long: 0 failed of 11 checks
PASS output_capacity: 0 failed of 12 checks
PASS design_load_faults: 0 failed of 11 checks
MISS burst_all_links/frame_header_spacing: frame 0 opens before the burst reaches the merge ...
Known misses: 1, other failures: 0
```

The figures are those of the run at a1fd203 under the old gate, which also
exited 0 with the one miss. The four bad-input checks of `run.sh` still fail
their summaries.

## Not run

The common-unit gate (`tests/misses/common_unit.txt`) was run and passed, 0
misses and 0 faults. The four-state planted-fault gate
(`tests/misses/four_state_plants.txt`) and the CI checks were not run. Its list
is keyed by name alone, and that path is covered by the flow self-tests
misses_still_fails and misses_now_passes. `tests/misses/top_cases.txt` is
read by `tests/run_top.sh` itself, not by `expect_misses.py`, so it is not
affected.
