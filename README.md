# Front-End Readout Image

This repository holds the readout image for the tracker front-end boards on an
LFE5U-85F in the CABGA381 package. The image receives 36 LVDS sensor links at
400 Mb/s (28 pixel, 8 fiber), corrects pixel time walk, sorts every hit by
timestamp in block RAM and sends one time-ordered stream on three 500 Mb/s
LVDS lanes. Release 1.0 closes on speed grade 8 and release 2.0 on speed
grade 7. The function, formats and rules are in `doc/specification.rst`, the
ports, registers and contention outcomes in `doc/interface.rst`.

## Status

Release 2.0 is commit 042a5e1. It closes the same function, pins, rates and
interface clocks as release 1.0 (commit 21e5a76) on speed grade 7, and the
same commit closes on speed grade 8, so boards of either grade take one
image. `make release SPEED=7` and `make release SPEED=8` placed and routed it
from clean checkouts, and the sign-off runs below were made on clean clones
of the same commit. Later commits change documents and run records only.
Every row names the record under `runs/` that holds its figures.

The sign-off targets of release 2.0 are given in the following table.

| Target | Measured at 042a5e1 | Result | Record |
|--------|---------------------|--------|--------|
| Every clock at grade 7 on the committed seed 1 and one of three others, no allow-fail | four of four seeds meet every clock; committed seed 1: ref_clk 143.25, rx_clk_l 104.62, rx_clk_r 117.27, sort_clk 94.40, tx_clk 146.31 MHz; least margin 4.6 % (rx_clk_l, seed 1) | met (4 of 4) | `runs/release-2.0-speed7.md` |
| Every clock at grade 8, same commit, committed seed 2 | four of four seeds meet every clock; committed seed 2: ref_clk 187.93, rx_clk_l 119.06, rx_clk_r 131.23, sort_clk 104.50, tx_clk 163.11 MHz; least margin 12.0 % (rx_clk_l, seed 1) | met (4 of 4) | `runs/release-2.0-speed8.md` |
| Hold | no hold line on any of the eight runs; nextpnr checks hold inside one clock net only, and paths between clocks are bounded by the crossing check | met as far as checked (known issue 12) | `runs/release-2.0-speed7.md`, `runs/nextpnr-hold-check.md` |
| Every clock crossing listed, synchronized and bounded on routed delays | 1,359 endpoints on every seed of both grades, none unsynchronized; worst Gray bus skew 2.42 of 8.00 ns (grade 7, seed 3), worst held data 2.38 of 16.00 ns (grade 7, seed 4) | met | `runs/release-2.0-speed7.md`, `runs/release-2.0-speed8.md` |
| Bitstream packs | ecppack packed all eight runs | met | the same records |
| Pins, banks and I/O standards of release 1.0 | `constraints/` identical to 21e5a76 (`git diff 21e5a76 042a5e1 -- constraints` empty), pin check against iodb.json passes, 23 faulty LPFs fail | met | `runs/release-2.0-speed7.md`, `doc/pin_bank_plan.rst` |
| Rates and interface clocks of release 1.0 | ref_clk 125, rx_clk 100 (edge 200), tx_clk 125 (edge 250), sort_clk 83.33 MHz at both grades; 400 Mb/s links, 500 Mb/s lanes, 125 Mb/s run control | met | `doc/specification.rst` section 2 |
| Sort clock at grade 7 | kept at 83.33 MHz, 1.54 writes per peak hit and 1.16 per hit inside frames; the floor is 72 MHz (section 8.3), so 75 MHz was the only lower setting, and it was not needed | decided | `doc/specification.rst` section 2, review findings DR-13, RV-13 |
| Each unit within a tenth of its release 1.0 size | every unit within 10 % in LUT-equivalents (largest +6.6 %, output framer); RTL lines changed over 10 % in four units (run control 16.7 %, sequencer and merge 15.6 %, framer 11.9 %, register bus 11.7 %) | size met, lines not met (known issue 23) | `doc/unit_size.rst`, `runs/unit-size.md` |
| Timing budget of each external interface at both grades, assumed figures marked | links 384 / 365 ps per side, SPI 1.63 / 1.24 ns, run control 2.00 / 1.88 ns, output lanes 2.99 ns (grade 8 / grade 7), I/O cell figures from the Trellis timing model | met | `doc/interface.rst` section 6, `runs/iologic-timing-probe.md` |
| Line coverage of `rtl/` at least 90 % per file | 99.5 % (2,900 of 2,914 lines), 97.9 % from the top cases alone, lowest file 93.3 % | met | `runs/coverage.md`, `runs/coverage-report.md` |
| Smoke test on the synthesized netlist | 24 checks pass at all 36 links | met | `runs/netlist-smoke.md` |
| Four-state Icarus run, no unknown control output after reset | soft reset of each domain in mid-traffic (`reset_rx_l`, `reset_rx_r`, `reset_sort`, `reset_tx`): 1,409,169 samples of `out_tx` and `spi_miso` and 494 SPI frames, none unknown, model comparison 24 of 24 in each | met | `runs/four-state.md` |
| Full-length rates (`make long`) | design load 35.14 Mhit/s in, 24.98 out, efficiency 78.5 % against 75 %, largest latency 3.83 us; output capacity 30.26 Mhit/s; dead and erroring links keep every frame period | met, with `burst_all_links` a listed miss on one header spacing (known issue 1) | `runs/long-runs.md` |
| Murphi models | bucket and pipeline models pass in 113 s, six broken variants fail | met | `runs/model-check.md` |
| CI (`make test`) | 24 checks pass, 32 top cases, 431 s wall | met | `runs/ci-time.md` |

