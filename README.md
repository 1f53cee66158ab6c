# Front-End Readout Image

This repository holds the readout image for the tracker front-end boards on an
LFE5U-85F in the CABGA381 package. The image receives 36 LVDS sensor links at
400 Mb/s (28 pixel, 8 fiber), corrects pixel time walk, sorts every hit by
timestamp in block RAM and sends one time-ordered stream on three 500 Mb/s
LVDS lanes. Release 1.0 closes on speed grade 8 and release 2.0 on speed
grade 7. The function, formats and rules are in `doc/specification.rst`, the
ports, registers and contention outcomes in `doc/interface.rst`.

## Status

Release 2.6 is commit 6f71009. It is made at both speed grades: all four
seeds meet every clock at grade 7 and at grade 8, and the packages of the
committed seeds (1 at grade 7, 2 at grade 8) were made. VERSION reads
0x00020006 and BUILD_ID 0xdacc31bb.

Release 2.6 keeps the function, pins, rates, interface clocks and formats of
release 2.5. The frame parser registers the symbol, link_up and the symbol
classes on arrival and runs one rx_clk cycle behind the receiver, which takes
the pins-to-write budget to 280 ns of the 500 ns allowed (specification
section 10, review finding RV-35). `make release SPEED=7` and `make release
SPEED=8` placed and routed 6f71009 from clean checkouts, and the sign-off runs
below were made on clean clones of it. Later commits change no RTL: they add
the run records and documents. Every row names the record under `runs/` that
holds its figures, and the records of releases 2.5 and 2.6 give the path that
release 2.5 missed and the first candidate of release 2.6.

The sign-off targets of release 2.6 are given in the following table.

| Target | Measured at 6f71009 | Result | Record |
|--------|---------------------|--------|--------|
| Every clock at grade 7 on the committed seed 1 and one of three others, no allow-fail | seeds 1 to 4 meet every clock; committed seed 1: ref_clk 163.96, rx_clk_l 120.79, rx_clk_r 125.14, sort_clk 90.29, tx_clk 147.80 MHz | met (4 of 4) | `runs/release-2.6-speed7.md` |
| Least margin per clock at grade 7 over the four seeds | ref_clk 22.6 %, rx_clk_l 20.8 %, rx_clk_r 20.5 %, sort_clk 4.2 %, tx_clk 11.5 % | recorded (known issue 2) | `runs/release-2.6-speed7.md` |
| Every clock at grade 8, same commit, committed seed 2 | seeds 1 to 4 meet every clock; committed seed 2: ref_clk 161.81, rx_clk_l 134.12, rx_clk_r 143.72, sort_clk 106.78, tx_clk 148.30 MHz | met (4 of 4) | `runs/release-2.6-speed8.md` |
| Least margin per clock at grade 8 over the four seeds | ref_clk 28.3 %, rx_clk_l 32.6 %, rx_clk_r 24.3 %, sort_clk 22.2 %, tx_clk 16.4 % | recorded | `runs/release-2.6-speed8.md` |
| Hold | no hold line on any routed seed; nextpnr checks hold inside one clock net only, and paths between clocks are bounded by the crossing check | met as far as checked (known issue 12) | `runs/release-2.6-speed7.md`, `runs/release-2.6-speed8.md` |
| Every clock crossing listed, synchronized and bounded on routed delays | 1,426 endpoints on every seed of both grades, none unsynchronized, worst Gray bus skew 2.51 of 8.00 ns, held data at most 3.99 ns | met | `runs/release-2.6-speed7.md`, `runs/release-2.6-speed8.md` |
| Bitstream packs, with BUILD_ID as USERCODE | every seed packed; USERCODE 0xdacc31bb read back by ecpunpack from both packages | met | `runs/release-2.6-speed7.md`, `runs/release-2.6-speed8.md` |
| Release package | `make package` of the committed seed: bitstream and SVF with the USERCODE, manifest with commit, BUILD_ID, grade, seed, clocks, utilization and SHA-256 sums | made at grade 7 (seed 1) and grade 8 (seed 2) | `runs/release-2.6-speed7.md`, `runs/release-2.6-speed8.md` |
| Image identification read back | VERSION 0x00020006, BUILD_ID and BUILD_STATE over SPI in `registers_global` and on the netlist; the netlist comparison fails against another BUILD_ID | met | `runs/signoff-2.6.md` |
| Reset copies | `domain_reset` and the sorter assert their copies equal in every simulation, the sorter proof asserts its copy; the common unit test checks a three-copy synchronizer, that synthesis keeps the copies apart, and fails on merged copies | met | `runs/reset-copies-6a68efa.md` |
| Soft resets on a domain edge, kept registers read cleared logic through the reset | `scripts/check_resets.py` in `make test`, over every copy of a domain reset | met (known issue 33) | `runs/soft-reset-assertion.md` |
| RESET commands in one hold | top case `reset_pair` and the run-control unit test pass | met | `runs/reset-pair.md` |
| Pins, banks and I/O standards of release 1.0 | `constraints/` identical to 21e5a76, pin check against iodb.json passes, 23 faulty LPFs fail | met | `doc/pin_bank_plan.rst` |
| Rates and interface clocks of release 1.0 | ref_clk 125, rx_clk 100 (edge 200), tx_clk 125 (edge 250), sort_clk 83.33 MHz at both grades | met | `doc/specification.rst` section 2 |
| Each unit within a tenth of its release 2.0 size | every unit within 10 % of 042a5e1 in LUT-equivalents, largest the link receiver at +9.5 % (+10.3 % at the candidate 42486f1) | met (known issue 23) | `doc/unit_size_2.6.rst`, `runs/signoff-2.6.md` |
| Line coverage of `rtl/` at least 90 % per file | 99.7 % (3,140 of 3,149 lines), 98.0 % from the top cases alone | met | `runs/signoff-2.6.md` |
| Smoke test on the synthesized netlist | 27 checks pass at all 36 links | met | `runs/signoff-2.6.md` |
| Four-state Icarus run, no unknown control output after reset | 4 of 4 cases, none unknown, model comparison passed; planted faults with the two framer_mode_power_up_only cases listed misses | met (known issue 7) | `runs/signoff-2.6.md` |
| Full-length rates (`make long`) | one known miss (frame header spacing of `burst_all_links`), no other failure | met, with the listed miss (known issue 1) | `runs/signoff-2.6.md`, `runs/long-runs.md` |
| Murphi models | pass, broken variants fail | met | `runs/signoff-2.6.md` |
| CI (`make test`) | 28 checks pass on a clean clone of 8abbbe2 (the RTL of 6f71009 with its records) with an empty HOME, 828 s wall | met | `runs/ci-time.md` |

