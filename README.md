# Front-End Readout Image

This repository holds the readout image for the tracker front-end boards on an
LFE5U-85F in the CABGA381 package. The image receives 36 LVDS sensor links at
400 Mb/s (28 pixel, 8 fiber), corrects pixel time walk, sorts every hit by
timestamp in block RAM and sends one time-ordered stream on three 500 Mb/s
LVDS lanes. Release 1.0 closes on speed grade 8 and release 2.0 on speed
grade 7. The function, formats and rules are in `doc/specification.rst`, the
ports, registers and contention outcomes in `doc/interface.rst`.

## Status

Release 1.0 is commit 21e5a76. Its RTL, constraints and flow were placed and
routed by `make release` from a clean checkout (`runs/release-1.0-speed8.md`),
and the sign-off runs below were made on clean clones of the same commit.
Later commits change documents and run records only. Every row names the
record under `runs/` that holds its figures.

The sign-off targets of release 1.0 are given in the following table.

| Target | Measured at 21e5a76 | Result | Record |
|--------|---------------------|--------|--------|
| Every clock on the committed seed 2 and on one of three others, no allow-fail | seeds 1, 2 and 3 meet every clock, seed 4 misses ref_clk at 117.51 MHz; committed seed 2: ref_clk 139.47, rx_clk_l 120.92, rx_clk_r 128.14, sort_clk 93.40, tx_clk 146.33 MHz; the three passing seeds keep 11 % or more of margin on every clock | met (3 of 4) | `runs/release-1.0-speed8.md` |
| Hold | no hold line on any of the four seeds; nextpnr checks hold inside one clock net only, and paths between clocks are bounded by the crossing check | met as far as checked (known issue 12) | `runs/release-1.0-speed8.md`, `runs/nextpnr-hold-check.md` |
| Every clock crossing listed, synchronized and bounded on routed delays | 1,359 endpoints on each of the four seeds, none unsynchronized; worst Gray bus skew 1.94 of 8.00 ns, worst held data 2.12 of 16.00 ns | met | `runs/release-1.0-speed8.md`, `doc/clock_reset_plan.rst` |
| Bitstream packs | ecppack packed all four seeds | met | `runs/release-1.0-speed8.md` |
| Every port has its pin and I/O standard | pin check against iodb.json passes, 23 faulty LPFs fail | met | `doc/pin_bank_plan.rst`, `tests/cases/pins/` |
| Timing budget of each external interface, assumed figures marked | links, output lanes, reference clock, run control, SPI | met | `doc/interface.rst` section 6 |
| Line coverage of `rtl/` at least 90 % | 99.5 % (2,750 of 2,764 lines), 97.6 % from the top cases alone, every file at or above 90 % | met | `runs/coverage.md`, `runs/coverage-report.md` |
| Smoke test on the synthesized netlist | 23 checks pass at all 36 links | met | `runs/netlist-smoke.md` |
| Four-state Icarus run, no unknown control output after reset | 84,483 samples of `out_tx` and `spi_miso`, none unknown | met | `runs/four-state.md` |
| Full-length rates (`make long`) | design load 35.14 Mhit/s in, 24.98 out, efficiency 78.5 % against 75 %, largest latency 3.83 us; output capacity 30.26 Mhit/s sustained; dead and erroring links keep every frame period | met, with `burst_all_links` a listed miss on one header spacing (known issue 1) | `runs/long-runs.md` |
| Murphi models | bucket and pipeline models pass in 146 s, six broken variants fail | met | `runs/model-check.md` |
| Speed grade 7 (release 2.0) | first run of the release netlist: seeds 1, 3 and 4 meet every clock with 0.3 to 3.2 % of least margin, seed 2 stopped unrouted | open | `runs/pnr-speed7-21e5a76.md`, known issue 18 |

The other items are given in the following table.

