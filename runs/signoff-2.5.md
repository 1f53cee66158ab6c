# Sign-off runs of release 2.5, commit 254b9d2

Two chains ran on clean clones of 254b9d2 beside both release runs, each
`make` target with `BUILD` set to an empty folder (coverage by its real path).

| Target | Result | Wall |
|--------|--------|------|
| `make coverage` | 99.7 % of `rtl/` lines (3,119 of 3,128), 98.0 % from the top cases alone, status 0 | 2,776 s |
| `make model` | bucket and pipeline models pass, broken variants fail as expected, status 0 | 128 s |
| `make long` | "Known misses: 1, other failures: 0" (`burst_all_links` frame header spacing), status 0 | 912 s |
| `make top-plants` | 1 of 2 caught, `framer_mode_power_up_only` the listed miss, status 0 | 138 s |
| `make unit-size UNIT_BASE=042a5e1 UNIT_LINES=recorded UNIT_DOC=doc/unit_size_2.5.rst` | every unit within 10 %; link receiver +9.6 %, read sequencer and merge +6.5 %, run control and timestamp +6.0 % | 314 s |
| `make four-state` | 4 of 4 cases, none unknown, model comparison passed | 2,147 s |
| `make netlist-smoke` | 27 of 27, and fails against another BUILD_ID | 1,556 s |
| `make four-state-plants` | "Known misses: 2, other failures: 0" (the two `framer_mode_power_up_only` plants) | 1,163 s |

`tests/unit/common/run.sh --planted --record` on the working tree of
254b9d2's common blocks: 60 passed, 2 failed, the FIFO miss `fifo_zero_2` and
its coverage line, both recorded before in `runs/common-blocks-tests.md`; the
sync group covers every one of its 139 checks, with the new plants
`reset_sync_copy_release` and `reset_sync_copy_merged` caught.
