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
Later commits change documents, run records and the four-state run script
only. Every row names the record under `runs/` that holds its figures.

The sign-off targets of release 1.0 are given in the following table.

| Target | Measured at 21e5a76 | Result | Record |
|--------|---------------------|--------|--------|
| Every clock on the committed seed 2 and on one of three others, no allow-fail | seeds 1, 2 and 3 meet every clock, seed 4 misses ref_clk at 117.51 MHz; committed seed 2: ref_clk 139.47, rx_clk_l 120.92, rx_clk_r 128.14, sort_clk 93.40, tx_clk 146.33 MHz; the three passing seeds keep 11 % or more of margin on every clock | met (3 of 4) | `runs/release-1.0-speed8.md` |
| Hold | no hold line on any of the four seeds; nextpnr checks hold inside one clock net only, and paths between clocks are bounded by the crossing check | met as far as checked (known issue 12) | `runs/release-1.0-speed8.md`, `runs/nextpnr-hold-check.md` |
| Every clock crossing listed, synchronized and bounded on routed delays | 1,359 endpoints on each of the four seeds, none unsynchronized; worst Gray bus skew 1.94 of 8.00 ns, worst held data 2.12 of 16.00 ns | met | `runs/release-1.0-speed8.md`, `doc/clock_reset_plan.rst` |
| Bitstream packs | ecppack packed all four seeds | met | `runs/release-1.0-speed8.md` |
| Every port has its pin and I/O standard | pin check against iodb.json passes, 23 faulty LPFs fail | met | `doc/pin_bank_plan.rst`, `tests/cases/pins/` |
| Timing budget of each external interface, assumed figures marked | links, output lanes, reference clock, run control, SPI, at grades 8 and 7 with the I/O cell figures of the Trellis timing model; least margins SPI 1.63 / 1.24 ns, links 384 / 365 ps per side | met | `doc/interface.rst` section 6, `runs/iologic-timing-probe.md` |
| Line coverage of `rtl/` at least 90 % | 99.5 % (2,750 of 2,764 lines), 97.6 % from the top cases alone, every file at or above 90 % | met | `runs/coverage.md`, `runs/coverage-report.md` |
| Smoke test on the synthesized netlist | 23 checks pass at all 36 links | met | `runs/netlist-smoke.md` |
| Four-state Icarus run, no unknown control output after reset | 84,483 samples of `out_tx` and `spi_miso` in `bucket_one_link`, none unknown; with the same RTL, the soft reset of each domain in mid-traffic (`reset_rx_l`, `reset_rx_r`, `reset_sort`, `reset_tx`): 1,409,169 samples and 494 SPI frames, none unknown, model comparison passes in all four | met | `runs/four-state.md` |
| Full-length rates (`make long`) | design load 35.14 Mhit/s in, 24.98 out, efficiency 78.5 % against 75 %, largest latency 3.83 us; output capacity 30.26 Mhit/s sustained; dead and erroring links keep every frame period | met, with `burst_all_links` a listed miss on one header spacing (known issue 1) | `runs/long-runs.md` |
| Murphi models | bucket and pipeline models pass in 146 s, six broken variants fail | met | `runs/model-check.md` |
| Speed grade 7 (release 2.0) | first run of the release netlist: seeds 1, 3 and 4 meet every clock with 0.3 to 3.2 % of least margin, seed 2 stopped unrouted | open | `runs/pnr-speed7-21e5a76.md`, known issue 18 |

The other items are given in the following table.