| Item | State | Evidence |
|------|-------|----------|
| Full-size RTL: 36 receivers with training, 8b/10b and error counters, hit decoders with time walk, four sorter lanes, sequencer and merge with stale-head drop, both fiber cluster filters, time-over-threshold histograms, framer and three transmit lanes, run control, timestamp, SPI and register bus, real PLLs, edge clocks and I/O cells on the committed pins | built | `rtl/` |
| Utilization at 21e5a76 | 64,632 TRELLIS_COMB (77 %), 40,528 FF, 900 RAMW, 130 DP16KD (62 %), 3 PLL, no multiplier; synthesis 43,130 LUT4 and 5,650 CCU2C | `runs/release-1.0-speed8.md` |
| Floorplan | lane RAM and control regions, on by default; on e82bfcc all four seeds met every clock with it against two of four without | `doc/floorplan.rst`, `runs/floorplan-e82bfcc.md` |
| Register-bus routes | the per-channel issue flops and the registered answers removed the ref_clk and tx_clk misses of seeds 1 and 3 of 9d938af | `runs/bus-paths.md` |
| Top-level testbench at 36 links against the reference model | 30 short cases, all pass, no listed miss (clean-clone `make test`, see CI time) | `tests/cases/top/`, `tests/misses/top_cases.txt` |
| Register map coverage by the top cases | 456 of 456 requirements, every register read and every writable one written | `scripts/check_register_coverage.py` |
| Access in the first cycle after each domain's reset | rx_l, rx_r, sort and tx pass (`first_cycle_rx_l`, `first_cycle_rx_r`, `first_cycle_core`); a PLL_CORE lock loss cuts the word on the line and the cut hits are counted in FLUSH of tx (`core_lock_loss_split`) | `runs/first-cycle-after-reset.md`, `runs/bus-paths.md` |
| Design review | every finding names its case or run; RV-06 and RV-07 fixed | `doc/design_review.rst` |
| CI time (`make test`) | 788 s wall, 7,493 s CPU, 23 checks pass, on a clean clone of d47b9a0 (the release RTL) with an empty HOME at a load of 2 to 13 | `runs/ci-time.md` |

Every figure of the first table is rebuilt from a clean checkout of 21e5a76
with `make release` (about 70 minutes on four cores), `make long` (about 16
minutes with four jobs), `make coverage COVERAGE_JOBS=4` (about 38 minutes),
`make netlist-smoke` (about 30 minutes), `make four-state` (about 13
minutes), `make model` and `make pins`, each with `BUILD` set to an empty
folder.

Out-of-context timing of each unit, a third above its clock, is given in the
following table.

| Unit | Target (MHz) | Fmax per seed (MHz) | Record |
|------|--------------|---------------------|--------|
| receive_side, one link | 133 | 189.0 / 187.1 / 182.5 / 183.9 | `runs/receive-ooc.md` (commit 710ad7c) |
| receive_side, 18 links | 133 | 145.2 / 153.5 / 133.2 / 152.5 | `runs/receive-ooc.md` (commit b89b5d6, before the snapshot accumulate) |
| sorter_lane | 111 | 145.1 / 162.0 / 152.6 / 144.0 | `runs/sorter-filters-ooc.md` (commit f71ff97) |
| sorter, with both filters and the histograms | 111 | 114.6 / 114.2 / 111.5 / 113.8 | `runs/sorter-filters-ooc.md` (commit b505f87) |
| tot_histogram | 111 | 124.5 / 123.9 / 126.5 / 125.5 | `runs/histogram-ooc.md` (commit 467fad3) |
| fiber_filter | 111 | 173.2 / 162.6 / 168.2 / 169.4 | `runs/four-state.md` (commit ede41c3) |
| transmit | 166 | 187.1 / 186.3 / 183.8 / 168.8 | `runs/first-cycle-after-reset.md` (commit f3772ef, before the registered read decode) |
| control | 166 | 191.8 / 181.9 (seeds 1 and 2) | `runs/crossings-held-answers.md` (before the register-bus change) |
| control, speed grade 7 | 166 | 193.8 / 192.2 / 193.5 / 189.1 | `runs/control-ooc-speed7.md` (commit 89c6ced; release 1.0 RTL 171.5 / 161.7 / 172.1 / 190.1) |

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
| `make model` | rumur runs of the Murphi models and their broken variants (outside CI, 146 s at 21e5a76) |
| `make synth`, `make pack` | synthesis and packing, rerun only when their inputs' content changes |
| `make pnr SEED=n SPEED=8` | place and route of one seed with the analytic placer and the floorplan (`FLOORPLAN=0` leaves the floorplan out) |
| `make pnr-seeds` | seeds 1 to 4 side by side and the timing check over all four |
| `make release` | from a clean checkout: synthesis, four seeds side by side, the timing check (committed seed 2 and at least one other), the crossing check and a bitstream for every seed |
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
| `doc/floorplan.rst` | device grid, placement of the units, the regions given to the placer |
| `doc/clock_reset_plan.rst` | PLLs, edge clocks, resets, every clock crossing with its class and bound |
| `doc/fiber_filter.rst` | the fiber cluster filter |
| `doc/sorter_models.rst` | the Murphi models and what they leave out |
| `doc/common_blocks.rst` | shared blocks: FIFO, 8b/10b, synchronizers |
| `model/README.rst` | reference model, scenario format, top-level comparison |

## Known issues

1. `burst_all_links` (every link at its line limit) is a listed miss on the
   spacing of the first frame header of the burst. Each merge input drops a
   head of bucket age A or more in parallel with the merge (specification
   9.5), so the stream follows time, 282 of 851 merged hits are sent, every
   hit is sent or counted and headers come 0.66 to 1.36 us apart from the
   second frame of the burst on. The first header under the burst follows
   the idle one by 2.80 us against the 1.536 us of `tests/long/targets.yaml`,
   because the header lag rises once from 3.2 us to the framer's deadline
   (specification 9.8). Reads are kept until age A, so that rise is at least
   0.99 us. Meeting the target would take a fixed header lag at low load
   (about 1 us more latency for every hit) or sending fewer hits than can
   leave in time, and neither was made (`runs/long-runs.md`,
   `runs/merge-stale-heads.md`).