Release 1.0 met its targets at speed grade 8 on seeds 1, 2 and 3 of four,
with seed 4 missing ref_clk at 117.51 MHz (`runs/release-1.0-speed8.md`).
Its coverage, netlist smoke, four-state, long and model runs are recorded
beside those of release 2.0 in the same files.

The other items are given in the following table.

| Item | State | Evidence |
|------|-------|----------|
| Full-size RTL: 36 receivers with training, 8b/10b and error counters, hit decoders with time walk, four sorter lanes, sequencer and merge with stale-head drop, both fiber cluster filters, time-over-threshold histograms, framer and three transmit lanes, run control, timestamp, SPI and register bus, real PLLs, edge clocks and I/O cells on the committed pins | built | `rtl/` |
| Utilization at 042a5e1 | 65,227 TRELLIS_COMB (77 %), 40,522 FF, 900 RAMW, 130 DP16KD (62 %), 3 PLL, no multiplier; synthesis 43,585 LUT4 and 5,703 CCU2C (43,130 and 5,650 at 21e5a76) | `runs/release-2.0-speed7.md` |
| Timing fixes for grade 7 | SPI slave enables and bus decisions registered, ref_clk power-up hold of its own; framer decisions a cycle ahead, proved equal to release 1.0 by PDR; sorter frontier copies, occupancy clear by row and column, count load per group | `runs/control-ooc-speed7.md`, `runs/transmit-ooc-speed7.md`, `runs/sorter-ooc-speed7.md` |
| Router | router1; router2 routed the seed that router1 left unrouted at 21e5a76 but missed four clocks by 10 to 19 % | `runs/router2-speed7-21e5a76.md` |
| Floorplan | lane RAM and control regions, on by default; the control region holds, lane_ram loses 24 and 17 of its 80 RAMs on the committed seeds of grades 7 and 8 (known issue 6); at grade 7 four of four seeds meet with and without the regions, the regions keeping a worst least margin of 4.6 % against 4.4 % | `doc/floorplan.rst` section 6, `runs/floorplan-picture-21e5a76.md`, `runs/floorplan-speed7-042a5e1.md` |
| Top-level testbench at 36 links against the reference model | 32 short cases, every link drifting at 0.25 ps/us within +-250 ps, one link in `link_phase_wander` losing sync after a one-bit wander and training again in 10.7 us, nine links of one lane at 72 Mhit/s in `burst_one_lane`; all pass, no listed miss | `tests/cases/top/`, `runs/drifting-links.md`, `runs/rv05-dr13-cases.md` |
| Register map coverage by the top cases | 456 of 456 requirements, every register read and every writable one written | `scripts/check_register_coverage.py` |
| Access in the first cycle after each domain's reset | rx_l, rx_r, sort and tx pass (`first_cycle_rx_l`, `first_cycle_rx_r`, `first_cycle_core`); a PLL_CORE lock loss cuts the word on the line and the cut hits are counted in FLUSH of tx (`core_lock_loss_split`) | `runs/first-cycle-after-reset.md`, `runs/bus-paths.md` |
| Design review | every finding names its case or run and its result at 042a5e1; RV-10 to RV-13 correct the output budget and the sort-clock rule after a review of the changed specification | `doc/design_review.rst` |
| CI time (`make test`) | 431 s wall, 3,995 s CPU, 24 checks pass, on a clean clone of 042a5e1 with an empty HOME at a load of 5 to 13 | `runs/ci-time.md` |

