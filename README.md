# Front-End Readout Image

This repository holds the readout image for the tracker front-end boards on an
LFE5U-85F in the CABGA381 package. The image receives 36 LVDS sensor links at
400 Mb/s (28 pixel, 8 fiber), corrects pixel time walk, sorts every hit by
timestamp in block RAM and sends one time-ordered stream on three 500 Mb/s
LVDS lanes. Release 1.0 closes on speed grade 8 and release 2.0 on speed
grade 7. The function, formats and rules are in `doc/specification.rst`, the
ports, registers and contention outcomes in `doc/interface.rst`.

## Status

The figures below come from the commits that each row names. The RTL and
flow of the landed head are those of commit 9d938af, whose four-seed place
and route is recorded in `runs/pnr-speed8-9d938af.md`. Every row names the
record under `runs/` that holds its figures.

| Item | State | Evidence |
|------|-------|----------|
| Full-size RTL: 36 receivers with training, 8b/10b and error counters, hit decoders with time walk, four sorter lanes, sequencer and merge, both fiber cluster filters, time-over-threshold histograms, framer and three transmit lanes, run control, timestamp, SPI and register bus, real PLLs, edge clocks and I/O cells on the committed pins | built | `rtl/` |
| Fiber cluster filters | wired between lanes 1 and 3 and the merge; 248 filter checks and 612 sorter checks pass; top cases `fiber_clusters` (with the straddle of review finding DR-01), `fiber_filter_disabled`, `fiber_window_change` and `design_load` pass | `doc/fiber_filter.rst`, `runs/sorter-filters-ooc.md`, `runs/top-cases-filter-histograms-registers.md` |
| Time-over-threshold histograms | built: 1,152 saturating bins in 8 DP16KD, SNAPSHOT and CLEAR exact in one cycle, reads answered in 6 cycles; 49 unit checks pass, 10 planted faults caught; top cases `histograms` and `spi_domains` pass | `runs/histogram-tests.md`, `runs/histogram-ooc.md` |
| Pin and bank plan, LPF and its check against iodb.json | met, the check fails on 23 faulty LPFs | `doc/pin_bank_plan.rst`, `tests/cases/pins/` |
| Murphi models of the bucket protocol and the write pipeline (S4 hit write) | pass in 437 s on two threads at f8e0110, five broken variants fail | `runs/model-check.md` |
| Place and route, speed grade 8, commit 03e050f, static placer, four seeds without allow-fail | seeds 2, 3 and 4 meet every clock, seed 1 misses rx_clk_l (95.07 against 100 MHz); seed 2: ref_clk 154.70, rx_clk_l 101.46, rx_clk_r 125.87, sort_clk 87.68, tx_clk 144.47 MHz; no hold line; four bitstreams packed | `runs/pnr-speed8-03e050f.md` |
| Place and route, speed grade 8, commit 9d938af, analytic placer at density 0.75, four seeds without allow-fail | committed seed 2 and seed 4 meet every clock, so the release rule is met on this commit; seed 2: ref_clk 138.81, rx_clk_l 117.21, rx_clk_r 124.13, sort_clk 105.46, tx_clk 137.93 MHz; seed 1 misses tx_clk (124.24), seed 3 misses ref_clk (119.79); no hold line; four bitstreams packed | `runs/pnr-speed8-9d938af.md` |
| Utilization, commit 9d938af | 61,414 TRELLIS_COMB (73 %), 40,332 FF, 900 RAMW, 130 DP16KD (62 %), 3 PLL, no multiplier; synthesis 41,472 LUT4 and 5,176 CCU2C | `runs/pnr-speed8-9d938af.md` |
| Crossing check on routed delays | 1,357 endpoints on seeds 2 and 4 of 9d938af and on seeds 2 and 3 of 03e050f, none unclassified; on 9d938af worst Gray bus skew 1.23 of 8.00 ns, held data 2.07 of 16.00 ns | `runs/pnr-speed8-9d938af.md`, `runs/pnr-speed8-03e050f.md` |
| Top-level testbench at 36 links against the reference model | 29 short cases; 28 pass and `first_cycle_core` is a listed miss (clean-clone CI run of 9d938af) | `tests/cases/top/`, `tests/misses/top_cases.txt` |
| Register map coverage by the top cases | 456 of 456 requirements, every register read and every writable one written | `scripts/check_register_coverage.py` |
| Access in the first cycle after each domain's reset | rx_l and rx_r pass (`first_cycle_rx_l`, `first_cycle_rx_r`), sort and tx listed miss (`first_cycle_core`, see known issues) | `runs/first-cycle-after-reset.md` |
| Full-length runs (`make long`) | design load 35.1 Mhit/s in, 25.0 out, efficiency 78.5 % against 75 %, largest latency 3.83 us, only filter drops, both accounting identities hold; output capacity 30.26 Mhit/s sustained; a dead and an erroring link keep every frame period; `early_after_young` passes; `burst_all_links` is a listed miss | `runs/long-runs.md`, `runs/framer-overload.md` |
| Line coverage of `rtl/` | 99.3 % (2,422 of 2,438 lines) at c6a2dff, before the filters and histograms were wired in; 70 lines excluded with reasons | `runs/coverage.md`, `runs/coverage-report.md` |
| Smoke test on the synthesized netlist | passes at c6a2dff: all 36 links, 22 checks, with a DP16KD model of the project's own | `runs/netlist-smoke.md` |
| Four-state Icarus run | fails: Icarus 13 aborts on the fiber filter's partner window, after seven other constructs were rewritten; a rewritten copy of c6a2dff showed no unknown output after reset | `runs/four-state.md` |
| CI time (`make test`) | 881 s wall, 7,289 s CPU, 23 checks pass, on a clean clone of 9d938af at a load of 5 to 18 | `runs/ci-time.md` |
| Release 1.0 checks (floorplan, release rule at the release commit, coverage, netlist and four-state runs at the release commit, speed grade 7) | open | known issues |