| Item | State | Evidence |
|------|-------|----------|
| Full-size RTL: 36 receivers with training, 8b/10b and error counters, hit decoders with time walk, four sorter lanes, sequencer and merge with stale-head drop, both fiber cluster filters, time-over-threshold histograms, framer and three transmit lanes, run control, timestamp, SPI and register bus, real PLLs, edge clocks and I/O cells on the committed pins | built | `rtl/` |
| Utilization at 21e5a76 | 64,632 TRELLIS_COMB (77 %), 40,528 FF, 900 RAMW, 130 DP16KD (62 %), 3 PLL, no multiplier; synthesis 43,130 LUT4 and 5,650 CCU2C | `runs/release-1.0-speed8.md` |
| Floorplan | lane RAM and control regions, on by default; on e82bfcc all four seeds met every clock with it against two of four without; on 21e5a76 seed 2, 11 of the 80 lane RAMs lie outside lane_ram | `doc/floorplan.rst`, `runs/floorplan-e82bfcc.md`, `runs/floorplan-picture-21e5a76.md` |
| Register-bus routes | the per-channel issue flops and the registered answers removed the ref_clk and tx_clk misses of seeds 1 and 3 of 9d938af | `runs/bus-paths.md` |
| Top-level testbench at 36 links against the reference model | 31 short cases, every link drifting at 0.25 ps/us within +-250 ps from its own start and direction, one link in `link_phase_wander` losing sync after a one-bit wander and training again in 10.7 us; all pass, no listed miss, 8 min 47 s with four jobs (`tests/run_top.sh --list ci`) | `tests/cases/top/`, `tests/misses/top_cases.txt`, `runs/drifting-links.md` |
| Register map coverage by the top cases | 456 of 456 requirements, every register read and every writable one written | `scripts/check_register_coverage.py` |
| Access in the first cycle after each domain's reset | rx_l, rx_r, sort and tx pass (`first_cycle_rx_l`, `first_cycle_rx_r`, `first_cycle_core`); a PLL_CORE lock loss cuts the word on the line and the cut hits are counted in FLUSH of tx (`core_lock_loss_split`) | `runs/first-cycle-after-reset.md`, `runs/bus-paths.md` |
| Design review | every finding names its case or run; RV-06 and RV-07 fixed; RV-10 adds the 24 ns from age R to the frontier's pass to the output budget (specification 10) | `doc/design_review.rst`, `runs/rv05-dr13-cases.md` |
| Unit sizes against release 1.0 (`make unit-size`) | every unit within 10 % in size and RTL lines at 49e94a8, whose RTL is that of 21e5a76; units given in LUT-equivalents (LUT4, 2 per CCU2C, 6 per DPR16X4) from a synthesis that keeps the unit boundaries | `doc/unit_size.rst`, `runs/unit-size.md` |
| CI time (`make test`) | 788 s wall, 7,493 s CPU, 23 checks pass, on a clean clone of d47b9a0 (the release RTL) with an empty HOME at a load of 2 to 13 | `runs/ci-time.md` |

Every figure of the first table is rebuilt from a clean checkout of 21e5a76
with `make release` (about 70 minutes on four cores), `make long` (about 16
minutes with four jobs), `make coverage COVERAGE_JOBS=4` (about 38 minutes),
`make netlist-smoke` (about 30 minutes), `make four-state` (about 13
minutes), `make model` and `make pins`, each with `BUILD` set to an empty
folder. The four-state figures of the soft reset cases need the run script
of a later commit, whose `make four-state` takes about 25 minutes with four
jobs and `make four-state-plants` about 17 minutes.

Out-of-context timing of each unit, a third above its clock, is given in the
following table.