Every figure of the first table is rebuilt from a clean checkout of 042a5e1
with `make release SPEED=7` and `make release SPEED=8` (about 45 and 55
minutes side by side on a shared host), `make long` (about 9 minutes),
`make coverage COVERAGE_JOBS=3` (about 25 minutes), `make netlist-smoke`
(about 17 minutes), `make four-state` (about 30 minutes with four jobs),
`make model`, `make unit-size` and `make pins`, each with `BUILD` set to an
empty folder.

Out-of-context timing of each unit, a third above its clock, is given in the
following table.

| Unit | Target (MHz) | Fmax per seed (MHz) | Record |
|------|--------------|---------------------|--------|
| receive_side, one link | 133 | 189.0 / 187.1 / 182.5 / 183.9 | `runs/receive-ooc.md` (commit 710ad7c, grade 8) |
| receive_side, 18 links | 133 | 145.2 / 153.5 / 133.2 / 152.5 | `runs/receive-ooc.md` (commit b89b5d6, grade 8, before the snapshot accumulate) |
| sorter_lane, grade 8 | 111 | 172.7 / 174.8 / 168.3 / 168.0 | `runs/sorter-ooc-speed7.md` (commit 1e94b11) |
| sorter_lane, grade 7 | 111 | 146.3 / 146.9 / 144.1 / 144.2 | `runs/sorter-ooc-speed7.md` (commit 1e94b11) |
| sorter with both filters and the histograms, grade 8 | 111 | 111.6 / 120.8 / 122.9 / 125.1 | `runs/sorter-ooc-speed7.md` (commit 62d50d5) |
| sorter with both filters and the histograms, grade 7 | 111 | 105.7 / 111.4 / 107.6 / 105.1 (1 of 4) | `runs/sorter-ooc-speed7.md` (commit 62d50d5), known issue 4 |
| tot_histogram | 111 | 124.5 / 123.9 / 126.5 / 125.5 | `runs/histogram-ooc.md` (commit 467fad3, grade 8) |
| fiber_filter | 111 | 173.2 / 162.6 / 168.2 / 169.4 | `runs/four-state.md` (commit ede41c3, grade 8) |
| transmit, grade 8 | 166 | 213.4 / 211.0 / 209.4 / 218.5 | `runs/transmit-ooc-speed7.md` (commit b1df005) |
| transmit, grade 7 | 166 | 175.3 / 182.3 / 170.9 / 179.7 | `runs/transmit-ooc-speed7.md` (commit b1df005; release 1.0 RTL 147.5 / 167.3 / 153.2 / 147.8) |
| control, grade 8 | 166 | 222.8 / 212.3 / 220.5 / 202.9 | `runs/control-ooc-speed7.md` (commit 89c6ced) |
| control, grade 7 | 166 | 193.8 / 192.2 / 193.5 / 189.1 | `runs/control-ooc-speed7.md` (commit 89c6ced; release 1.0 RTL 171.5 / 161.7 / 172.1 / 190.1) |
| receive_side, one link, grade 7 | 133 | 165.0 / 148.9 / 165.5 / 162.6 | `runs/receive-ooc-speed7.md` (commit 042a5e1) |
| receive_side, 18 links, grade 7 | 133 | 111.2 / 110.3 / 130.6 / 126.1 (0 of 4) | `runs/receive-ooc-speed7.md` (commit 042a5e1), known issue 24 |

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
| `make model` | rumur runs of the Murphi models and their broken variants (outside CI, 113 s at 042a5e1) |
| `make synth`, `make pack` | synthesis and packing, rerun only when their inputs' content changes |
| `make pnr SPEED=7 SEED=n` | place and route of one seed at speed grade 7 or 8 (8 unless set) with the analytic placer and the floorplan; `FLOORPLAN=0` leaves the floorplan out, `ROUTER` picks nextpnr's router (router1), and a run longer than `PNR_TIMEOUT` seconds (7,200) stops and fails |
| `make pnr-seeds` | seeds 1 to 4 side by side and the timing check over all four |
| `make release SPEED=7` | from a clean checkout: synthesis, four seeds side by side, the timing check (the committed seed, 1 at grade 7 and 2 at grade 8, and at least one other), the crossing check and a bitstream for every seed |
| `make floorplan-picture SPEED=n SEED=n` | the placement picture of a routed seed, units coloured and regions outlined, with the count of each region's cells placed outside it (`doc/floorplan.rst` section 6) |
| `make long` | full-length Verilator runs: design load, output capacity, faulty links, `burst_all_links`, `early_after_young` |
| `make coverage` | line coverage of `rtl/` from the unit testbenches and the short top cases |
| `make netlist-smoke` | the smoke case on the synthesized netlist |
| `make unit-size` | size and RTL lines changed of every unit against `UNIT_BASE` (21e5a76) at `UNIT_HEAD` (HEAD), failing above 10 %, written to `doc/unit_size.rst` (outside CI, about 4 minutes on two cores) |
| `make four-state` | the soft reset cases of each domain in Icarus, side by side (`FOUR_STATE_CASES`, `FOUR_STATE_JOBS`), checking for unknown outputs and SPI bits after reset and comparing with the model |
| `make four-state-plants` | the planted faults of the four-state run, each of which its named check must catch |
| `make top-plants` | framer faults planted in copies of the checkout, each of which a named check of its top-level case must catch (`tests/top_plants/run.py`) |
| `tests/run_top.sh <case>` | one top-level case: stimulus, Verilator run, comparison |
| `tests/equivalence/framer/run.sh pdr pdr_full bad_pdr` | SymbiYosys proofs that the output framer equals that of release 1.0 (about 11 minutes) |
| `tests/equivalence/framer/make_reference.sh` | rewrites the committed release 1.0 framer `tests/equivalence/framer/reference/output_framer_21e5a76.sv` from the history (`--check` compares it) |

