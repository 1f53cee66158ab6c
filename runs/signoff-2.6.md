# Sign-off runs of release 2.6, commit 6f71009

Two chains ran on clean clones of 6f71009 beside both release runs, each
`make` target with `BUILD` set to an empty folder (coverage by its real path).
The same chains ran on the first candidate 42486f1, and their results are
given beside.

| Target | Result at 6f71009 | Wall | Result at 42486f1 |
|--------|-------------------|------|-------------------|
| `make coverage` | 99.7 % of `rtl/` lines (3,140 of 3,149), 98.0 % from the top cases alone, status 0 | 2,401 s | 99.7 % (3,142 of 3,151), status 0 |
| `make model` | bucket and pipeline models pass, six broken variants fail as expected, status 0 | 137 s | the same |
| `make long` | "Known misses: 1, other failures: 0" (`burst_all_links` frame header spacing), status 0 | 981 s | the same |
| `make top-plants` | 1 of 2 caught, `framer_mode_power_up_only` the listed miss, status 0 | 144 s | the same |
| `make unit-size UNIT_BASE=042a5e1 UNIT_LINES=recorded UNIT_DOC=doc/unit_size_2.6.rst` | every unit within 10 %; link receiver +9.5 %, read sequencer and merge +6.5 %, run control and timestamp +6.0 % | 254 s | **link receiver +10.3 %, over**, status 2 |
| `make four-state` | 4 of 4 cases, none unknown, model comparison passed | 2,038 s | the same |
| `make netlist-smoke` | 27 of 27, and fails against another BUILD_ID | 1,391 s | the same |
| `make four-state-plants` | "Known misses: 2, other failures: 0" (the two `framer_mode_power_up_only` plants) | 1,079 s | the same |

The unit size of the link receiver is 42,612 LUT-equivalents at 6f71009,
against 42,648 at 254b9d2 and 42,900 at 42486f1 (base 38,903). The parser's
share in the kept-hierarchy synthesis is 2,844 LUT4 (79 per link), 2,880 at
254b9d2 and 3,132 at 42486f1. `doc/unit_size_2.6.rst` is the run of 6f71009.

`make test` passed 28 of 28 on the working tree of 6f71009 (1,634 s beside
both release runs) and on a clean clone of 42486f1 (938 s). The common-block
planted run was not repeated, because no common block changed.