Release 2.5 (254b9d2) was made at grade 8 on four of four seeds and not at
grade 7, where its committed seed missed rx_clk_l
(`runs/release-2.5-speed7.md`, `runs/release-2.5-speed8.md`).
Release 2.4 (b1077c1) was made at grade 8 on three of four seeds and not at
grade 7 (`runs/release-2.4-speed7.md`, `runs/release-2.4-speed8.md`).
Release 2.3 (b6c9381) met every clock at grade 7 on three of four seeds and at
grade 8 on four of four, release 2.2 (358d8bd) at grade 8 on four of four and
at grade 7 on three of four, but not on its committed seed, release 2.1
(7af22f6) on three of four at both grades, release 2.0 (042a5e1) on four of
four at both grades, and release 1.0 (21e5a76) at grade 8 on three of four
(`runs/release-2.3-speed7.md`, `runs/release-2.3-speed8.md`,
`runs/release-2.2-speed7.md`, `runs/release-2.2-speed8.md`,
`runs/release-2.1-speed7.md`, `runs/release-2.1-speed8.md`,
`runs/release-2.0-speed7.md`, `runs/release-2.0-speed8.md`,
`runs/release-1.0-speed8.md`). Their coverage, netlist smoke, four-state,
long and model runs are recorded beside those of release 2.4 and 2.5.

The other items are given in the following table.