The tools are Yosys 0.69 with `read_slang`, SymbiYosys 0.68 (`sby`, which
Debian does not package, so `.ci/run` stops without it), nextpnr-ecp5 0.11.1,
ecppack and ecpunpack, Verilator 5.046, Icarus Verilog 13, Python 3.11 with
PyYAML, and rumur from Debian. `build/` may be a link to a cache folder. Nothing under it is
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
2. The least margin of release 2.0 is rx_clk_l at speed grade 7, 4.6 % on the
   committed seed 1 (104.62 MHz). Its path runs from the rx_l time copy's
   stage-valid flip-flop in the middle of the device to the synchronized-state
   logic of link 8 at the left edge, 8.06 of 9.56 ns in routing
   (`runs/release-2.0-speed7.md`). The receive side was not changed for grade
   7, and out of context it misses its bar there (known issue 24). Release
   1.0's ref_clk miss on seed 4 at grade 8 (117.51 MHz, the SPI slave's
   `access_write` enable) is gone: that seed reaches 178.99 MHz at grade 8 and
   157.80 MHz at grade 7 (`runs/release-2.0-speed8.md`).
3. The image is above its size estimate: 43,585 LUT4 and 5,703 CCU2C after
   synthesis of 042a5e1 (43,130 and 5,650 at 21e5a76) against 48,280 LUTs, and
   130 block RAMs against 128 (review finding RV-09). The receive path takes
   about 1,000 LUT sites per link against 830, the histograms about 2,400 of
   the 2,500 that the register bus and monitoring unit has, and the sorter's
   counter bank about 2,100 that the estimate does not list. The receive
   sides' snapshot accumulate, which takes a second SNAPSHOT at once (RV-07),
   added about 1,600 LUT4.
