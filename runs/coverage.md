# Line coverage

`make coverage` copies the checkout into `build/coverage/tree` and runs every
unit testbench of `tests/ci_checks.txt` (`tests/unit/*/run.sh`) and the 20
short top-level cases (`tests/run_top.sh --list ci`) there. A wrapper placed
first on the path adds `--coverage-line` to every Verilator build and gives
each simulation its own data file. The data are merged with
`verilator_coverage` and counted per file of `rtl/` (`scripts/coverage.py`).
The target fails when the total is below 90 %, when a file with procedural
code has no coverage point, or when a run built testbenches but wrote no
data. The generated report is `runs/coverage-report.md`.

## 1. Run

The run was made on the RTL, testbenches and tests of commit c6a2dff with
`make coverage COVERAGE_JOBS=3` (Verilator 5.046). It took 6,789 s on the
shared machine, 1,923 s for the unit testbenches and 4,866 s for the top
cases. The report was merged again with `--report-only` after the exclusion
list was settled (section 3). Every run exited 0. The top list ended with
`17 passed, 0 failed` and `3 expected failures` (design_load, fiber_clusters,
spi_domains, whose coverage data are counted).

The totals are given in the following table.

| Data | Lines covered | Of | % |
|------|---------------|----|---|
| unit testbenches and top cases | 2,422 | 2,438 | 99.3 |
| top cases alone | 2,129 | 2,438 | 87.3 |

Every file is at or above 90 % with all data merged. The lowest are
`merge_node.sv` (93.3 %), `link_receiver.sv` (97.4 %) and
`global_registers.sv` (97.8 %). The top cases alone leave `fiber_filter.sv`
and `pulse_sync.sv` at 0 %, because neither is instantiated in `readout_top`
yet, and `transmit.sv` at 74.1 %.

Verilator places line points in procedural blocks only. Instances,
continuous assignments and package functions have none, so `readout_top.sv`,
`control.sv`, `domain_reset.sv`, `link_input.sv`, `lane_output.sv` and the
two packages have no line points and are listed as such.

## 2. Lines never reached

The following table lists the 16 lines that no test reaches and the
behaviour behind each.

| File and lines | Behaviour not tested |
|----------------|----------------------|
| `sort/merge_node.sv` 102, 103 | take and pop in the same cycle with both output buffer entries full |
| `sort/fiber_filter.sv` 497, 498 | the same case in the filter's output buffer (move and pop with two items held) |
| `receive/link_receiver.sv` 356 to 359 | search limit reached while approaching a boundary, which restarts training from tap 0 |
| `receive/link_receiver.sv` 427 | `default` of the training state machine (no reachable state) |
| `control/bus_master.sv` 225, 226 | `default` of the bus master state machine (no reachable state) |
| `control/global_registers.sv` 200, 201 | reads of the RC_ERRORS and RC_RESETS snapshot registers |
| `receive/frame_parser.sv` 107 | K28.0 while a frame is open and its header is not yet complete |
| `sort/sorter.sv` 386 | write to an undecoded sorter register offset |
| `sort/read_sequencer.sv` 182 | frontier age saturated at 255 (input far ahead of the read frontier) |

Two unit cases were added after the run. tb_control now reads the RC_ERRORS
and RC_RESETS snapshot copies (0x31, 0x32), and tb_sorter writes to the
read-only STATUS offset (0x3803) and checks that the write is not answered
and changes nothing. Each was seen to fail once on a bad copy. With the 0x31
decode line removed, tb_control reports `FAIL RC_ERRORS snapshot copy: read
0x0031 = 0x00000000 status 0x88`, and the planted fault
`undecoded-write-answered` of `tests/unit/sorter/faults.py` is caught by
`FAIL register-write-undecoded answered 1`.

A partial run at commit 9f523d3 with the new wrapper
(`scripts/coverage.py --only control-unit sorter-unit --skip-top`) reached
every line of `global_registers.sv` (91 of 91) and `sorter.sv` (79 of 79).
In that run the coverage build of tb_control failed once with
`'__Vfork_1__sync' was not declared`, a Verilator 5.046 fault with line
coverage and split functions, and the wrapper's second build without
function splitting passed. The committed report predates these cases, so
its total (2,422 of 2,438) does not count the three lines yet.

The two output-buffer cases need either a test that stalls the consumer
while the producer keeps offering, or a proof that a full buffer never
takes. The two `default` branches are unreachable for a complete state
encoding.

## 3. Exclusions

Verilator 5.046 does not count a function whose branches end in `return`.
A small test with a four-item case function, called on every cycle from
`always_comb`, showed 0 on every item, and the same function with
assignments to its name was counted. The lines of nine functions are left
out for this reason or because the function runs at elaboration only
(`scripts/coverage_exclusions.txt`, 70 lines in all). Each table function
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

The second run was made before the last two exclusions (counter_bank
next_sweep and receive_side fiber_links) were added.

## 5. Not checked

- Branch, toggle and expression coverage were not measured.
- The link training sweep (`tests/unit/link_training`, about 25 minutes) and
  the long top cases are outside CI and were not part of the run.
- Icarus runs in the unit scripts (control reset, I/O, testbench parts) add
  no data.