| Item | State | Evidence |
|------|-------|----------|
| Full-size RTL: 36 receivers with training, 8b/10b, error and lost-frame counters, hit decoders with time walk, four sorter lanes, sequencer and merge with stale-head drop, both fiber cluster filters, time-over-threshold histograms, framer and three transmit lanes, run control, timestamp, SPI and register bus with image identification, real PLLs, edge clocks and I/O cells on the committed pins | built | `rtl/` |
| Utilization at 6f71009 | 70,562 TRELLIS_COMB (84.4 %), 46,310 FF, 900 RAMW, 130 DP16KD, 3 PLL (46,924 LUT4 and 6,510 CCU2C after synthesis); at 254b9d2 70,389 TRELLIS_COMB (84 %), 45,770 FF (46,927 LUT4 after synthesis); at b1077c1 70,496 TRELLIS_COMB (84.3 %), 45,712 FF, 900 RAMW, 130 DP16KD (62 %), 3 PLL, no multiplier; synthesis 46,858 LUT4 and 6,510 CCU2C (46,565 and 6,510 at b6c9381, 43,585 and 5,703 at 042a5e1) | `runs/release-2.6-speed8.md`, `runs/release-2.5-speed8.md`, `runs/release-2.4-speed8.md` |
| Timing fixes for grade 7 in release 2.1 | receive side: a copy of the counter engine's plan and of the rx time per group of three links, registered forced visits and decodes, parser flags formed on arrival, all proved equal to their sources; sorter: histogram lookup and update, read generator load from a count word that carries the lane's total, merge take, filter and FIFO buffers, frontier and flush copies proved | `runs/receive-ooc-speed7-2.1.md`, `runs/sorter-ooc-speed7-2.1.md` |
| Timing fixes for grade 7 in release 2.2 | sorter: frontier decision from registered flags, an inverted bucket copy for the lane's S1 age tests, histogram take from a registered block flag, stale heads, unit events and popped hits as adder carries in the counter bank and held count, buffers that load every cycle; receive side: the time's valid flag registered per link and the parser's hit-ready flag; every unit case log equal to release 2.1's | `runs/sorter-ooc-speed7-2.2.md`, `runs/receive-ooc-speed7-2.1.md` |
| Timing fixes for grade 7 in release 2.3 | receive side: counter events, the lost-frames gap and its event registered per link (18-link side 4 of 4 seeds at 133 MHz out of context at grade 7); clock and reset: a power-up counter and hold per start-up sequencer, checked equal to the shared hold in every cycle of the I/O testbench with a planted fault | `runs/receive-ooc-speed7-2.3.md`, `runs/release-2.3-557dd63.md` |
| Timing fix for grade 7 in release 2.6 | receive side: the frame parser registers the symbol, link_up and the symbol classes on arrival, one rx_clk cycle of latency; the parser's flag proofs hold on the registered inputs | `runs/receive-ooc-speed7-2.6.md`, `runs/release-2.6-speed7.md` |
| Block RAM regions | every DP16KD given a region was tried on the netlist of 042a5e1 (three of four seeds met, worst least margin 0.9 % against 4.6 %, lane_ram still lost 14 to 21 RAMs) and on 7af22f6 (four of four seeds met, worst least margin 3.5 % against 5.8 % of the meeting default seeds); the default regions (lane_ram and control) are kept | `runs/bram-regions-speed7-042a5e1.md`, `runs/bram-regions-speed7-2.1.md` |
| Router | router1; at 6f71009 it routed every seed of both grades in 1,018 to 1,596 s, and at 254b9d2 each in about 20 to 40 minutes; at b1077c1 it routed grade-8 seeds 1 to 3 in 1,222 to 6,444 s and grade-7 seed 2 in 1,653 s, and left grade-8 seed 4 and grade-7 seeds 1, 3 and 4 unrouted at the 9,000 s limit; at b6c9381 only grade-7 seed 2 stalled; router2 routed the seed that router1 left unrouted at 21e5a76 but missed four clocks by 10 to 19 % | `runs/release-2.4-speed7.md`, `runs/release-2.4-speed8.md`, `runs/router2-speed7-21e5a76.md` |
| Top-level testbench at 36 links against the reference model | 35 short cases, among them `reset_pair`, every link drifting at 0.25 ps/us within +-250 ps, `link_phase_wander` losing sync and training again, `frame_counter_skips`, `reset_tx_gap` with the 16 idle slots after a tx release checked, deadline drops of `burst_one_lane` judged against the items behind them; all pass, no listed miss | `tests/cases/top/`, `runs/lost-frames-cases.md`, `runs/transmit-checks-2.1.md` |
| Register map coverage by the top cases | 462 of 462 requirements, every register read and every writable one written | `scripts/check_register_coverage.py` |
| Proofs of the timing copies | SymbiYosys PDR in `make test`: sorter frontier and flush copies, the frontier flags and the lane's S1 bucket copy (`sorter-copies`), the histogram's block rule at hold depths 2 and 3 (`histogram-take`), receive-side plan, decode, time and parser flag copies (`receive-copies`), each with planted divergences refuted; the start-up sequencers' power-up holds are checked by simulation only | `runs/sorter-frontier-speed7.md`, `runs/sorter-histogram-take-speed7.md`, `runs/receive-ooc-speed7-2.1.md` |
| Review of the changed specification | RV-14 to RV-31 on lost frames and identification, each with its fix or reason and cover; RV-11 and RV-12 now measured by sorter cases; RV-32 and RV-33, the faults of release 2.3 that release 2.4 mends, with their covers; RV-34 and RV-35, the grade-7 routing stall of release 2.4 and timing miss of release 2.5, with their covers | `doc/design_review.rst` |

Every figure of the first table is rebuilt from a clean checkout of 6f71009
with `PNR_TIMEOUT=9000 make release SPEED=7` and `PNR_TIMEOUT=9000 make release
SPEED=8` (63 minutes each, side by side), `make long`, `make coverage`,
`make netlist-smoke`, `make four-state`, `make four-state-plants`,
`make top-plants`, `make model` and `make unit-size UNIT_BASE=042a5e1
UNIT_LINES=recorded UNIT_DOC=doc/unit_size_2.6.rst`, each with `BUILD` set to
an empty folder given by its real path (known issue 8).

A board is programmed from the package of `make package SPEED=8` (or 7),
which writes `build/package/speed<N>/` for the committed seed of that grade
(2 at grade 8, 1 at grade 7), and `make release` ends with the same step.
`readout.svf` is played with a JTAG SVF player and loads the configuration
SRAM, and `readout.bit` is the same bitstream for a programmer that takes
bitstream files. After configuration the JTAG USERCODE and BUILD_ID (SPI
0x009) must read the BUILD_ID of `manifest.txt`, and BUILD_STATE (0x00A)
must read 1. In the manifest, the commit, BUILD_ID, BUILD_STATE and rtl tree
come from the `build_id.json` that the synthesis stage wrote and the
place-and-route run kept, the clock figures and utilization from that run's
nextpnr `report.json` with targets from the clock plan, the timing verdict
from the timing check on that run (`timing.txt`), the USERCODE from
ecpunpack of `readout.bit`, and the seed from the make call. No board was
programmed here.