Out-of-context timing of each unit, a third above its clock, is given in the
following table.

| Unit | Target (MHz) | Fmax per seed (MHz) | Record |
|------|--------------|---------------------|--------|
| receive_side, one link | 133 | 189.0 / 187.1 / 182.5 / 183.9 | `runs/receive-ooc.md` (commit 710ad7c) |
| receive_side, 18 links | 133 | 145.2 / 153.5 / 133.2 / 152.5 | `runs/receive-ooc.md` (commit b89b5d6) |
| sorter_lane | 111 | 145.1 / 162.0 / 152.6 / 144.0 | `runs/sorter-filters-ooc.md` (commit f71ff97) |
| sorter, with both filters and the histograms | 111 | 113.8 / 116.1 / 116.7 / 117.5 | `runs/sorter-filters-ooc.md` (commit f71ff97) |
| tot_histogram | 111 | 124.5 / 123.9 / 126.5 / 125.5 | `runs/histogram-ooc.md` (commit 467fad3) |
| fiber_filter | 111 | 174.5 / 164.8 / 172.8 / 150.5 | `runs/fiber-filter-ooc.md` (before the registered busy pair) |
| transmit | 166 | 186.6 / 192.1 / 180.1 / 185.4 | `runs/framer-overload.md` (commit 9d9ca85) |
| control | 166 | 191.8 / 181.9 (seeds 1 and 2) | `runs/crossings-held-answers.md` |

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the checks of `tests/ci_checks.txt`, one per core with synthesis and
the top-level cases first, and ends with `Checks: N passed, N failed`: the pin
check and its faulty inputs, lint, the model's unit tests, every unit
testbench, the short top-level cases against the reference model, the
register-map coverage check, the flow scripts' self-tests, whole-design
synthesis (`synth_ecp5 -nowidelut`), `nextpnr-ecp5 --pack-only` with the
cell-count check, and the planted faults of `tests/mutations/table.csv`, each
of which a named check must catch. Other targets are given in the following
table.

| Target | Action |
|--------|--------|
| `make model` | rumur runs of the Murphi models and their broken variants (outside CI, about 8 minutes on two threads) |
| `make synth`, `make pack` | synthesis and packing, rerun only when their inputs' content changes |
| `make pnr SEED=n SPEED=8` | place and route of one seed with `--placer static` |
| `make release` | synthesis, four seeds side by side, the timing and crossing checks and the bitstream, from a clean checkout (committed seed 2) |
| `make long` | full-length Verilator runs: design load, output capacity, faulty links, `burst_all_links`, `early_after_young` |
| `make coverage` | line coverage of `rtl/` from the unit testbenches and the short top cases |
| `make netlist-smoke` | the smoke case on the synthesized netlist |
| `make four-state` | a short whole-image case in Icarus, checking for unknown outputs after reset |
| `tests/run_top.sh <case>` | one top-level case: stimulus, Verilator run, comparison |

The tools are Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus Verilog 13, Python 3.11 with PyYAML, and rumur from
Debian. `build/` may be a link to a cache folder. Nothing under it is
committed.

## Documents