| Unit | Target (MHz) | Fmax per seed (MHz) | Record |
|------|--------------|---------------------|--------|
| receive_side, one link | 133 | 189.0 / 187.1 / 182.5 / 183.9 | `runs/receive-ooc.md` (commit 710ad7c) |
| receive_side, 18 links | 133 | 145.2 / 153.5 / 133.2 / 152.5 | `runs/receive-ooc.md` (commit b89b5d6, before the snapshot accumulate) |
| sorter_lane | 111 | 172.7 / 174.8 / 168.3 / 168.0 | `runs/sorter-ooc-speed7.md` (commit 1e94b11) |
| sorter, with both filters and the histograms | 111 | 111.6 / 120.8 / 122.9 / 125.1 | `runs/sorter-ooc-speed7.md` (commit 62d50d5) |
| sorter_lane, speed grade 7 | 111 | 146.3 / 146.9 / 144.1 / 144.2 | `runs/sorter-ooc-speed7.md` (commit 1e94b11) |
| sorter, with both filters and the histograms, speed grade 7 | 111 | 105.7 / 111.4 / 107.6 / 105.1 | `runs/sorter-ooc-speed7.md` (commit 62d50d5) |
| tot_histogram | 111 | 124.5 / 123.9 / 126.5 / 125.5 | `runs/histogram-ooc.md` (commit 467fad3) |
| fiber_filter | 111 | 173.2 / 162.6 / 168.2 / 169.4 | `runs/four-state.md` (commit ede41c3) |
| transmit | 166 | 187.1 / 186.3 / 183.8 / 168.8 | `runs/first-cycle-after-reset.md` (commit f3772ef, before the registered read decode) |
| transmit, speed grade 7 | 166 | 175.3 / 182.3 / 170.9 / 179.7 | `runs/transmit-ooc-speed7.md` (commit b1df005, against 147.5 / 167.3 / 153.2 / 147.8 at release 1.0) |
| control | 166 | 191.8 / 181.9 (seeds 1 and 2) | `runs/crossings-held-answers.md` (before the register-bus change) |
| control, speed grade 7 | 166 | 193.8 / 192.2 / 193.5 / 189.1 | `runs/control-ooc-speed7.md` (commit 89c6ced; release 1.0 RTL 171.5 / 161.7 / 172.1 / 190.1) |

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the checks of `tests/ci_checks.txt`, one per core with synthesis and
the top-level cases first, and ends with `Checks: N passed, N failed`: the pin
check and its faulty inputs, lint, the model's unit tests, every unit
testbench, the short top-level cases against the reference model, a
random-stimulus comparison of the output framer with that of release 1.0, the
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
| `make floorplan-picture SPEED=n SEED=n` | the placement picture of a routed seed, units coloured and regions outlined, with the count of each region's cells placed outside it (`doc/floorplan.rst` section 6) |
| `make long` | full-length Verilator runs: design load, output capacity, faulty links, `burst_all_links`, `early_after_young` |
| `make coverage` | line coverage of `rtl/` from the unit testbenches and the short top cases |
| `make netlist-smoke` | the smoke case on the synthesized netlist |
| `make unit-size` | size and RTL lines changed of every unit against `UNIT_BASE` (21e5a76) at `UNIT_HEAD` (HEAD), failing above 10 %, written to `doc/unit_size.rst` (outside CI, about 4 minutes on two cores) |
| `make four-state` | the soft reset cases of each domain in Icarus, side by side (`FOUR_STATE_CASES`, `FOUR_STATE_JOBS`), checking for unknown outputs and SPI bits after reset and comparing with the model |
| `make four-state-plants` | the planted faults of the four-state run, each of which its named check must catch |
| `tests/run_top.sh <case>` | one top-level case: stimulus, Verilator run, comparison |
| `tests/equivalence/framer/run.sh pdr pdr_full bad_pdr` | SymbiYosys proofs that the output framer equals that of release 1.0 (about 11 minutes) |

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
| `doc/unit_size.rst` | size of each unit and its change against release 1.0 (generated by `make unit-size`) |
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
   62d50d5, seed 1 with 0.05 ns to spare on the histogram's row flag lookup
   (`runs/sorter-ooc-speed7.md`).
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
7. The four-state run watches the output ports and the SPI frames only
   (`out_tx` and `spi_miso`, the image has no other control output). Icarus
   takes an `if` on X as false and a `case` on X as its default, so a
   missing reset can stay hidden. The framer mode without any reset leaves
   `out_tx` at known idle symbols and is found only by the model comparison,
   and the framer mode cleared by power-up alone passes `reset_tx` (listed
   in `tests/misses/four_state_plants.txt`), because neither the output
   decoder nor the model checks the 16 idle slots after a tx release. The
   ref_clk soft reset case passes in Icarus but is not in the default list,
   and PLL lock losses cannot be played in Icarus.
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
    and 1 % on ref_clk (seed 4), and seed 2 was stopped unrouted. The
    framer's paths have since been cut from six LUT levels to five, and
    transmit alone meets 166 MHz at grade 7 on four of four seeds
    (`runs/transmit-ooc-speed7.md`). With the new framer the whole image at
    grade 7 reaches 140.35 and 139.28 MHz on tx_clk on seeds 1 and 3, but
    ref_clk falls to 125.16 MHz on seed 1 (power-up reset route) and misses
    at 119.12 MHz on seed 3 (the SPI slave's `access_write` enable of known
    issue 2). The first
    full place and route (`runs/pnr-first-speed8.md`) was built from a
    working tree between two commits and cannot be rebuilt exactly.
19. The reference model allows either DEADLINE or SENT for 461 of the 540
    hits of `burst_one_lane`, so that case checks the counts, the order and
    the 5 us bound but not which hits are sent. The output budget of section
    10 compares ages in the sort copy of the time with the framer deadline in
    the tx copy, and the lag between the two copies is not in it
    (`runs/rv05-dr13-cases.md`).
20. Hits that a sensor sends while its link is not synchronized, from a slip
    of the sampling point until the new training ends, are lost and counted
    nowhere. The specification allows it, since hits are taken only from a
    synchronized link (section 8.1) and its accounting starts with the hits
    that enter the image. In `link_phase_wander` 13 of the 20 hits of the
    wandering link were lost in this way (`runs/drifting-links.md`). Only
    SYNC_LOSSES shows the loss, because the frame counter, which would give
    the number of frames lost, is not checked on the first frame after
    synchronization.
21. At the 0.25 ps/us of the link budget a short case moves each link by only
    3 to 15 ps during its traffic, so the short cases test phase offsets
    spread over +-250 ps rather than motion. A data edge crossing the
    sampling point is tested only by `link_phase_wander`, at 20,000 times the
    budget rate, on one link and in one direction. The model does not add the
    drift to its arrival times. Until the drift fix the serializers drifted
    at 1,000 times the configured rate, and of the records made before it only
    the link-training sweep was repeated (`runs/drifting-links.md`).
22. The whole sorter does not meet 111 MHz out of context at speed grade 7.
    At 62d50d5 it reaches 105.7 / 111.4 / 107.6 / 105.1 MHz on seeds 1 to 4
    (88.4 to 105.8 MHz with the RTL of release 1.0), so one seed of four
    passes (`runs/sorter-ooc-speed7.md`). Routing takes 77 to 80 % of each
    failing path: the histogram's row flag lookup on two seeds and the read
    generator's expiry into the load on the third. The whole image at speed
    grade 7 has not been placed with this RTL.