Out-of-context timing of each unit, a third above its clock, is given in the
following table. Release 2.4 adds the reset terms of
`runs/soft-reset-assertion.md` to the receive side, the sorter, the framer and
the bus targets, and release 2.5 the reset copies. Of these runs only the
receive side at grade 7 was repeated after them, on b1077c1, 254b9d2, the
candidate 42486f1 and 6f71009, where the 18-link side meets 133 MHz on one
seed of four (known issue 24). The others were not repeated.

| Unit | Target (MHz) | Fmax per seed (MHz) | Record |
|------|--------------|---------------------|--------|
| receive_side, one link | 133 | 189.0 / 187.1 / 182.5 / 183.9 | `runs/receive-ooc.md` (commit 710ad7c, grade 8) |
| receive_side, 18 links | 133 | 145.2 / 153.5 / 133.2 / 152.5 | `runs/receive-ooc.md` (commit b89b5d6, grade 8, before the snapshot accumulate) |
| sorter_lane, grade 8 | 111 | 172.7 / 174.8 / 168.3 / 168.0 | `runs/sorter-ooc-speed7.md` (commit 1e94b11) |
| sorter_lane, grade 7 | 111 | 143.6 / 144.7 / 143.7 / 140.7 | `runs/sorter-ooc-speed7-2.1.md` (commit 27dbd39, before the S1 bucket copy of release 2.2, not rerun) |
| sorter with both filters and the histograms, grade 8 | 111 | 104.4 / 126.6 / 134.4 / 134.2 (3 of 4) | `runs/sorter-ooc-speed7-2.2.md` (commit 358d8bd; 124.4 / 118.6 / 128.0 / 128.2 at 166e810) |
| sorter with both filters and the histograms, grade 7 | 111 | 112.1 / 110.4 / 111.7 / 119.2 (3 of 4) | `runs/sorter-ooc-speed7-2.2.md` (commit 358d8bd; 110.2 / 108.4 / 112.7 / 108.3 at 166e810), known issue 4 |
| tot_histogram | 111 | 124.5 / 123.9 / 126.5 / 125.5 | `runs/histogram-ooc.md` (commit 467fad3, grade 8) |
| fiber_filter | 111 | 173.2 / 162.6 / 168.2 / 169.4 | `runs/four-state.md` (commit ede41c3, grade 8) |
| transmit, grade 8 | 166 | 213.4 / 211.0 / 209.4 / 218.5 | `runs/transmit-ooc-speed7.md` (commit b1df005) |
| transmit, grade 7 | 166 | 175.3 / 182.3 / 170.9 / 179.7 | `runs/transmit-ooc-speed7.md` (commit b1df005; release 1.0 RTL 147.5 / 167.3 / 153.2 / 147.8) |
| control, grade 8 | 166 | 219.8 / 225.5 / 215.8 / 213.4 | `runs/image-identification.md` (commit ca4a625, with the identification registers) |
| control, grade 7 | 166 | 193.8 / 192.2 / 193.5 / 189.1 | `runs/control-ooc-speed7.md` (commit 89c6ced, before the identification registers, not rerun; release 1.0 RTL 171.5 / 161.7 / 172.1 / 190.1) |
| receive_side, one link, grade 7 | 133 | 167.4 / 159.8 / 161.9 / 167.3 | `runs/receive-ooc-speed7-2.3.md` (commit 557dd63; 163.3 / 165.0 / 158.3 / 163.3 at ea6d39c) |
| receive_side, 18 links, grade 7 | 133 | 125.6 / 125.2 / 134.3 / 121.9 (1 of 4) | `runs/receive-ooc-speed7-trace.md` (commit 6f71009, release 2.6; 130.6 / 128.1 / 134.2 / 129.9 at b1077c1, 130.9 / 129.8 / 130.2 / 133.1 at 42486f1 in `runs/receive-ooc-speed7-2.6.md`, 129.6 / 134.3 / 126.9 / 128.3 at 254b9d2) |
| receive_side, 18 links, grade 7, release 2.3 | 133 | 135.1 / 136.5 / 138.8 / 133.0 (4 of 4) | `runs/receive-ooc-speed7-2.3.md` (commit 557dd63, in release 2.3; 130.7 / 141.6 / 141.1 / 141.7 at a18bdda, 111.2 / 110.3 / 130.6 / 126.1 at 042a5e1) |

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the checks of `tests/ci_checks.txt`, one per core with synthesis and
the top-level cases first, and ends with `Checks: N passed, N failed`: the pin
check and its faulty inputs, lint, the model's unit tests, every unit
testbench, the short top-level cases against the reference model, a
random-stimulus comparison of the output framer with that of release 1.0,
SymbiYosys proofs that the sorter's and the receive side's register copies
equal their sources and that the histogram's block rule equals the rule it
replaced, the register-map coverage check, the flow scripts' self-tests, whole-design
synthesis (`synth_ecp5 -nowidelut`), the soft-reset check on the synthesized
netlist (`scripts/check_resets.py`, `runs/soft-reset-assertion.md`),
`nextpnr-ecp5 --pack-only` with the cell-count check, and the planted faults of `tests/mutations/table.csv`, each
of which a named check must catch. Other targets are given in the following
table.