4. The whole sorter, with both filters and the histograms, does not meet 111
   MHz out of context at speed grade 7: 110.2 / 108.4 / 112.7 / 108.3 MHz on
   seeds 1 to 4 at 166e810, one of four (105.7 / 111.4 / 107.6 / 105.1 at
   62d50d5, 88.4 to 105.8 MHz with the RTL of release 1.0). The histogram's
   row-flag lookup and update, the read generator's expiry and its load from
   the count block RAM, and the merge take were shortened. The limiting paths
   are now the frontier decision (9.08 ns), the RETIRE sum in front of the
   counter bank's selection (9.22 ns) and the histogram's take into its
   one-hot row (9.23 ns), with routing 77 to 79 % of each. The seeds move by
   up to 8 % between runs that change one unit. Registering the frontier
   flags, keeping the histogram take apart and a counter bank taking the stale
   heads as a carry in were each tried and lowered most seeds, so none was
   kept. At grade 8 the sorter gives 124.4 / 118.6 / 128.0 / 128.2 MHz, four
   of four (`runs/sorter-ooc-speed7-2.1.md`). This is the third attempt at
   this bar (release 1.0 RTL, 62d50d5, 166e810), so the miss stays listed with
   its best figure.
5. A register access cannot reach rx_l, rx_r, sort or tx in the first cycle
   after a soft reset ends (the next SPI access follows 1.29 us later), so
   the first-cycle cases use PLL lock losses, which run under Verilator only.
   A hit whose last bits the output cells already hold when PLL_CORE loses
   lock is counted in SENT although the stop cuts it. The cases never hit
   that 12 ns window, because ref_clk and tx_clk keep one phase in the
   behavioural models. Lock losses are not simulated on the netlist.
6. The floorplan assigns cells to regions by name prefix. Yosys names cells
   after nets, so a few cells of one unit are constrained with another
   (flops are checked against their source file). The lane_ram region does
   not hold its block RAMs: 11 of 80 lie outside it on release 1.0's seed 2,
   24 and 17 on the committed seeds of release 2.0 at grades 7 and 8, with no
   warning from nextpnr. A probe design shows the annealing refinement
   pushing a constrained cell out when it swaps it with a free one
   (`doc/floorplan.rst` section 6). Constraining every block RAM was not
   tried. At grade 7 the image meets every clock on four of four seeds with
   and without the regions, and the regions raise the worst least margin
   from 4.4 to 4.6 % and the worst sort_clk from 87.60 to 91.12 MHz, within
   the spread of the seeds (`runs/floorplan-speed7-042a5e1.md`). The receive-half regions cost the
   committed seed 4 to 7 % on three clocks on e82bfcc and are applied only
   when named in `FLOORPLAN_REGIONS`.
7. The four-state run watches the output ports and the SPI frames only
   (`out_tx` and `spi_miso`, the image has no other control output). Icarus
   takes an `if` on X as false and a `case` on X as its default, so a missing
   reset can stay hidden. The framer mode without any reset leaves `out_tx` at
   known idle symbols and is found only by the model comparison. The output
   decoder takes the tx domain reset from the design (`dut.rst_tx`) and counts
   the idle slots after every release, and the model check
   `output.release_gap` fails a header after fewer than 16. The framer mode
   cleared by power-up alone is caught on `reset_tx_gap`, whose release comes
   130 ns before a start marker (12 idle slots, in Icarus and Verilator). It
   still passes `reset_tx`, where even the faulty framer sends 20 idle slots
   because the next start marker comes late, and it stays listed there in
   `tests/misses/four_state_plants.txt` (`runs/transmit-checks-2.1.md`). The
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
    model-checked. The count word's total and its single flag, which the
    writer keeps for the read generator since 27dbd39, are checked by a
    sequencer assertion and the lane testbench, not by the model or a proof.
15. The ref_clk reset case passes with 5 ns of margin: the first SPI frame
    taken starts 171 ns after SPI_CS_N rises, and the model allows frames to
    be ignored up to 176 ns.