2. Seed 4 of the release misses ref_clk at 117.51 MHz. The SPI slave's
   `access_write` enable logic was placed 35 rows from its flip-flops, next
   to the bus master that it also feeds (`runs/release-1.0-speed8.md`).
   Seeds 1 to 3 meet every clock, so the release rule holds. The SPI slave
   now decides its capture enables one cycle ahead into flip-flops, and seed
   4 of commit 89c6ced meets ref_clk at 152.11 MHz at grade 8, with the
   power-up hold as its next ref_clk path (`runs/control-ooc-speed7.md`).
   Only that seed was routed.
3. The image is above its size estimate: 43,130 LUT4 and 5,650 CCU2C after
   synthesis of 21e5a76 against 48,280 LUTs, and 130 block RAMs against 128
   (review finding RV-09). The receive path takes about 1,000 LUT sites per
   link against 830, the histograms about 2,400 of the 2,500 that the register
   bus and monitoring unit has, and the sorter's counter bank about 2,100
   that the estimate does not list. The receive sides' snapshot accumulate,
   which takes a second SNAPSHOT at once (RV-07), added about 1,600 LUT4.
4. The whole sorter meets 111 MHz out of context on four of four seeds at
   b505f87, seed 3 with 0.04 ns to spare on the histogram value-memory
   update, which is its next limit.
5. A register access cannot reach rx_l, rx_r, sort or tx in the first cycle
   after a soft reset ends (the next SPI access follows 1.29 us later), so
   the first-cycle cases use PLL lock losses, which run under Verilator only.
   A hit whose last bits the output cells already hold when PLL_CORE loses
   lock is counted in SENT although the stop cuts it. The cases never hit
   that 12 ns window, because ref_clk and tx_clk keep one phase in the
   behavioural models. Lock losses are not simulated on the netlist.
6. The floorplan assigns cells to regions by name prefix. Yosys names cells
   after nets, so a few cells of one unit are constrained with another
   (flops are checked against their source file). The receive-half regions
   cost the committed seed 4 to 7 % on three clocks on e82bfcc and are applied
   only when named in `FLOORPLAN_REGIONS`.
7. The four-state run watches the output ports (`out_tx` and `spi_miso`, the
   image has no other control output) in `bucket_one_link` only, which has
   no soft reset in mid-run, and SPI frames that start before the domain
   resets end are not judged.
8. Fourteen lines of `rtl/` are never reached (`runs/coverage.md`): the
   output buffers of `merge_node` and `fiber_filter` taking and popping with
   both entries full, a training search limit met near a boundary, a K28.0
   inside an incomplete header, the saturated frontier age and two `default`
   branches. Verilator does not count functions that end in `return`, and
   their lines are excluded with reasons (`scripts/coverage_exclusions.txt`).
   The Yosys ECP5 library has no behaviour for DP16KD, so the netlist run
   uses `tests/netlist/DP16KD.sv`.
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
    between clocks are bounded by the crossing check on routed delays.
    Synchronizers are found by their `sync_` names, and the held-data bound
    assumes data launches no later than its tag.
13. The link training sweep over 103 bit phases (`tests/unit/link_training/`,
    about 25 minutes) runs outside CI.
14. The Murphi pipeline model reads the count word at the pass and leaves out
    the bucket queue and its one-cycle push, the frontier's stepping, read
    expiry at A and the stale-head drop at the merge inputs. The registered
    busy bound of the filters (frontier of two cycles before) was not
    model-checked.
15. The ref_clk reset case passes with 5 ns of margin: the first SPI frame
    taken starts 171 ns after SPI_CS_N rises, and the model allows frames to
    be ignored up to 176 ns.
16. The fiber filter's window is held in packed per-field arrays, which
    Icarus needs. Out of context it places 3 to 7 % slower on three of four
    seeds (162.6 to 169.4 MHz against 173.6 to 174.2) with 6 fewer LUT sites.
17. The model's unit tests take about 520 s of one core at a load of 35
    (CI guard 1,200 s).
18. Release 2.0 at speed grade 7 is not made. A first run of the release
    netlist at speed grade 7 (`runs/pnr-speed7-21e5a76.md`) met every clock
    on seeds 1, 3 and 4 with as little as 0.3 % of margin on tx_clk (seed 1)
    and 1 % on ref_clk (seed 4), and seed 2 was stopped unrouted. The first
    full place and route (`runs/pnr-first-speed8.md`) was built from a
    working tree between two commits and cannot be rebuilt exactly.