| Target | Action |
|--------|--------|
| `make model` | rumur runs of the Murphi models and their broken variants (outside CI, 94 s at 286f2e7) |
| `make synth`, `make pack` | synthesis and packing, rerun only when their inputs' content changes; `make synth` writes `build/synth/build_id.json` (`scripts/build_id.py`) and sets BUILD_ID and BUILD_STATE on the top level |
| `make pnr SPEED=7 SEED=n` | place and route of one seed at speed grade 7 or 8 (8 unless set) with the analytic placer and the floorplan; `FLOORPLAN=0` leaves the floorplan out, `ROUTER` picks nextpnr's router (router1), and a run longer than `PNR_TIMEOUT` seconds (7,200) stops, leaves a `stopped` note in its folder and fails |
| `make pnr-seeds` | seeds 1 to 4 side by side and the timing check over all four |
| `make release SPEED=7` | from a clean checkout with BUILD_STATE 1 and no ignored file under `rtl/`: synthesis, four seeds side by side, the timing check (the committed seed, 1 at grade 7 and 2 at grade 8, and at least one other), the crossing check, a bitstream with BUILD_ID as USERCODE for every seed, then `make package`; a seed that misses a clock or its time limit has no bitstream and counts as a missed seed in the timing check, while every finished seed must pass the crossing check and have a bitstream |
| `make package SPEED=7` | the package of the committed seed in `build/package/speed<N>/`: bitstream and SVF from one ecppack call with the USERCODE, the USERCODE read back by ecpunpack, the timing check's output and `manifest.txt` (`scripts/package_manifest.py`); routes the seed first when its run is missing or stale |
| `make floorplan-picture SPEED=n SEED=n` | the placement picture of a routed seed, units coloured and regions outlined, with the count of each region's cells placed outside it (`doc/floorplan.rst` section 6) |
| `make long` | full-length Verilator runs: design load, output capacity, faulty links, `burst_all_links`, `early_after_young` |
| `make coverage` | line coverage of `rtl/` from the unit testbenches and the short top cases; `COVERAGE_TIMEOUT_SCALE` stretches the unit checks' time-outs on a loaded host |
| `make netlist-smoke` | the smoke case on the synthesized netlist |
| `make unit-size` | size and RTL lines changed of every unit against `UNIT_BASE` (21e5a76) at `UNIT_HEAD` (HEAD), failing above 10 %, written to `UNIT_DOC` (`doc/unit_size.rst`); `UNIT_LINES=recorded` records the lines without bounding them (outside CI, about 4 to 12 minutes) |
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
| `doc/unit_size_2.1.rst` | size of each unit and its change against release 2.0 at release 2.1 (generated by `make unit-size`) |
| `doc/unit_size_2.2.rst` | size of each unit and its change against release 2.0 at release 2.2 (generated by `make unit-size`) |
| `doc/unit_size_2.3.rst` | size of each unit and its change against release 2.0 at release 2.3 (generated by `make unit-size`) |
| `doc/unit_size_2.4.rst`, `doc/unit_size_2.5.rst`, `doc/unit_size_2.6.rst` | the same at releases 2.4, 2.5 and 2.6 (generated by `make unit-size`) |
| `model/README.rst` | reference model, scenario format, top-level comparison |

## Known issues

1. `burst_all_links` (every link at its line limit) is a listed miss on the
   spacing of the first frame header of the burst. The miss list names that
   one check (`burst_all_links/frame_header_spacing`), so any other failed
   check of the case fails `make long` (`runs/long-gate.md`). Each merge input drops a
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
2. Closed in release 2.6. Release 2.5 was not made at grade 7: its
   committed seed 1 reached 97.32 MHz on rx_clk_l on a path from link 7's
   receiver decoder through the parser's symbol decode to a register enable,
   with 8.77 ns of routing (`runs/release-2.5-speed7.md`). With the parser's
   symbol stage every seed of both grades meets every clock at 6f71009, and
   the committed grade-7 seed reaches 120.79 MHz on rx_clk_l
   (`runs/release-2.6-speed7.md`). The margin is thin on sort_clk at grade 7:
   4.2 % on seed 3 (2.1 % on the candidate 42486f1), on the read of an input
   FIFO's block RAM into a lane's S1 register, which no release changed and
   which depends on how far the placer puts the RAM from its lane (known
   issue 6). The image takes 84 % of the TRELLIS_COMB sites, so a later
   change can move any seed across the line.
3. The image is above its size estimate: 46,858 LUT4 and 6,510 CCU2C after
   synthesis of b1077c1 (46,565 and 6,510 at b6c9381, 43,585 and 5,703 at
   042a5e1, 43,130 and 5,650 at 21e5a76) against 48,280 LUTs, and 130 block
   RAMs against 128 (review finding RV-09). The receive path takes about 1,185
   LUT-equivalents per link against 830, of which LOST_FRAMES (a 32-bit count
   with its flag and snapshot copy) takes about 94, the histograms about 2,400
   of the 2,500 that the register bus and monitoring unit has, and the
   sorter's counter bank about 2,100 that the estimate does not list
   (`doc/unit_size_2.4.rst`). Release 2.3 added 1,044 flip-flops against
   358d8bd, 1,008 of them the registered counter events and lost-frames
   inputs of the 36 links, and release 2.4 adds 9 (45,712), the soft-reset
   synchronizers and the epoch flag of run control. Release 2.5 adds 58 for
   the reset copies (45,770) and release 2.6 adds 540, the parser's symbol
   stage of 15 flip-flops per link (46,310).