16. The fiber filter's window is held in packed per-field arrays, which
    Icarus needs. Out of context it places 3 to 7 % slower on three of four
    seeds (162.6 to 169.4 MHz against 173.6 to 174.2) with 6 fewer LUT sites.
17. The model's unit tests take about 520 s of one core at a load of 35
    (CI guard 1,200 s).
18. The first full place and route (`runs/pnr-first-speed8.md`) was built
    from a working tree between two commits and cannot be rebuilt exactly.
    Seed 2 of the release 1.0 netlist did not finish routing at grade 7 with
    router1. Router2 routed it and missed four clocks, and its placement had
    3 % more wire than at grade 8 (`runs/router2-speed7-21e5a76.md`). With
    the RTL of release 2.0 the same seed routes in 938 s, so the cause was
    not isolated further.
19. The model still allows DEADLINE or SENT for 461 of the 540 hits of
    `burst_one_lane`. The check `hits.deadline_drops` now judges each hit
    dropped at the deadline against the first item behind it at the pins: that
    item must leave at least 80 ns after the hit was 591 ticks old. It judges
    184 of 184 drops with a least margin of 64 ns, and a framer dropping 40
    ticks early fails it (`make top-plants`, outside CI), but one early by 8
    ticks or less would pass, because the check assumes no lag of the tx copy
    of the time (40 ns measured). On a case with a tx CLEAR or several
    possible fates it often cannot judge (7 of 1,878 possible drops of
    `burst_all_links`). Sent hits are held only by the 5 us bound
    (`runs/transmit-checks-2.1.md`). The output budget of section 10 still
    compares ages in the sort copy of the time with the framer deadline in the
    tx copy, and the lag between the two copies is not in it.
20. Hits that a sensor sends while its link is not synchronized, from a slip
    of the sampling point until the new training ends, are lost and not
    counted as hits. The frames that carried them are counted in LOST_FRAMES
    by the first frame whose counter is read after the training (specification
    8.4), so the loss per link can be corrected in frames, not in hits. In
    `link_phase_wander` the wandering link reads 2 lost frames and the other
    35 read 0 (`runs/lost-frames-cases.md`). `runs/drifting-links.md`
    describes that case's traffic before it was cut back for an exact count.
21. At the 0.25 ps/us of the link budget a short case moves each link by only
    3 to 15 ps during its traffic, so the short cases test phase offsets
    spread over +-250 ps rather than motion. A data edge crossing the
    sampling point is tested only by `link_phase_wander`, at 20,000 times the
    budget rate, on one link and in one direction. The model does not add the
    drift to its arrival times. Until the drift fix the serializers drifted
    at 1,000 times the configured rate. The link-training sweep and the
    release 2.0 runs of `make long`, coverage, the netlist smoke test and the
    four-state run were made after the fix, while the older records of those
    runs drifted at the faster rate (`runs/drifting-links.md`).
22. Some grade-7 fixes rest on invariants that simulation checks and no proof
    covers. The sorter's frontier copies and the histogram flush copy, and the
    receive side's copies of the counter engine's plan, its registered decodes
    and the rx time copies, are proved equal to their sources by SymbiYosys
    for any inputs (CI checks `sorter-copies` and `receive-copies`,
    `runs/sorter-ooc-speed7-2.1.md`, `runs/receive-ooc-speed7-2.1.md`). The
    global registers take their address and direction a cycle before
    `bus_request`. A checker bound into `global_registers`
    (`tb/tb_register_bus_check.sv`) stops the control unit, top-level and long
    simulations when either moves into a request, and held on 340 requests of
    the CI top cases. It runs under Verilator only, because Icarus has no
    bind, and the netlist run has no `global_registers` module, so it has no
    address check. The registered saturation flags of run control are reached
    in the control unit test from a forced preload three counts below the
    maximum, since 2^32 events cannot be simulated, and BUS_ERRORS, which has
    the same flag, is never brought to saturation (`runs/checks-2.1.md`).
    RC_ERRORS counts an error one ref_clk cycle later than in release 1.0,
    which the specification allows (`runs/control-ooc-speed7.md`).
