# Netlist smoke test

`make netlist-smoke` takes the JSON netlist of `make synth` (the flow of
`scripts/synth.tcl`), writes it as Verilog with Yosys (`read_json`,
`write_verilog -noattr`) and simulates it at the top level, with all 36
links, under the top-level testbench. The model compares the record as for
an RTL case. The default case is `tests/cases/netlist/smoke.yaml`: two hits
on one pixel link of each sorter lane (links 0, 9, 20 and 27) and only the
13 final counter reads that the sort and transmit identities need.

Each cell type of the netlist must have a simulation model, or the script
stops before the build. The models used for the netlist of this run are given
in the following table.

| Cell | Count | Model |
|------|-------|-------|
| LUT4 | 38,125 | Yosys `ecp5/cells_sim.v` |
| TRELLIS_FF | 35,535 | Yosys `ecp5/cells_sim.v` |
| CCU2C | 5,803 | Yosys `ecp5/cells_sim.v` |
| TRELLIS_DPR16X4 | 792 | Yosys `ecp5/cells_sim.v` |
| DP16KD | 118 | Yosys `ecp5/cells_sim.v` |
| DELAYF | 36 | `sim/prims/DELAYF.sv` |
| IDDRX2F | 36 | `sim/prims/IDDRX2F.sv` |
| ECLKSYNCB | 4 | `sim/prims/ECLKSYNCB.sv` |
| EHXPLLL | 3 | `sim/prims/EHXPLLL.sv` |
| CLKDIVF | 3 | `sim/prims/CLKDIVF.sv` |
| ODDRX2F | 3 | `sim/prims/ODDRX2F.sv` |
| DCCA | 2 | `sim/prims/DCCA.sv` |
| IDDRX1F | 1 | `sim/prims/IDDRX1F.sv` |

The Yosys library declares the I/O and clock cells as black boxes only, so
the behavioural models of `sim/prims` stand in for them. The synthesized
netlist holds no I/O buffer, because nextpnr inserts the pads, so the pads
are not simulated. `NO_INCLUDES` is defined, because `cells_sim.v` otherwise
reads its flip-flop and I/O wrapper files a second time after
`common_sim.vh` has read them, which Icarus rejects and Verilator reports as
duplicate modules.

## 1. Run

Synthesis of the RTL of commit c6a2dff (`make synth`, Yosys 0.69) took
1,749 s and gave 80,461 cells, and `write_verilog` wrote 59.6 MB. The
netlist was not simulated in this session. The attempts are given in the
following table. All of them ran on the shared machine at a load average
near 44 on 15 cores.

| Attempt | Outcome |
|---------|---------|
| Verilator 5.046, cells inlined (default), `--build-jobs 2` | 166 C++ files, 190 MB. After about 35 minutes 3 objects were built, and each precompiled header alone took over 3 CPU minutes. Stopped. |
| Verilator, `-fno-inline` | 3,109 C++ files, 280 MB, larger than inlined. Stopped, and the option was taken out again. |
| Icarus 13, `cells_sim.v` and the netlist | elaboration still running after 30 minutes. Stopped. |

The C++ of the inlined build needs an otherwise idle machine. The target is
meant to be run outside CI, with `NETLIST_JOBS` set near the core count, and
its build time is not known yet.

The smoke case itself passes on the RTL. It was run with the Verilator build
of the coverage run (same RTL and testbench): `22 passed, 0 failed`,
176 us simulated in 86 s.

## 2. Failing on bad input

The model check was shown to fail on a netlist with a cell that has no model
(an 18 by 18 multiplier synthesized with `synth_ecp5`):

    tests/netlist/run.sh mult.json tests/cases/netlist/smoke.yaml
    FAIL: no simulation model for cell type MULT18X18D (1 instances)

A missing JSON, a failing `write_verilog`, a failing build, a simulation
that does not end and a comparison without its summary line each fail the
script as well. These paths were not exercised.

## 3. Not checked

- The simulation of the netlist, so the smoke test on the synthesized
  netlist is open.
- Timing. The netlist has no delays, and the cell models are zero-delay.