4. Closed in release 2.2. The whole sorter, with both filters and the
   histograms, meets 111 MHz out of context at speed grade 7 on three of four
   seeds at 358d8bd (112.1 / 110.4 / 111.7 / 119.2 MHz, against 110.2 / 108.4
   / 112.7 / 108.3 at 166e810 and 105.7 / 111.4 / 107.6 / 105.1 at 62d50d5).
   The frontier decision now reads registered flags, the lane's S1 age tests
   take their own bucket copy, the histogram take waits on a registered block
   flag, and stale heads, unit events and popped hits enter the counter bank
   and the held count as adder carries (`runs/sorter-ooc-speed7-2.2.md` and
   the three records it names). The margin is thin. Two of the meeting seeds
   lie within 1 % of the bar, and seed 2 misses at 110.4 MHz on the read
   generator's load from the count block RAM (9.05 ns), which release 2.2 did
   not change, as does the bucket queue's read into `busy_bucket` (8.96 ns).
   At grade 8 the sorter gives 104.4 / 126.6 / 134.4 / 134.2 MHz, three of
   four where 166e810 gave four of four, because seed 1 spreads one lane from
   column 15 to column 73 and misses on its S3 link to S4 write path (9.57
   ns).
5. A register access cannot reach rx_l, rx_r, sort or tx in the first cycle
   after a soft reset ends (the next SPI access follows 1.29 us later), so
   the first-cycle cases use PLL lock losses, which run under Verilator only.
   A hit whose last bits the output cells already hold when PLL_CORE loses
   lock is counted in SENT although the stop cuts it. The cases never hit
   that 12 ns window, because ref_clk and tx_clk keep one phase in the
   behavioural models. Lock losses are not simulated on the netlist.
6. The floorplan assigns cells to regions by name prefix. Yosys names cells
   after nets, so a few cells of one unit are constrained with another (flops
   are checked against their source file). The lane_ram region does not hold
   its block RAMs: 33 of 80 lie outside it on the committed grade-7 seed of
   b6c9381 and 31 on the committed grade-8 seed, 32 and 30 at 358d8bd, and 24
   and 17 on the committed seeds of release 2.0, with no warning from nextpnr.
   The count was not measured at b1077c1, whose floorplan picture was not
   drawn.
   On grade-7 seed 3 of 358d8bd an input FIFO's block RAM 24 columns from its
   lane set the least sort_clk margin (4.2 %); at b6c9381 the least grade-7
   sort_clk margin is 12.1 %. A probe design shows the annealing refinement
   pushing a constrained cell out when it swaps it with a free one
   (`doc/floorplan.rst` section 6). Giving every block RAM a region
   (`FLOORPLAN_REGIONS` with `fifo_ram_l`, `fifo_ram_r`, `sort_ram` and
   `output_ram`) was tried on the netlist of 042a5e1: the new regions held,
   lane_ram still lost 14 to 21 RAMs, and three of four seeds met every clock
   with a worst least margin of 0.9 % against 4.6 % with the default regions
   (`runs/bram-regions-speed7-042a5e1.md`). On the netlist of 7af22f6 all four
   seeds met every clock with those regions, against three of four with the
   default set, with a worst least margin of 3.5 % against 5.8 %
   (`runs/bram-regions-speed7-2.1.md`), so the result changes with the
   netlist. The default regions are kept. The receive-half regions cost the
   committed seed 4 to 7 % on three clocks on e82bfcc and are applied only
   when named in `FLOORPLAN_REGIONS`.
7. The four-state run watches the output ports and the SPI frames only
   (`out_tx` and `spi_miso`, the image has no other control output). Icarus
   takes an `if` on X as false and a `case` on X as its default, so a missing
   reset can stay hidden. The framer mode without any reset leaves `out_tx` at
   known idle symbols and is found only by the model comparison. The output
   decoder takes the tx domain reset from the design (`dut.rst_tx`) and counts
   the idle slots after every release, and the model check
   `output.release_gap` fails a header after fewer than 16. The planted fault
   that clears the framer mode by power-up alone was caught on `reset_tx_gap`
   up to release 2.3. Since release 2.4 the framer reads its mode through the
   tx reset, so the faulty mode steps to DRAIN while the reset holds, leaves
   it one cycle ahead of the design, and the 16 idle slots still come. The
   fault now passes `reset_tx_gap` and `reset_tx` in the four-state run and
   `reset_tx_gap` in `make top-plants`, and it is a listed miss in
   `tests/misses/four_state_plants.txt` and `tests/misses/top_plants.txt`. No
   replacement fault was drawn, so four of the six four-state plants and one
   of the two top-level plants are caught (`runs/four-state.md`). The
   ref_clk soft reset case passes in Icarus but is not in the default list,
   and PLL lock losses cannot be played in Icarus.
