# Netlist smoke test

`make netlist-smoke` takes the JSON netlist of `make synth` (the flow of
`scripts/synth.tcl`), writes it as Verilog with Yosys (`read_json`,
`write_verilog -noattr`) and simulates it in Verilator at the top level, with
all 36 links, under the top-level testbench. The model compares the record as
for an RTL case. The default case is `tests/cases/netlist/smoke.yaml`: two
hits on one pixel link of each sorter lane (links 0, 9, 20 and 27) and only
the 13 final counter reads that the sort and transmit identities need.

Each cell type of the netlist must have a simulation model, or the script
stops before the build. The models used for the netlist of this run are given
in the following table.

| Cell | Count | Model |
|------|-------|-------|
| LUT4 | 41,418 | Yosys `ecp5/common_sim.vh` |
| TRELLIS_FF | 40,332 | Yosys `ecp5/common_sim.vh` |
| CCU2C | 5,172 | Yosys `ecp5/ccu2c_sim.vh` |
| TRELLIS_DPR16X4 | 900 | Yosys `ecp5/common_sim.vh` |
| DP16KD | 130 | `tests/netlist/DP16KD.sv` |
| DELAYF | 36 | `sim/prims/DELAYF.sv` |
| IDDRX2F | 36 | `sim/prims/IDDRX2F.sv` |
| ECLKSYNCB | 4 | `sim/prims/ECLKSYNCB.sv` |
| EHXPLLL | 3 | `sim/prims/EHXPLLL.sv` |
| CLKDIVF | 3 | `sim/prims/CLKDIVF.sv` |
| ODDRX2F | 3 | `sim/prims/ODDRX2F.sv` |
| DCCA | 2 | `sim/prims/DCCA.sv` |
| IDDRX1F | 1 | `sim/prims/IDDRX1F.sv` |

The Yosys library declares the I/O and clock cells as black boxes only, so
the behavioural models of `sim/prims` stand in for them. Its `cells_sim.v`
declares DP16KD with ports and parameters but no behaviour, so
`tests/netlist/DP16KD.sv` models the two forms that `synth_ecp5` produced
here: a 512 x 36 simple dual port (58 cells, write on port A with four 9-bit
enables on ADA[3:0], read on port B) and a 1024 x 18 true dual port with
read-before-write (72 cells). Any other width, output register, chip-select
decode, clock inversion or initial contents stops the simulation. The Yosys
models are read from `common_sim.vh` and `ccu2c_sim.vh`, the files that
`cells_sim.v` includes, with `NO_INCLUDES` defined. The synthesized netlist
holds no I/O buffer, because nextpnr inserts the pads, so the pads are not
simulated.

## 1. Runs

The current run was made from a clean clone of commit ede41c3, which holds
both fiber filters, the histograms and the later pipelining, with

    make netlist-smoke BUILD=<cache>/net-build NETLIST_JOBS=1

on one core shared with the four-state runs. Synthesis (Yosys 0.69) took
2,254 s of wall time and 781 s of CPU and gave 88,040 cells, the block RAM
check passed again, the Verilator build at `-O0` on one job took 1,391 s,
and the smoke case ran 176 us in 351 s. The target ended with

    48571 passed, 0 failed
    built in 1391 s
    simulation of smoke on the netlist: exit 0, 351 s
    PASS hits.required: 8 hits matched, 0 optional
    PASS identity.sort: HITS 8 against sorter outcomes 8 over links 0..27 (4 read)
    PASS identity.tx: MERGED 8 against tx outcomes 8
    PASS smoke: 22 passed, 0 failed

The record matches the RTL run of the same case, 8 hits and 156 frames
decoded with no decoder error in both. After main was merged (commit
30e20d3), the target passed again from a clean clone with `NETLIST_JOBS=2`:
synthesis 885 s (88,278 cells, 41,570 LUT4, 130 DP16KD in the same two
forms), block RAM check 48,571 passed, build 668 s, smoke case 176 us in
303 s, `PASS smoke: 23 passed, 0 failed`. The runs on the netlist are given in
the following table.

| Run | Commit | Outcome |
|-----|--------|---------|
| Verilator, C++ at the default `-Os`, `--build-jobs 2` | c6a2dff | 166 C++ files, 190 MB. After about 35 minutes 3 objects were built. Stopped. |
| Verilator, `-fno-inline` | c6a2dff | 3,109 C++ files, 280 MB. Stopped, option taken out again. |
| Icarus 13 | c6a2dff | elaboration still running after 30 minutes. Stopped. |
| Verilator, `NETLIST_OPT=-O0`, `NETLIST_JOBS=4`, DP16KD from `cells_sim.v` | c6a2dff | built in 640 s, ran 176 us in 207 s. FAIL, 17 passed and 5 failed: 0 frames decoded, MERGED 0 against 8 hits received |
| the same with `tests/netlist/DP16KD.sv` | c6a2dff (scripts of 1f707ae) | built in 569 s, ran 176 us in 297 s. PASS, 22 passed, 0 failed |
| `make netlist-smoke NETLIST_JOBS=1` | ede41c3 | built in 1,391 s, ran 176 us in 351 s. PASS, 22 passed, 0 failed |
| `make netlist-smoke NETLIST_JOBS=2` | 30e20d3 (main merged) | built in 668 s, ran 176 us in 303 s. PASS, 23 passed, 0 failed |
| `make netlist-smoke` (release commit) | 21e5a76 | 43,130 LUT4, 40,528 FF, 5,650 CCU2C, 130 DP16KD; block RAM check 48,571 passed; built in 627 s, ran 176 us in 308 s. PASS, 23 passed, 0 failed |