| Document | Content |
|----------|---------|
| `doc/specification.rst` | function, formats, clocks, resets, sorter constants, budgets, register map |
| `doc/interface.rst` | ports, external timing budgets, contention outcomes, unit boundaries |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/pin_bank_plan.rst` | banks, pins, standards |
| `doc/clock_reset_plan.rst` | PLLs, edge clocks, resets, every clock crossing with its class and bound |
| `doc/fiber_filter.rst` | the fiber cluster filter |
| `doc/sorter_models.rst` | the Murphi models and what they leave out |
| `doc/common_blocks.rst` | shared blocks: FIFO, 8b/10b, synchronizers |
| `model/README.rst` | reference model, scenario format, top-level comparison |

## Known issues

1. Release 1.0 has not been made. On commit 9d938af, with the analytic placer
   at density 0.75, the committed seed 2 and seed 4 meet every clock with 5 %
   or more of margin, but seed 1 misses tx_clk at 124.24 MHz and seed 3
   ref_clk at 119.79 MHz, both on routes between the register targets and
   the bus master or framer (`runs/pnr-speed8-9d938af.md`). That run was made
   from a clean clone with `make synth` and `make pnr-seeds`, not yet as
   `make release` at a release commit. The static placer on 03e050f met
   three of four seeds with only 0.5 to 1.5 % margin on rx_clk_l and sort_clk
   (`runs/pnr-speed8-03e050f.md`). No floorplan has been written.
2. `burst_all_links` (every link at its line limit) is a listed miss. The
   merge takes one hit per cycle for the four lanes together, and hits read
   before age A then wait in the lane streams and filters without an age
   limit, so merged hits reach 7.5 us of age. 74 of 1,136 merged hits are
   sent and frame headers come 1.1 to 3.3 us apart. Every hit is still sent
   or counted. Dropping stale hits at each lane's stream head in parallel
   would fix it (`tests/misses/long_cases.txt`, `runs/long-runs.md`).
3. `first_cycle_core` is a listed miss. A PLL_CORE lock loss stops tx_clk with
   the output DDR cells, so the hit on the line at the drop is split by about
   1.2 us of dead line and the frame gets no trailer. The register accesses
   of the case all behave as the contention table allows. A register access
   cannot reach rx_l, rx_r, sort or tx in the first cycle after a soft reset
   ends (the next SPI access follows 1.29 us later), so the first-cycle cases
   use PLL lock losses, which run under Verilator only.
4. The image is above its size estimate: 41,472 LUT4 and 5,176 CCU2C after
   synthesis of 9d938af against 48,280 LUTs, 130 block RAMs against 128. The receive
   path takes 994 LUT sites per link against 830, the histograms 2,435 LUT
   sites of the 2,500 that the register bus and monitoring unit has, and the
   sorter's counter bank 2,094 that the estimate does not list.
5. The whole sorter meets 111 MHz out of context with 0.23 to 0.49 ns to
   spare. The histogram value-memory update is its next limit.
6. A hit at S3 in the cycle before a sort reset or a new epoch is counted in
   its histogram but not in WRITES (review finding RV-06), and a SNAPSHOT that
   follows another within about 13 rx_clk cycles is taken up to 120 ns late
   by the receive sides (RV-07).
7. `make four-state` fails. Icarus 13 aborts while elaborating the fiber
   filter's partner window (a packed struct member of an unpacked array read
   in a loop), after seven other constructs were rewritten. On a rewritten
   copy of c6a2dff, without the filter, no output was unknown after reset.
8. Coverage (99.3 %) and the netlist smoke test were measured at c6a2dff,
   before the filters, histograms and later pipelining, and have not been
   rerun. Verilator does not count functions that end in `return`, and their
   lines are excluded with reasons (`scripts/coverage_exclusions.txt`). The
   Yosys ECP5 library has no behaviour for DP16KD, so the netlist run uses
   `tests/netlist/DP16KD.sv`.
9. A FIFO discard that follows another within 9 Tw + 12 Tr may take up to
   10 Tw + 8 Tr (196 ns input, 184 ns output FIFO) to free its space. The
   image discards each FIFO once per sort reset.
10. After a RESET, a hit stamped before the zero still enters the new run
    when the old count stood within 2.25 us after a multiple of 2^15 ticks,
    because its 15-bit timestamp cannot be told from a new one.
11. The run-control latency counts from the IDDRX1F output. The cell's
    internal latency from the pin is taken from the behavioural model.
12. nextpnr-ecp5 checks hold only inside one clock net, and its term for
    related clocks has the wrong sign (`runs/nextpnr-hold-check.md`). Paths
    between clocks are bounded by the crossing check. Synchronizers are found
    by their `sync_` names, and the held-data bound assumes data launches no
    later than its tag.
13. The link training sweep over 103 bit phases (`tests/unit/link_training/`,
    about 25 minutes) runs outside CI.
14. The Murphi pipeline model reads the count word at the pass and leaves out
    the bucket queue and its one-cycle push, the frontier's stepping and read
    expiry at A. The registered busy bound of the filters (frontier of two
    cycles before) was not model-checked. Each model takes about 190 s on two
    threads of a loaded host against the 300 s limit.
15. The ref_clk reset case passes with 5 ns of margin: the first SPI frame
    taken starts 171 ns after SPI_CS_N rises, and the model allows frames to
    be ignored up to 176 ns.
16. CI took 881 s on a clean clone at a low load and 18 to 23 minutes at a
    load of 35 to 45. Synthesis with packing (about 750 s of one core) and
    the top-level cases are its two longest chains.
17. Speed grade 7 and release 2.0 have not been started. The first full place
    and route (`runs/pnr-first-speed8.md`) was built from a working tree
    between two commits and cannot be rebuilt exactly.