8. Nine lines of `rtl/` are never reached at b1077c1, the same as at b6c9381
   (`runs/coverage.md`): a training search limit met near a boundary, the
   saturated frontier age and two `default` branches. Verilator does not count
   functions that end in `return`, and their lines are excluded with reasons
   (`scripts/coverage_exclusions.txt`). The Yosys ECP5 library has no
   behaviour for DP16KD, so the netlist run uses `tests/netlist/DP16KD.sv`.
   `make coverage` must be given `BUILD` by its real path: through the
   checkout's `build` link the unit runs and the report name the sources by
   different paths, and `pulse_sync.sv`, which only a unit testbench builds,
   is then reported without coverage points, which fails the run.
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
    The frontier flags, histogram block rule and carry-in counts of release
    2.2 are not in the models.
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
    covers. The sorter's frontier copies, the histogram flush copy, the lane's
    inverted bucket copy of the S1 age tests, the frontier flags of release
    2.2 (own bucket, any bucket ahead, group-end age sign) and the receive
    side's copies of the counter engine's plan, its registered decodes and the
    rx time copies are proved equal to their sources by SymbiYosys for any
    inputs, with the units around them cut (CI checks `sorter-copies` and
    `receive-copies`). The histogram's block rule of release 2.2 is proved
    equal to the rule it replaces at hold depths 2 and 3 (CI check
    `histogram-take`), and the module refuses a hold depth below 2. The
    group-end test of the frontier matches the old one only while the
    frontier's age margin stays within -690 to 333, which a simulation
    assertion checks every cycle and no proof covers, and the next group's
    view is cleared at restart on the assumption that the lanes leave reset
    with the sequencer. The held count kept as two running sums and the
    carry-in counts of the counter bank are covered by the FLUSH and RETIRE
    identities of the testbenches and by simulation assertions, not proved
    (`runs/sorter-frontier-speed7.md`, `runs/sorter-histogram-take-speed7.md`,
    `runs/sorter-ooc-speed7-merge-counters.md`). The global registers take
    their address and direction a cycle before `bus_request`. A checker bound
    into `global_registers` (`tb/tb_register_bus_check.sv`) stops the control
    unit, top-level and long simulations when either moves into a request, and
    held on 340 requests of the CI top cases. It runs under Verilator only,
    because Icarus has no bind, and the netlist run has no `global_registers`
    module, so it has no address check. The registered saturation flags of run
    control are reached in the control unit test from a forced preload three
    counts below the maximum, since 2^32 events cannot be simulated, and
    BUS_ERRORS, which has the same flag, is never brought to saturation
    (`runs/checks-2.1.md`). The power-up holds of the three start-up
    sequencers of release 2.3 are checked equal to the shared hold in every
    ref_clk cycle of the I/O testbench, in Verilator and Icarus, with a
    planted fault that releases one a cycle early, and no proof covers them.
    RC_ERRORS counts an error one ref_clk cycle later than in release 1.0,
    which the specification allows (`runs/control-ooc-speed7.md`). The reset
    terms of release 2.4 change no simulated cycle, because a cleared register
    already holds its reset value while the reset is set; that they cover every
    kept register is judged by the netlist check of known issue 33, not
    proved, and the framer's equivalence with release 1.0 was proved again on
    them (`tests/equivalence/framer/run.sh pdr pdr_full bad_pdr`, 3 of 3).
23. Seven units changed more than a tenth of their RTL lines against release
    1.0 by release 2.0 or 2.1, which the second release's rule bounded:
    against 21e5a76 at 042a5e1 run control 16.7 %, read sequencer and merge
    15.6 %, output framer 11.9 % and register bus 11.7 %
    (`runs/unit-size.md`), and in release 2.1 the link receiver, sorter lane
    and fiber filter (29.9 %, 16.6 % and 13.1 % against 21e5a76 from the
    receive and sorter reports). Against release 2.0 the lines are recorded,
    not bounded. At b1077c1 they are link receiver 38.5 %, read sequencer and
    merge 34.9 %, sorter lane 21.1 %, run control 18.1 %, register bus 15.3 %
    and fiber filter 10.5 % (`runs/unit-size-2.4.md`). Every unit's size stays
    within the tenth, the largest the link receiver at +9.5 % at 6f71009
    (`doc/unit_size_2.6.rst`), so a further change to the receive side has
    almost no room. The first candidate of release 2.6, 42486f1, put it at
    +10.3 %: the kept-hierarchy synthesis gave its parser 87 LUT4 per link,
    where a synthesis of the parser alone gave 79, and one fewer registered
    input brought it to 79 in both (`runs/signoff-2.6.md`). Units
    whose RTL did not change between two syntheses have given sizes 4 to 8
    LUT-equivalents apart, which was not traced. The unit sizes come from a synthesis that keeps unit
    boundaries, 6 to 10 % above the flat one, with `read_slang
    --keep-hierarchy`, which its help marks experimental.