The failing run of c6a2dff is the bad input of the check, and it was not
repeated at ede41c3. With every block RAM reading
0, the receive counters still counted the 8 hits, but nothing was merged, no
frame was decoded and TX FLUSH read 298, and the comparison failed on
`frames.present`, `hits.required`, `registers.counters`, `identity.sort` and
`identity.tx`.

## 2. Other failures of the script

The model check was shown to fail on a netlist with a cell that has no model
(an 18 by 18 multiplier synthesized with `synth_ecp5`):

    tests/netlist/run.sh mult.json tests/cases/netlist/smoke.yaml
    FAIL: no simulation model for cell type MULT18X18D (1 instances)

A missing JSON, a failing `write_verilog`, a failing build and a comparison
without its summary line also fail the script. These paths were not
exercised.

## 3. Block RAM model

`tests/netlist/block_ram/run.sh`, which `make netlist-smoke` runs first,
synthesizes two memories with `synth_ecp5` (a 512 x 36 memory written and
read on two clocks, and a 1024 x 36 memory on one clock with `no_rw_check`,
as in the sorter lane), which gives one 36-bit and two 18-bit read-before-write
DP16KD cells. It simulates the RTL and the netlist side by side for 200 us on
random traffic, with clock edges that never meet, and compares every read.
It passed with 48,571 reads compared and none different, at c6a2dff and
again at ede41c3. A copy of the model that reads the two halves of a 36-bit
word from the wrong words failed:

    FAIL wide read at 220801 ps: RTL 615b91979 netlist 615b9856e
    20182 passed, 28389 failed

A copy without the read-before-write rule of port B passed, because in both
forms port B only reads. The rule is therefore not checked.

## 4. Not checked

- The byte enables one by one. Every mapped memory ties them together.
- Initial contents, output registers and chip-select decoding, which the
  model refuses rather than models.
- Timing. The netlist has no delays, and the cell models are zero-delay.
- Cases other than the smoke case, and the default `-Os` build, whose
  build time on an idle machine is not known.

## At the release 2.0 commit

`make netlist-smoke` on a clean clone of 042a5e1 with `BUILD` set to an empty
folder synthesized the image again, ran the block RAM check and the smoke
case on the synthesized netlist at all 36 links, and ended with
`PASS smoke: 24 passed, 0 failed` after 1,045 s of wall time on a loaded
host. The case gained its 24th check (the frame period) with the comparison
changes of the drifting-link work.

## At the release 2.1 commit

`make netlist-smoke` on a clean clone of 7af22f6 with `BUILD` set to an empty
folder synthesized the image again (BUILD_ID 0x09f6c44a, BUILD_STATE 1, the
values of the release synthesis), ran the smoke case on the synthesized
netlist at all 36 links and ended with

    PASS smoke: 27 passed, 0 failed
    PASS smoke: fails against another BUILD_ID (26 passed, 1 failed)

The three added checks read VERSION, BUILD_ID and BUILD_STATE and compare
them with the synthesis stage's `build_id.json`. The second line is the
same record judged against a file with another BUILD_ID, which must fail.
The netlist build took 1,749 s and the simulation 420 s on a host at a load
of 23 to 38 from the release runs.

## At the release 2.2 commit

`make netlist-smoke` on a clean clone of 358d8bd with `BUILD` set to an empty
folder synthesized the image again (VERSION 0x00020002, BUILD_ID 0x6152d006,
BUILD_STATE 1), passed the block RAM model check (48,571 passed, 0 failed),
ran the smoke case on the netlist of 46,537 LUT4, 44,659 TRELLIS_FF, 6,490
CCU2C, 900 TRELLIS_DPR16X4 and 130 DP16KD at all 36 links, and ended with

    PASS smoke: 27 passed, 0 failed
    PASS smoke: fails against another BUILD_ID (26 passed, 1 failed)

The netlist build took 573 s and the simulation 247 s beside the two release
runs, 1,326 s in all.

## At the release 2.3 commit

`make netlist-smoke` on a clean clone of b6c9381 with `BUILD` set to an empty
folder synthesized the image again (VERSION 0x00020003, BUILD_ID 0xf4ee9ccb,
BUILD_STATE 1), passed the block RAM model check (48,571 passed, 0 failed),
ran the smoke case on the netlist of 46,565 LUT4, 45,703 TRELLIS_FF and
6,510 CCU2C at all 36 links, and ended with

    PASS smoke: 27 passed, 0 failed
    PASS smoke: fails against another BUILD_ID (26 passed, 1 failed)

The netlist build took 345 s and the simulation 214 s, 913 s in all beside
the two release runs.

## At the release 2.4 commit

`make netlist-smoke` on a clean clone of b1077c1 with `BUILD` set to an empty
folder synthesized the image again (VERSION 0x00020004, BUILD_ID 0xde75ec5f,
BUILD_STATE 1), passed the block RAM model check (48,571 passed, 0 failed),
ran the smoke case on the netlist of 46,858 LUT4, 45,712 TRELLIS_FF and
6,510 CCU2C at all 36 links, and ended with

    PASS smoke: 27 passed, 0 failed
    PASS smoke: fails against another BUILD_ID (26 passed, 1 failed)

The simulation took 275 s, 1,244 s in all beside the two release runs.