23. Four units change more than a tenth of their RTL lines against release
    1.0 (lines added plus deleted): run control and timestamp 16.7 %, read
    sequencer and merge 15.6 %, output framer 11.9 %, register bus and
    monitoring 11.7 %. Their sizes stay within the tenth (largest +6.6 %),
    which is the requirement's bound (`runs/unit-size.md`). Counting a
    rewritten line once still leaves run control near 14 % and the sequencer
    near 13 %. The unit sizes come from a synthesis that keeps unit
    boundaries, 6 to 10 % above the flat one, with `read_slang
    --keep-hierarchy`, which its help marks experimental.
24. The 18-link receive side misses 133 MHz out of context at grade 7 on
    every seed (110.3 to 130.6 MHz at 042a5e1), because the counter engine's
    choice of link fans out to the counter inputs of all 18 links with 6 to
    7 ns of routing (`runs/receive-ooc-speed7.md`). A copy per group of links
    was not made. The full image meets rx_clk at both grades. The interface
    budgets at grade 7 rest partly on assumptions: the SPI budget
    leaves 1.24 ns with 5.81 ns assumed for routes and board traces, nextpnr
    times the I/O cells with fixed figures at both grades, and the link
    margin of 365 ps per side uses the timing model's sampling window, while
    the training sweep that found 600 ps used an aperture of 100 ps
    (`doc/interface.rst` section 6, `runs/iologic-timing-probe.md`).
25. Closed in release 2.1. `framer-equivalence` reads the committed
    `tests/equivalence/framer/reference/output_framer_21e5a76.sv`, written by
    `make_reference.sh`, which compares it with the history when the clone
    holds 21e5a76 and otherwise reports that comparison as not made. A
    `--depth 1` clone passes the check, and a tampered copy fails the
    comparison (`runs/transmit-checks-2.1.md`). The PDR proofs (outside CI)
    still assume that a power-up reset always comes with the soft reset and
    leave the FIFO, time and line-cut inputs free
    (`runs/transmit-ooc-speed7.md`).
26. Review findings RV-11 and RV-12 are measured by the sorter cases
    `straddle_merge_age`, `output_fifo_window` and `output_fifo_two_lanes`
    (`runs/checks-2.1.md`). The output FIFO is read there by a framer model in
    the testbench, not by the RTL framer, and the model leaves out the
    framer's input register and buffer, its deciding cycles, its 590-tick
    limit and the lag of the tx copy of the time. The 72 output FIFO words of
    RV-12 hold for one lane's burst (49 words used). Lanes 0 and 2 bursting at
    once fill 62 words, 78 with the reserve, which section 10 allows while the
    write rate is above the output capacity.
27. LOST_FRAMES is exact only within the limits of specification 8.4. k
    received frames in a row without a readable counter leave it k - 1 high, a
    counter byte corrupted into another valid code group on a frame that is
    not checked for a skip (the first after training) adds a wrong difference
    unseen, and a training pass longer than 32.8 ms (TRAIN_STEP 1 with
    TRAIN_DWELL 14 takes 52.4 ms) can wrap the count of a link that sends
    empty frames (review finding RV-19). The count is added in two rx_clk
    steps, which needs the adds of one link at least two cycles apart. The
    symbol rate gives at least six, and only a testbench assertion checks it.
    The top-level stimulus cannot damage a counter byte or restart a frame
    inside its counter, and a disabled link with traffic and a retrain command
    are tested in the unit testbenches only. Near a sync loss or a training
    end the model gives a range, because its window for the end of training
    runs to 15.8 us against 10.7 us measured (`runs/lost-frames-rtl.md`,
    `runs/lost-frames-cases.md`).
28. BUILD_ID is 32 bits of the git tree hash of `rtl/` and names the RTL only.
    The manifest of `make package` adds the hashes of the LPF, `pnr.sh` and
    `floorplan.py`, but not of `synth.tcl` or the tool versions. An ignored
    `.sv` file under `rtl/` would be synthesized without being hashed, which
    gives a warning and stops a release. When the synthesis stage is up to
    date, its `build_id.json` names the commit checked out, although the
    netlist came from an earlier commit with the same `rtl/` tree. The long
    and four-state runs build with BUILD_ID 0 and no file, so a case there
    that read BUILD_ID would fail (`runs/image-identification.md`).