24. Open again. The 18-link receive side met 133 MHz (a third above rx_clk)
    out of context at grade 7 on four of four seeds at 557dd63 (release 2.3),
    and on one of four at b1077c1 (release 2.4), 254b9d2 (release 2.5),
    42486f1 and 6f71009 (release 2.6: 125.6 / 125.2 / 134.3 / 121.9 MHz). A
    rerun of 557dd63 gave its recorded figures seed for seed, so the loss came
    with the reset terms of release 2.4, which put the rx reset into the
    counter engine's plan decode. There the worst paths of both commits run
    six cells from the engine's request registers to the group copies, with
    more routing at b1077c1. At 6f71009 they run inside one link, whose logic
    the placer split over up to 48 columns, which the pins prevent in the
    image (`runs/receive-ooc-speed7-trace.md`). No trial without the reset
    terms was made. In the image the least rx_clk margin at grade 7 is 20.5 %
    at 6f71009. The interface budgets at grade 7 still rest partly on
    assumptions: the SPI budget leaves 1.24 ns with 5.81 ns assumed for routes and board traces, nextpnr times the I/O cells
    with fixed figures at both grades, and the link margin of 365 ps per side
    uses the timing model's sampling window, while the training sweep that
    found 600 ps used an aperture of 100 ps (`doc/interface.rst` section 6,
    `runs/iologic-timing-probe.md`).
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
29. Closed in release 2.2. Icarus 13 could not build the release 2.1 commit
    7af22f6 (a variable part-select of a struct member and an assignment
    pattern of a packed struct in the sorter lane's count word), so its
    four-state run passed only on the rewrite 7fbe281. The rewrite is in
    release 2.2, and the four-state run and its planted faults pass on the
    release commit 358d8bd itself (`runs/four-state.md`). CI builds the image
    with Verilator and Yosys only, so a construct that Icarus cannot take is
    still found only by `make four-state`.
30. Closed in release 2.2. A seed that misses a clock, or that `pnr.sh` stops
    at its time limit (it then leaves a `stopped` note, which the timing check
    counts as a missed seed), no longer fails `make release` by itself. The
    timing check's release rule decides, and every finished seed must pass the
    crossing check and have a bitstream. The flow unit test passes with a
    stopped other seed and fails with a stopped committed seed and with a
    stopped seed that left a stale report. In the grade-7 release of b6c9381
    seed 2 was stopped at its 9,000 s limit, counted as a missed seed, and the
    target ended with status 0 and the package of seed 1
    (`runs/release-2.3-speed7.md`). Two seeds of the first 2.3 candidate
    557dd63 were stopped by hand without a note and counted as runs with a
    fault, as the check should for a run that left no report.
31. Closed in release 2.2. At 7af22f6 grade-8 seed 4 met every clock after
    5,307 s of routing and seed 3 was stopped unrouted by the 7,200 s limit,
    so three of four seeds met (`runs/release-2.1-speed8.md`). At 358d8bd all
    four grade-8 seeds routed in 846 to 1,718 s and met every clock
    (`runs/release-2.2-speed8.md`). The routing time depends on the host's
    load, which differed between the two runs.
32. The sort-domain timing changes of release 2.2 keep every output cycle for
    cycle on the unit testbenches (the case logs of the sorter, lane,
    histogram, fiber filter and counter bank equal those of e9df150 once paths
    and run times are left out) and `make long` gives the summary of 7af22f6.
    The buffers of the fiber filter, the merge nodes and the LUT FIFO now load
    an entry every cycle and take the pop on their enables, so `out_item`, the
    merge items and `out_event_lane` can hold items that were not taken while
    their valid flag is low. Every consumer gates them by valid. The histogram
    fault `hold-unbounded` is now caught by the new block-rule assertions, not
    shown to be caught by the testbench's own checks. Paths left near the
    grade-7 bar out of context are the histogram's count carry into the
    forwarded count (8.30 ns), its forwarding flags, whose tap index Yosys
    merges into the lane's S4 hit register (up to 8.47 ns in runs of the other
    trees), the counter bank's snapshot read into its block RAM address (9.01
    ns in one run) and the fiber filter window's enables (9.27 ns in one run),
    all from the records of the three changes.
33. The soft-reset check (`scripts/check_resets.py`) judges registers with a
    power-up reset only. At the first edge of a domain reset 1,809, 1,812,
    2,222 and 54 registers without any reset take an unknown value in rx_l,
    rx_r, sort and tx, and at the second edge 10 kept registers of tx read
    them: the lanes' symbols through the framer's queue, whose entries beyond
    the queue count are never sent. That qualification by a flag the reset
    holds is not followed by the check. Its rule 2 is three-valued simulation
    over eight random draws of the other sources, not a proof. The sort
    domain's datapath reset, set synchronously at a new epoch, reaches the
    same kept registers through the same terms but is not a root of the check,
    and with it as a root four histogram registers fail, because the check
    cannot see that the histogram's flush copy equals the datapath reset,
    which a simulation assertion checks. A PLL lock loss still sets the domain
    resets asynchronously (`runs/soft-reset-assertion.md`).
34. RESET commands in separate holds must lie more than 1 us apart
    (specification 9.9), because the epoch is one bit and a hit checked before
    the first could pass the writer's epoch test after the second. Commands
    between 33 edges and 1 us apart are outside the specification, and no
    case plays them.
